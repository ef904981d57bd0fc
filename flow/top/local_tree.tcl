# the top's local clock trees, one behind each tap
# a tap drives every clock gate of its region and, in the place of a gate, one buffer for the free sinks. each gate
# and that buffer drive branch buffers, which drive leaf buffers over clusters of bounded size and span, so every
# register is four stages behind its tap

proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

proc is_clock_gate {inst} {
  return [string match *dlclkp* [[$inst getMaster] getName]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# halves a set of points {x y item} along its longer side until each part is small enough, at the median for parts
# of equal count or at the middle for parts of equal size
proc split_points {points max_count max_span {cut median}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $max_count && max($dx, $dy) <= $max_span} {
    return [list $points]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  if {$cut eq "middle"} {
    set values [expr {$axis ? $ys : $xs}]
    set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
    set half 0
    while {$half < [llength $sorted] && [lindex $sorted $half $axis] <= $middle} {
      incr half
    }
  }
  if {$cut ne "middle" || $half == 0 || $half == [llength $sorted]} {
    set half [expr {[llength $sorted] / 2}]
  }
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span $cut] \
    [split_points [lrange $sorted $half end] $max_count $max_span $cut]]
}

proc point_centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# the two levels under a net: leaf buffers over clusters of its sinks, and branch buffers beside the net's driver over
# groups of those leaves. branch buffers at their leaves' centroid put 0.65 ns of slew on a gate's long net.
proc leaf_level {net prefix leaf_sinks leaf_span branch_leaves branch_span} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[pin_point $iterm] $iterm]
    }
  }
  set leaves {}
  foreach cluster [split_points $sinks $leaf_sinks $leaf_span] {
    lappend leaves [list {*}[point_centroid $cluster] [lmap point $cluster {lindex $point 2}]]
  }
  set count 0
  set branch 0
  set driver_box [[[lindex [$net getITerms] [lsearch -exact [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]] getInst] getBBox]
  foreach group [split_points $leaves $branch_leaves $branch_span] {
    set x [$driver_box xMin]
    set y [$driver_box yMin]
    set branch_net [clock_buffer sky130_fd_sc_hd__clkbuf_16 ${prefix}_branch$branch $x $y $net]
    foreach leaf $group {
      lassign $leaf x y iterms
      foreach iterm $iterms {
        $iterm disconnect
      }
      set leaf_net [clock_buffer sky130_fd_sc_hd__clkbuf_16 ${prefix}_leaf$count $x $y $branch_net]
      foreach iterm $iterms {
        $iterm connect $leaf_net
      }
      incr count
    }
    incr branch
  }
  return $count
}

# the tree behind one tap net: its clock gates stay on it, the other sinks move to one buffer at their centroid
proc local_tree {tap_net prefix leaf_sinks leaf_span branch_leaves branch_span} {
  set free {}
  set gates {}
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_clock_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend free $iterm
    }
  }
  set leaves 0
  if {[llength $free]} {
    lassign [point_centroid [lmap iterm $free {pin_point $iterm}]] x y
    foreach iterm $free {
      $iterm disconnect
    }
    set free_net [clock_buffer sky130_fd_sc_hd__clkbuf_16 ${prefix}_free $x $y $tap_net]
    foreach iterm $free {
      $iterm connect $free_net
    }
    incr leaves [leaf_level $free_net ${prefix}_free $leaf_sinks $leaf_span $branch_leaves $branch_span]
  }
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    incr leaves [leaf_level $gated_net [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _] $leaf_sinks $leaf_span $branch_leaves $branch_span]
  }
  return [list [llength $gates] [llength $free] $leaves]
}

# a clock buffer between a pin and its net, beside the pin's cell
proc pad_before {iterm name master} {
  set net [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  $iterm disconnect
  $iterm connect [clock_buffer $master $name [expr {[$box xMin] - 3000}] [$box yMin] $net]
}
