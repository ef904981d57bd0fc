# parasitics of a routed top database, slow corner on the maximum RC rules and fast on the minimum
# extraction drops the router's patches, so it runs in a session of its own that writes no database
set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(TOP_EXTRACT_ODB)
source flow/extract_corners.tcl
write_corner_spefs $::env(TOP_EXTRACT_SPEF)
