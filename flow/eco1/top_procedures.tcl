# the procedures of the top's ECO stage (flow/top/eco.tcl), which the top's rounds run as a script: only its
# procedure definitions are read, for the ECO's patch and its slew round
set file [open $::env(FLOW_DIR)/eco.tcl]
set command ""
foreach line [split [read $file] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc } $command]} {
      eval $command
    }
    set command ""
  }
}
close $file
