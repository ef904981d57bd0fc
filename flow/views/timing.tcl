foreach liberty $::env(VIEWS_LIBS) {
  read_liberty $liberty
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# timing model or the constraints as read
set output $::env(VIEWS_OUTPUT)
if {[file extension $output] eq ".lib"} {
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name [[ord::get_db_block] getName] $output
} else {
  write_sdc -no_timestamp $output
}
