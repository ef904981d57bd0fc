source flow/partition/libraries.tcl

read_db $build/5_place.odb
source flow/partition/settings.tcl
source flow/partition/padding.tcl
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# clock tree from core_clk
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
source flow/partition/input_diode.tcl
input_diode core_clk

# registers on trunk nets
# the tree builder can leave a register on a net that drives leaf buffers, where its clock came
# 0.34 ns before the mean with a 177 ps slew. each such register moves to the nearest leaf buffer.
# the tree's dummy loads drive nothing and are passed over.
foreach net [[ord::get_db_block] getNets] {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *__clkbuf_* $master] && [[[$iterm getInst] findITerm X] getNet] ne "NULL"} {
      lappend buffers [$iterm getInst]
    } elseif {[string match *__sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {![llength $buffers]} continue
  foreach pin $registers {
    lassign [[$pin getInst] getLocation] x y
    set nearest [lindex [lsort -integer -index 0 [lmap buffer $buffers {
      lassign [$buffer getLocation] bx by
      list [expr {abs($bx - $x) + abs($by - $y)}] $buffer
    }]] 0 1]
    $pin connect [[$nearest findITerm X] getNet]
    puts "moved [[$pin getInst] getName] to [$nearest getName]"
  }
}

# legalizing the tree's buffers stretched the wires by 7% and overflowed global routing, which
# the detailed placement optimizer takes back
detailed_placement
improve_placement

# the port budgets count from the mean arrival at the registers, so they are set again on the tree
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup and hold repair at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
improve_placement
check_placement -verbose

# the new buffers join the supplies
global_connect

estimate_parasitics -placement
source flow/partition/reports.tcl
report_stage 6_1_cts

write_db $build/6_1_cts.odb
