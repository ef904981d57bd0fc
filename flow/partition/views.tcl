set build $::env(QM_BUILD)
set sdc $::env(QM_SDC)
set corner $::env(QM_CORNER)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# one corner a session, or the fast view gets the slow corner's clock to output
lassign [dict get {
  ss {sky130_fd_sc_hd__ss_100C_1v60.lib max}
  tt {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
  ff {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
} $corner] liberty extreme
read_liberty $cell_libs/$liberty
read_db $build/6_final.odb

# constraints for the views
file mkdir $build/views $build/views/work
source flow/views_sdc.tcl
set views_sdc $build/views/work/quadrant_matcher.$corner.sdc
write_views_sdc $sdc $views_sdc

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$extreme.calibre
write_spef $build/views/quadrant_matcher_$corner.spef
read_spef $build/views/quadrant_matcher_$corner.spef

set ::clock_tree_built 1
read_sdc $views_sdc

# timing model
write_timing_model -library_name quadrant_matcher_$corner -cell_name quadrant_matcher \
  $build/views/quadrant_matcher_$corner.lib

# abstract, netlist and constraints, once
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $build/views/quadrant_matcher.lef
  write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $build/views/quadrant_matcher.v
  write_sdc -no_timestamp $build/views/quadrant_matcher.sdc
}
