# clock slew repair, shared by the tree stage and the global route
# sign-off holds every clock pin to 150 ps at the typical corner, about 245 ps at the slow one; on the first routed
# top the typical slew of a leaf came out at 0.64 to 2.1 times its slow placement estimate, so the tree stage sizes
# against 120 ps at the slow corner on placement and the global route against 200 ps on its own estimate
set clock_upsize {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__dlclkp_1 sky130_fd_sc_hd__dlclkp_2
  sky130_fd_sc_hd__dlclkp_2 sky130_fd_sc_hd__dlclkp_4
}

proc clock_sink {iterm} {
  set name [[$iterm getMTerm] getName]
  return [expr {[$iterm isInputSignal] && ($name eq "CLK" || [string match clk? $name])}]
}

# the worst slew over the clock sinks of a net, and the sinks
proc sink_slews {net} {
  set worst 0.0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![clock_sink $iterm]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend sinks $iterm
    set pin [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return [list $worst $sinks]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# sinks split in two along the longer side of their box, a buffer at the middle of each half
proc split_sinks {net sinks} {
  global block dbu
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set count 0
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    if {[llength $part] == 0} continue
    set x [expr {[::tcl::mathop::+ 0 {*}[lmap point $part {lindex $point 0}]] / double([llength $part]) / $dbu}]
    set y [expr {[::tcl::mathop::+ 0 {*}[lmap point $part {lindex $point 1}]] / double([llength $part]) / $dbu}]
    set output [clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] "[$net getName]_split$count" $x $y $net]
    foreach point $part {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $output
    }
    incr count
  }
}

# upsize the driver of every clock net over the limit; a net whose driver is already the largest is split
proc repair_clock_slew {label estimate limit {split 1}} {
  global block clock_upsize
  for {set round 0} {$round < 4} {incr round} {
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
    set resized 0
    set splits 0
    set over 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      lassign [sink_slews $net] worst sinks
      if {$worst <= $limit} continue
      incr over
      set driver [net_driver $net]
      if {$driver eq "" || [[$driver getMaster] isBlock]} continue
      set master [[$driver getMaster] getName]
      if {[dict exists $clock_upsize $master]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $clock_upsize $master]]
        incr resized
      } elseif {$split && [llength $sinks] > 1} {
        split_sinks $net $sinks
        incr splits
      }
    }
    puts "clock slew repair $label round $round: $over nets over [format %.3f $limit] ns, $resized drivers upsized, $splits nets split"
    if {$resized + $splits == 0} break
  }
}
