# One of the top's ECO rounds (flow/top/eco.tcl) on the ECO's build, run command by command as the top's own script,
# with the ECO's route and legalization (flow/eco1/route.tcl) in place of the top's once the top's route arguments
# and its legalization are defined. The top's script stays as release 1.1 ran it.
proc run_round {round_script route_script} {
  set file [open $round_script]
  set script [read $file]
  close $file
  set command ""
  set replaced 0
  foreach line [split $script \n] {
    append command $line \n
    if {![info complete $command]} continue
    uplevel #0 $command
    if {[regexp {^proc legalize } $command]} {
      uplevel #0 [list source $route_script]
      set replaced 1
    }
    set command ""
  }
  if {!$replaced} {
    error "eco1 round: $round_script defines no legalize, so the ECO's route was not in place"
  }
}
run_round $::env(FLOW_DIR)/eco.tcl [file join [file dirname [file normalize [info script]]] route.tcl]
