source flow/partition/libraries.tcl

read_db $build/6_5_eco.odb
set ::clock_tree_built 1
source flow/partition/settings.tcl

# filler cells
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $build/6_final.v

# extracted timing, slow corner on the maximum RC rules and fast on the minimum
source flow/extract_corners.tcl
write_corner_spefs $build/6_final
read_corner_spefs $build/6_final
source flow/partition/reports.tcl
report_stage 6_final
