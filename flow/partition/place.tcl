source flow/partition/libraries.tcl

read_db $build/5_2_scan_stitch.odb
source flow/partition/settings.tcl
source flow/partition/padding.tcl

# shift paths
# scan_en is left free from here on, so the stitched scan paths are timed and repaired
# together with the functional ones and scan_en gets its port buffer and fanout tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# port buffers
# an input arrives at the mean clock arrival, so a register with a late leaf misses hold by up to
# 50 ps at ff. a delay cell as the input buffer covers that, where a buf_4 and a hold buffer
# behind it took two cells an input at the crowded north edge.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# input diodes
# a diode beside every input pin raises the ratio that a top route into the pin may reach about
# sevenfold, and the abstract declares its diffusion area. core_clk gets its own after the tree.
source flow/partition/input_diode.tcl
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ne "core_clk"} {
    input_diode [get_full_name $port]
  }
}

# electrical repair
# the margins cover the sign-off extraction, whose wires at ss are slower than the placement
# estimate: the long scan_in and scan_en nets missed the 1.5 ns slew limit by up to 18% without them
repair_design -slew_margin 20 -cap_margin 20

# conb_1 beside some cells breaks npc.2, so it keeps a site clear on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# setup repair at both corners
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose

# timing at ss
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 3 > $build/reports/5_place_setup.rpt

# the new buffers join the supplies
global_connect

write_db $build/5_place.odb
