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

# long runs of one layer
# a run of about 200 um of met3 or met4 into a gate reaches the ratio that a partition pin's diode allows. T31's
# routed top kept 956 runs over 200 um, most on wires that its placement had buffered every 800 um, and a buffer
# every 200 um of wire there (7,803 of them, T34) packed the spine until the global route did not converge. Each
# pass here splits the longest run of each net that is over 200 um on the guides, halfway between the driver's end
# of the run and its far end. The passes follow the timing repair, since its rebuffering left long runs of its own
# on T36.
source $::env(FLOW_DIR)/wire_split.tcl
# the detailed placement that follows legalizes each buffer, so a point in the narrow channels beside the SRAMs and
# above the partitions' pin edges serves
set split_boxes [macro_boxes 0]
foreach pass {1 2 3 4} {
  write_guides $::env(TOP_BUILD)/6_2_runs$pass.guide
  set runs [guide_runs $::env(TOP_BUILD)/6_2_runs$pass.guide 200]
  global_route -start_incremental
  set split 0
  foreach run $runs {
    set net [[ord::get_db_block] findNet [lindex $run 0]]
    if {$net eq "NULL"} {
      error "long runs: no net [lindex $run 0] in the database"
    }
    incr split [split_run $net [lrange $run 1 end] $split_boxes sky130_fd_sc_hd__buf_4 run_split]
  }
  puts "long runs, pass $pass: [llength $runs] nets with a run of met3 or met4 over 200 um on the guides, $split split"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_2_congestion_runs$pass.rpt
}
write_guides $::env(TOP_BUILD)/6_2_runs5.guide
puts "long runs after the passes: [llength [guide_runs $::env(TOP_BUILD)/6_2_runs5.guide 200]] nets over 200 um on the guides"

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
