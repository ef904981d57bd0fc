set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set partitions {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}

set sdc constraints/tracklet_trigger.$mode.sdc

set label "flat timing"
set session "$mode $corner"
source scripts/flat_design.tcl

# before the tree is built the clocks stay ideal
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $sdc

# whole design
set failed 0
foreach check {setup hold} delay {max min} {
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    puts "flat timing: $mode $corner $check slack is not a number ($wns, $tns)"
    exit 1
  }
  puts [format "flat timing: %-5s %s %-5s wns %8.3f ns tns %10.3f ns" $mode $corner $check $wns $tns]
  if {$wns < 0} {
    puts "flat timing: $mode $corner $check fails, wns below zero"
    set failed 1
  }
  report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/$check.rpt
}

# paths across the partition boundary
# in func mode the chain ends carry no data, so the ports that count are the functional ones
foreach partition $partitions {
  foreach direction {input output} way {into out_of} {
    if {$mode eq "func"} {
      set pins [get_pins -filter "direction == $direction && name !~ scan_*" $partition/*]
    } else {
      set pins [get_pins -filter "direction == $direction" $partition/*]
    }
    foreach check {setup hold} delay {max min} {
      set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
      if {![llength $paths]} {
        puts "flat timing: no timed path $way $partition ($check)"
        exit 1
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts [format "flat timing: %-5s %s %-5s %-6s %s %8.3f ns  %s -> %s" $mode $corner $check $way $partition $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -path_delay $delay -through $pins -format full_clock_expanded -digits 3 \
        > $reports/${check}_${way}_$partition.rpt
    }
  }
}

puts "flat timing: $mode $corner complete"
exit $failed
