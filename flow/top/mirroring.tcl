# mirroring of placed cells about their vertical axis where that does not lengthen their nets, in a fixed order
#
# the pass of the installed optimize_mirroring (OpenROAD 26Q2): the nets' pin bounding boxes are sorted by half
# perimeter, longest first; the movable core cells with a pin on the edge of a box are taken in that order, each
# once; a cell is mirrored when the summed half perimeter of its nets is no longer mirrored, and put back otherwise.
# Nets of power and ground, special nets and nets of more than 100 pins are left out. optimize_mirroring takes the
# nets of one length in the order of their addresses in memory, which differs from run to run, and two cells that
# share such nets can then come out mirrored either way. This pass takes the nets of one length in the order of their
# names, so that a stage gives the same placement in every run and on every machine.

proc mirrored_orient {orient} {
  return [dict get {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270} $orient]
}

# summed half perimeter of the nets on a cell's pins, a net counted once for each of its pins on the cell
proc mirroring_cell_length {inst counted} {
  set length 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $counted [$net getId]]} continue
    set box [$net getTermBBox]
    incr length [expr {[$box dx] + [$box dy]}]
  }
  return $length
}

proc fixed_order_mirroring {} {
  set block [ord::get_db_block]
  set entries {}
  set counted [dict create]
  foreach net [$block getNets] {
    set type [$net getSigType]
    set iterms [$net getITerms]
    if {$type eq "POWER" || $type eq "GROUND" || [$net isSpecial] || [llength $iterms] > 100} continue
    dict set counted [$net getId] 1
    if {[llength $iterms] == 0} continue
    set box [$net getTermBBox]
    lappend entries [list [expr {[$box dx] + [$box dy]}] [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      $iterms]
  }
  # lsort is stable: by name, then by length, longest first
  set entries [lsort -integer -decreasing -index 0 [lsort -index 1 $entries]]

  set seen [dict create]
  set candidates {}
  foreach entry $entries {
    lassign $entry length name x0 y0 x1 y1 iterms
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found || !($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} continue
      set id [$inst getId]
      if {[dict exists $seen $id]} continue
      dict set seen $id 1
      lappend candidates $inst
    }
  }

  set mirrored 0
  foreach inst $candidates {
    set before [mirroring_cell_length $inst $counted]
    set orient [$inst getOrient]
    $inst setLocationOrient [mirrored_orient $orient]
    if {[mirroring_cell_length $inst $counted] > $before} {
      $inst setLocationOrient $orient
    } else {
      incr mirrored
    }
  }
  puts [format "fixed-order mirroring: %d of %d candidate cells mirrored" $mirrored [llength $candidates]]
  return $mirrored
}
