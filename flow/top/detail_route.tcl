set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
read_stage $::env(TOP_BUILD)/6_2_global_route.odb
set report_dir $::env(TOP_BUILD)/reports
# antennas are repaired in the ECO stage with every other cell locked: a repair here, with the cells free, moved
# enough of them that the router started over on the whole top (38,127 violations at its first pass)
detailed_route -output_drc $report_dir/6_3_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $report_dir/6_3_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $::env(TOP_BUILD)/6_3_route.odb
