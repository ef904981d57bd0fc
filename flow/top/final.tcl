set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(TOP_BUILD)/$::env(TOP_FINAL_INPUT).odb
set build_dir $::env(TOP_BUILD)

# filler cells
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $build_dir/6_final.v

# extracted parasitics at both corners
source flow/extract_corners.tcl
write_corner_spefs $build_dir/6_final

# extracted timing with the built tree in both modes
set ::clock_tree_built 1
set report_dir $build_dir/reports
foreach mode {func shift} {
  read_sdc constraints/tracklet_trigger.$mode.sdc
  read_corner_spefs $build_dir/6_final
  puts "mode $mode"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/6_final_${mode}_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/6_final_${mode}_hold_fast.rpt
}
