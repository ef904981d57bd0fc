set corner $::env(CLOCK_CORNER)
set reports $::env(CLOCK_REPORTS)
set partitions {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}
set insertion_limit 6.0
set skew_limit 0.8

set label "clock tree"
set session $corner
source scripts/flat_design.tcl

# functional clocks, propagated whatever the stage
set ::clock_tree_built 1
read_sdc constraints/tracklet_trigger.func.sdc
set_propagated_clock [all_clocks]

# sinks: every edge-triggered register and both SRAM clock pins
# the SRAM view declares its own registers, so its pins may come twice
set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
set srams [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
if {[llength $srams] != 8} {
  puts "clock tree: [llength $srams] SRAMs found, 8 expected"
  exit 1
}
foreach sram $srams {
  foreach port {clk0 clk1} {
    lappend sinks [get_pins [get_full_name $sram]/$port]
  }
}

# late rising arrival of core_clk at a pin, derates included
proc arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {core_clk \^ \(clock prop\)} [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# arrivals by group: each placement, each SRAM, the top's own registers
# a slack query first runs the arrival search that the path iterator reads
worst_slack -max
set groups {}
set missing {}
set seen {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set time [arrival $pin]
  if {$time eq ""} {
    lappend missing $name
    continue
  }
  set instance [get_full_name [$pin instance]]
  set group top
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      set group $partition
    }
  }
  if {[string match *sky130_sram* [get_property [$pin instance] ref_name]]} {
    set group $instance
  }
  dict lappend groups $group [list $time $name]
}
if {[llength $missing]} {
  puts "clock tree: $corner core_clk reaches no arrival at [llength $missing] sinks, first [lindex $missing 0]"
  exit 1
}
foreach partition $partitions {
  if {![dict exists $groups $partition]} {
    puts "clock tree: no sink of core_clk in $partition"
    exit 1
  }
}

# per group and overall
set report [open $reports/clock_tree_$corner.rpt w]
set all {}
foreach group [lsort [dict keys $groups]] {
  set arrivals [lsort -real -index 0 [dict get $groups $group]]
  set all [concat $all $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set line [format "clock tree: %s %-24s %5d sinks  insertion %6.3f to %6.3f ns  skew %6.3f ns" \
    $corner $group [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
  puts $line
  puts $report "$line\n  earliest $first\n  latest   $last"
}
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest first
lassign [lindex $all end] latest last
set insertion $latest
set skew [expr {$latest - $earliest}]
set line [format "clock tree: %s all %d sinks  insertion %.3f ns (limit %.1f)  skew %.3f ns (limit %.1f), late arrivals with derates" \
  $corner [llength $all] $insertion $insertion_limit $skew $skew_limit]
puts $line
puts $report "$line\n  earliest $first\n  latest   $last"
close $report

set failed 0
if {$insertion > $insertion_limit} {
  puts "clock tree: $corner insertion delay [format %.3f $insertion] ns over $insertion_limit ns at $last"
  set failed 1
}
if {$skew > $skew_limit} {
  puts "clock tree: $corner skew [format %.3f $skew] ns over $skew_limit ns, $first to $last"
  set failed 1
}
puts "clock tree: $corner complete"
exit $failed
