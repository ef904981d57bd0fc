#!/usr/bin/env tclsh
if {$argc != 1} {
  puts stderr "usage: check_views.tcl FOLDER"
  exit 1
}
set folder [lindex $argv 0]

set expected {
  quadrant_matcher/quadrant_matcher.gds
  quadrant_matcher/quadrant_matcher.lef
  quadrant_matcher/quadrant_matcher_ss.lib
  quadrant_matcher/quadrant_matcher_tt.lib
  quadrant_matcher/quadrant_matcher_ff.lib
  quadrant_matcher/quadrant_matcher.v
  quadrant_matcher/quadrant_matcher.pwr.v
  quadrant_matcher/quadrant_matcher_ss.spef
  quadrant_matcher/quadrant_matcher_tt.spef
  quadrant_matcher/quadrant_matcher_ff.spef
  quadrant_matcher/quadrant_matcher.func.sdc
  quadrant_matcher/quadrant_matcher.shift.sdc
  tracklet_trigger/tracklet_trigger.gds
  tracklet_trigger/tracklet_trigger.lef
  tracklet_trigger/tracklet_trigger_ss.lib
  tracklet_trigger/tracklet_trigger_ff.lib
  tracklet_trigger/tracklet_trigger.v
  tracklet_trigger/tracklet_trigger.pwr.v
  tracklet_trigger/tracklet_trigger_ss.spef
  tracklet_trigger/tracklet_trigger_tt.spef
  tracklet_trigger/tracklet_trigger_ff.spef
  tracklet_trigger/tracklet_trigger.func.sdc
  tracklet_trigger/tracklet_trigger.shift.sdc
}
foreach quadrant {0 1 2 3} {
  foreach corner {ss tt ff} {
    lappend expected tracklet_trigger/u_quadrant${quadrant}_$corner.spef
  }
}

set faults 0
foreach view $expected {
  set path [file join $folder $view]
  if {![file isfile $path]} {
    puts "views: missing $view"
    incr faults
  } elseif {[file size $path] == 0} {
    puts "views: empty $view"
    incr faults
  } else {
    puts [format "%12d  %s" [file size $path] $view]
  }
}

if {$faults} {
  puts "views: FAIL, $faults of [llength $expected] views missing or empty in $folder"
  exit 1
}
puts "views: PASS, [llength $expected] views in $folder"
