set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
read_stage $::env(TOP_BUILD)/6_1_cts.odb
set_wire_rc -clock -layer met4

set ::clock_tree_built 1
read_flow_constraints

source $::env(FLOW_DIR)/routing_resources.tcl
clear_clock_rules

set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir
pin_access
global_route -congestion_iterations 30 -congestion_report_file $report_dir/6_2_congestion.rpt -verbose

# timing repair on the routed estimate
# the antenna diodes below load their nets after this repair, and with a margin of 20 they broke the slew limit on
# 4,748 pins of the first routed top, so the margins leave room for them
# clock drivers are sized against the routed clock wires, with no new levels, so the balance holds
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(FLOW_DIR)/clock_slew.tcl
source $::env(FLOW_DIR)/local_tree.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
set partition_delay [view_insertion_delay [lindex $::env(SLOW_LIB_FILES) end]]
set taps [find_taps]
set match_count 0
set routed [tap_totals -global_routing]
insertion_report "global route"
repair_design -slew_margin 50 -cap_margin 50
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.1
repair_clock_slew routed -global_routing 0.200 0

# trunk balance on the routed tree
# the taps that the route made early get clkbuf_16 stages in front of them, up to the latest tap's arrival; the
# stages go in once the incremental route is open, since detailed placement crashed in the router's callback on
# cells made before it
set totals [tap_totals -global_routing]
global_route -start_incremental
puts [format "trunk balance on the global route: tap arrivals %.3f to %.3f ns against %.3f ns, %d stages" \
  [tcl::mathfunc::min {*}[dict values $totals]] [tcl::mathfunc::max {*}[dict values $totals]] \
  [tcl::mathfunc::max {*}[dict values $routed]] [add_match_stages $totals [tcl::mathfunc::max {*}[dict values $routed]]]]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_2_congestion_repair.rpt

# antennas
# the SRAM and partition pins carry gate area in the run-time LEF copies, so nets into them are repaired too
repair_antennas -iterations 5 -ratio_margin 30

# repair again once the diodes are in
# on the global-route estimate the resizer stopped with EST-0104 once the diodes were in, even with the antennas
# checked first, so this repair reads the placement estimate, which still sees every diode's load; a stop is
# reported, and whatever the repair put in is legalized and routed all the same
check_placement -verbose
check_antennas -report_file $report_dir/6_2_antennas_repaired.rpt
global_route -start_incremental
if {[catch {
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -hold -hold_margin 0.05
} message]} {
  puts "repair after the diodes stopped: $message"
}
# the last incremental route stopped with GRT-0116 on T28's tree, after a first route with no overflow; the detailed
# route takes what is left, and its violations are counted
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_2_congestion_final.rpt
check_placement -verbose
check_antennas -report_file $report_dir/6_2_antennas.rpt
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
    incr diodes
  }
}
puts "antenna diodes after the global route: $diodes"

write_guides $::env(TOP_BUILD)/6_2_route.guide
write_db $::env(TOP_BUILD)/6_2_global_route.odb

# reports
estimate_parasitics -global_routing
report_stage 6_2
insertion_report "global route, after repair"
report_check_types -max_slew -max_capacitance -violators -digits 3 > $report_dir/6_2_electrical.rpt
report_design_area
