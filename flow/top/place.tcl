set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/mirroring.tcl
read_stage $::env(TOP_BUILD)/5_2_scan_chains.odb

read_flow_constraints
global_connect

# constant nets
# a tie cell behind a buffer drove the address flops of all eight SRAMs across the die, a net that repair skips
# since it never switches, and whose slew reached 4.2 ns; the buffers go and every load gets a tie cell beside it
set block [ord::get_db_block]
set tie_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal] && [string match sky130_fd_sc_hd__buf_* [[[$load getInst] getMaster] getName]]} {
        lappend tie_buffers [[$load getInst] getName]
      }
    }
  }
}
puts "buffers behind tie cells: [llength $tie_buffers]"
if {[llength $tie_buffers]} {
  remove_buffers {*}$tie_buffers
}
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

# every port meets a buffer of its own, so the integrator sees one known driver and load at each pin
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# electrical repair and timing repair at both corners
# nets longer than 800 um are broken up here, ahead of the tree, since their antenna diodes and slews were the
# routed top's worst misses
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 800
repair_timing -setup -repair_tns 100 -max_passes 10
# no hold repair on ideal clocks: the partitions' views carry their own insertion delay, so the boundary paths read
# up to 0.73 ns of hold misses here, and the 1,000 buffers that a repair put in packed the rows above the partitions'
# pin edges; hold is repaired on the built tree

# legal placement
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
fixed_order_mirroring
check_placement -verbose
write_db $::env(TOP_BUILD)/5_place.odb

# reports
estimate_parasitics -placement
set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir
report_stage 5_place
report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $report_dir/5_place_setup_slow_endpoints.rpt
report_checks -path_delay max -scenes slow -through [get_pins u_map_sram*/u_sram/dout*] -group_path_count 4 -fields {slew cap fanout} > $report_dir/5_place_sram_read_slow.rpt
report_design_area
