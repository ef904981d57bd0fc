# The ECO's slew round on the result of the top's rounds, in a session of its own that reads the parasitics extracted
# from it (ECO_INPUT) and writes ECO_OUTPUT. On E17's ECO'd top, sign-off found the clock pins of the multiplicity
# leaf over 150 ps at tt (193 ps at u_multiplicity/inner_held[22]/CLK, 48 pins: the patch put the 32 new count
# registers on the leaf of their bank's register, 16 sinks before) and 6 data pins over 1 ns at ss (1.811 ns at
# wire10081/A, on the far half of a count net that the split round had halved once). The top's own procedures serve:
# its clock slew repair, here allowed to split a leaf whose driver is already the largest (the timing round runs it
# without), and its split of long wires, then slew, capacitance, setup and hold on the extracted wires as in the
# timing round. Only new and resized cells move, and only the nets whose pins changed are routed again.
set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
set build_dir $::env(TOP_BUILD)
set report_dir $build_dir/reports
read_stage $build_dir/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/$::env(ECO_INPUT)_$scene.spef
}

# the procedures of the top's ECO stage, then the ECO's route and legalization, as in the patch
source [file join [file dirname [file normalize [info script]]] top_procedures.tcl]
set diode_index 0
set split_index 0
set route_arguments [list -output_drc $report_dir/$::env(ECO_OUTPUT)_drc.rpt -save_guide_updates -verbose 1]
source [file join [file dirname [file normalize [info script]]] route.tcl]
source $::env(FLOW_DIR)/routing_resources.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

puts "eco slew: before the round"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -digits 3

set before [instance_state]
global_route -start_incremental
source $::env(FLOW_DIR)/local_tree.tcl
source $::env(FLOW_DIR)/clock_slew.tcl
# the clock slew repair's split (split_sinks), which no run of the top reached, hands clock_buffer of the local tree
# a master object where it takes a master's name, and a place in um where it takes database units; the first run of
# this round crashed in dbInst::create on it. Here clock_buffer takes either, and names the buffer in plain letters
rename clock_buffer tree_clock_buffer
proc clock_buffer {master name x y input} {
  global dbu
  if {![catch {$master getName} master_name]} {
    set master $master_name
  }
  regsub -all {[^A-Za-z0-9_]} $name _ plain_name
  return [tree_clock_buffer $master "eco1_$plain_name" [expr {$x * $dbu}] [expr {$y * $dbu}] $input]
}
# 220 ps at ss, the timing round's limit for the clock drivers (about 140 ps at tt)
repair_clock_slew eco1 "" 0.220 1
# 0.9 ns at ss, a tenth under the limit, as the top's split round. The split's buffer goes halfway to the load
# farthest from the driver, not to the pin of the worst slew: on E18, net10093's worst pin lay nearer the driver
# than all four of its loads, so its buffer took every load and split nothing, and the 210 um net that it drove
# failed the antenna ratio at three gates; the antenna round's route of it through the triggers' band then stopped
# at 105 router violations
proc farthest_load {net} {
  set driver [net_driver_iterm $net]
  if {$driver eq ""} {
    return ""
  }
  lassign [iterm_xy $driver] x0 y0
  set far ""
  set longest -1
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [iterm_xy $iterm] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $longest} {
      set longest $distance
      set far $iterm
    }
  }
  return $far
}
set boxes [macro_boxes]
set count 0
set slow [slow_nets 0.9]
foreach {net iterm slew} $slow {
  puts "eco slew: [$net getName] [format %.3f $slew] ns at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set far [farthest_load $net]
  if {$far ne ""} {
    set iterm $far
  }
  incr count [split_net $net $iterm $boxes]
}
puts "eco slew: [expr {[llength $slow] / 3}] nets over 0.9 ns, $count split"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 0.06
legalize $before
global_connect
reroute [changed_instances $before] slew

set antennas [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antennas.rpt]
puts "eco slew: antenna nets after the round: $antennas"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $build_dir/$::env(ECO_OUTPUT).odb
