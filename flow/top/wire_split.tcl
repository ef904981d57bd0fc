# buffers that split long wires, shared by the global route, which splits the long runs of one layer that its guides
# show, and the ECO, which splits wires over the slew limit or the antenna ratio

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# the boxes of the SRAMs and partitions, REACH um wider on every side, where a buffer can't go
proc macro_boxes {{reach 10}} {
  set reach [expr {round($reach * [[ord::get_db_block] getDefUnits])}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}
# the point on the line from driver to far pin nearest its middle that lies outside every macro box
proc free_point {x0 y0 x1 y1 boxes} {
  for {set step 0} {$step <= 45} {incr step} {
    foreach fraction [list [expr {0.5 - 0.01 * $step}] [expr {0.5 + 0.01 * $step}]] {
      set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
      set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
      set inside 0
      foreach box $boxes {
        lassign $box xl yl xh yh
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return [list $x $y]
      }
    }
  }
  return {}
}

# the longest run of met3 or met4 of each signal net in a guide file, where it is longer than LIMIT um: a run is the
# guide boxes of one layer that touch, and its length the long side of their box less one gcell, since a guide
# reaches half a gcell past each end of its wire. On T31's guides this read 1,453 nets over 200 um, where its
# detailed route had 1,030 runs.
proc guide_runs {guide_file limit} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
  set file [open $guide_file]
  set runs {}
  set name ""
  set boxes {}
  while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    switch [llength $fields] {
      1 {
        if {$line eq "("} {
          set boxes {}
        } elseif {$line eq ")"} {
          set longest [longest_guide_run $boxes $gcell]
          if {[llength $longest] && [lindex $longest 0] > $limit * $dbu} {
            lappend runs [list $name {*}$longest]
          }
        } else {
          set name $line
        }
      }
      5 {
        if {[lindex $fields 4] in {met3 met4}} {
          lappend boxes $fields
        }
      }
      default {
        close $file
        error "guide_runs: cannot read the line '$line' of $guide_file"
      }
    }
  }
  close $file
  return $runs
}
# length, layer and box of the longest run among one net's guide boxes
proc longest_guide_run {boxes gcell} {
  set count [llength $boxes]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $boxes $first] axl ayl axh ayh alayer
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $boxes $second] bxl byl bxh byh blayer
      if {$alayer ne $blayer || $axl > $bxh || $bxl > $axh || $ayl > $byh || $byl > $ayh} continue
      set a $first
      while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
      set b $second
      while {[lindex $parent $b] != $b} { set b [lindex $parent $b] }
      if {$a != $b} {
        lset parent [expr {max($a, $b)}] [expr {min($a, $b)}]
      }
    }
  }
  set extent [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set root $index
    while {[lindex $parent $root] != $root} { set root [lindex $parent $root] }
    lassign [lindex $boxes $index] xl yl xh yh layer
    if {[dict exists $extent $root]} {
      lassign [dict get $extent $root] pxl pyl pxh pyh
      dict set extent $root [list [expr {min($pxl, $xl)}] [expr {min($pyl, $yl)}] [expr {max($pxh, $xh)}] \
        [expr {max($pyh, $yh)}] $layer]
    } else {
      dict set extent $root [list $xl $yl $xh $yh $layer]
    }
  }
  set longest {}
  dict for {root box} $extent {
    lassign $box xl yl xh yh layer
    set length [expr {max($xh - $xl, $yh - $yl) - $gcell}]
    if {![llength $longest] || $length > [lindex $longest 0]} {
      set longest [list $length $layer $xl $yl $xh $yh]
    }
  }
  return $longest
}

# a buffer on a long run, halfway between the driver's end of the run and its far end, driving every load beyond
# that point; a run longer than twice the limit is split again in the next pass
proc split_run {net run boxes master prefix} {
  global run_split_index
  set block [ord::get_db_block]
  if {[$net getSigType] ne "SIGNAL"} {
    return 0
  }
  # an input port drives its net from its pin
  set driver [net_driver_iterm $net]
  if {$driver ne ""} {
    if {[string match *conb* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    lassign [iterm_xy $driver] dx dy
  } else {
    set port [lindex [$net getBTerms] 0]
    if {$port eq "" || [$port getIoType] ne "INPUT"} {
      return 0
    }
    set box [$port getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $run length layer xl yl xh yh
  # along x for a run that is wider than tall, else along y
  set horizontal [expr {$xh - $xl >= $yh - $yl}]
  if {$horizontal} {
    set low $xl
    set high $xh
    set across [expr {($yl + $yh) / 2}]
    set along $dx
  } else {
    set low $yl
    set high $yh
    set across [expr {($xl + $xh) / 2}]
    set along $dy
  }
  # the far end of the run first, then the near one when no load lies beyond the middle of the first
  set near [expr {min(max($along, $low), $high)}]
  set ends [expr {$high - $near > $near - $low ? [list $high $low] : [list $low $high]}]
  foreach far $ends {
    if {$far == $near} continue
    if {$horizontal} {
      set point [free_point $near $across $far $across $boxes]
    } else {
      set point [free_point $across $near $across $far $boxes]
    }
    if {$point eq ""} continue
    lassign $point x y
    set middle [expr {$horizontal ? $x : $y}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [iterm_xy $iterm] lx ly
      set position [expr {$horizontal ? $lx : $ly}]
      if {($position - $middle) * ($far - $near) > 0} {
        lappend loads $iterm
      }
    }
    if {[llength $loads]} break
  }
  if {![info exists loads] || ![llength $loads]} {
    return 0
  }

  # a run along the die's edge lies outside the rows, so its buffer goes to the nearest point of the core
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  while {[$block findInst "${prefix}_[incr run_split_index]"] ne "NULL"} {}
  set name "${prefix}_$run_split_index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}
set run_split_index 0
