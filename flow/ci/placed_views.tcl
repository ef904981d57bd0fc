set build $::env(QM_BUILD)
set out $::env(VIEWS_DIR)
set corner $::env(QM_CORNER)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# one corner a session, as for the routed views
set liberty [dict get {
  ss sky130_fd_sc_hd__ss_100C_1v60.lib
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]
read_liberty $cell_libs/$liberty
read_db $build/5_place.odb

# constraints without the port driver, the derates and the mode
file mkdir $out
source flow/views_sdc.tcl
set views_sdc $out/quadrant_matcher.$corner.sdc
write_views_sdc $::env(QM_SDC) $views_sdc
read_sdc $views_sdc

# wires estimated from placement
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name quadrant_matcher_$corner -cell_name quadrant_matcher $out/quadrant_matcher_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/quadrant_matcher.lef
}
