# views shared by every stage
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD)

define_corners slow fast
foreach corner {slow fast} {
  set variable [string toupper $corner]_LIB_FILES
  foreach liberty $::env($variable) {
    read_liberty -corner $corner $liberty
  }
}

if {![info exists read_database]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# a stage's database, with the platform's wire estimates and the routing layers that every stage uses
proc read_stage {database} {
  read_db $database
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal met1-met5 -clock met3-met5
}

# the flow's constraints: scan_en and test_mode stay free in the flow, so the shift paths share the hold repair, and
# sign-off fixes them per mode; probe and low-power cells carry shapes on every layer or need a second supply
proc read_flow_constraints {} {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
}

# slack at both corners and the worst paths of a stage
proc report_stage {stage} {
  set report_dir $::env(TOP_BUILD)/reports
  file mkdir $report_dir
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
    > $report_dir/${stage}_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $report_dir/${stage}_hold_fast.rpt
}
