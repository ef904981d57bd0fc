# parasitics of a routed top database, slow corner on the maximum RC rules and fast on the minimum
# extraction drops the router's patches, so it runs in a session of its own that writes no database
set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(TOP_EXTRACT_ODB)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {scene extreme} {slow max fast min} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$extreme.calibre
  write_spef $::env(TOP_EXTRACT_SPEF)_$scene.spef
}
