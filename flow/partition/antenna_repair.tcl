source flow/partition/libraries.tcl

read_db $build/6_3_route.odb
set ::clock_tree_built 1
source flow/partition/settings.tcl

# antenna rounds on the routed block
source flow/partition/antenna_rounds.tcl
antenna_rounds $build/reports/6_4_antennas.rpt $build/reports/6_4_route_drc.rpt
global_connect

write_db $build/6_4_antenna.odb
