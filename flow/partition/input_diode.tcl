# input diodes
# each diode takes the free pair of sites nearest its pin in the top four rows and is fixed there. left to detailed
# placement among the port buffers, some were pushed 197 um from their pins.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_rows {}

proc diode_rows {} {
  global diode_rows diode_master
  if {[llength $diode_rows]} {
    return $diode_rows
  }
  set block [ord::get_db_block]
  set top [[$block getCoreArea] yMax]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $top - 4 * [[$row getSite] getHeight]} {
      dict set rows [$box yMin] {}
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]]} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set diode_rows [lsort -integer -decreasing -stride 2 -index 0 $rows]
  return $diode_rows
}

proc input_diode {port_name} {
  global diode_rows diode_master
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [$diode_master getWidth]
  set origin [[$block getCoreArea] xMin]
  set target [expr {$origin + round((([$box xMin] + [$box xMax]) / 2 - $width / 2 - $origin) / double($site)) * $site}]
  set best ""
  dict for {y used} [diode_rows] {
    for {set step 0} {$step < 40} {incr step} {
      set x [expr {$target + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site}]
      set free 1
      foreach span $used {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} break
    }
    if {$free && ($best eq "" || abs($x - $target) < abs([lindex $best 0] - $target))} {
      set best [list $x $y]
    }
  }
  if {$best eq ""} {
    error "no free site for the diode of $port_name"
  }
  lassign $best x y
  dict lappend diode_rows $y [list $x [expr {$x + $width}]]
  set inst [odb::dbInst_create $block $diode_master "input_diode_[regsub -all {[][]} $port_name _]"]
  [$inst findITerm DIODE] connect [$bterm getNet]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
