# the partition's constraints for its timing views, shared by the routed views and the placed views of CI
# the views leave out the port driver, which write_timing_model would count into every arc, and the derates, which
# the top applies to the model again; scan_en is left free, so that the model keeps the scan ports' arcs for both
# modes
proc write_views_sdc {source_sdc views_sdc} {
  set source [open $source_sdc]
  set target [open $views_sdc w]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate|set_case_analysis)\M} $line]} continue
    puts $target $line
  }
  close $source
  close $target
}
