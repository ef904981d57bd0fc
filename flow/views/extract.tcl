read_db $::env(VIEWS_DATABASE)

# typical parasitics on the nominal rules, the way the flow extracts the slow and fast ones
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
write_spef $::env(VIEWS_SPEF)
