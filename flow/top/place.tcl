set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(TOP_BUILD)/5_2_scan_chains.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met5 -clock met3-met5

read_flow_constraints
global_connect

# electrical repair and timing repair at both corners
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 10
# no hold repair on ideal clocks: the partitions' views carry their own insertion delay, so the boundary paths read
# up to 0.73 ns of hold misses here, and the 1,000 buffers that a repair put in packed the rows above the partitions'
# pin edges; hold is repaired on the built tree

# legal placement
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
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
