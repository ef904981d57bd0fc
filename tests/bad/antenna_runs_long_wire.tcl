foreach name {ANTENNA_BAD_INPUT ANTENNA_BAD_OUTPUT ANTENNA_BAD_NET ANTENNA_BAD_LENGTH_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "long wire: $name is not set"
    exit 1
  }
}
read_db $::env(ANTENNA_BAD_INPUT)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer met3]
set net [$block findNet $::env(ANTENNA_BAD_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "long wire: no routed net $::env(ANTENNA_BAD_NET)"
  exit 1
}

# a length of 0 takes the net's wire away
if {$::env(ANTENNA_BAD_LENGTH_UM) == 0} {
  odb::dbWire_destroy [$net getWire]
  puts "long wire: the wire of $::env(ANTENNA_BAD_NET) removed"
  write_db $::env(ANTENNA_BAD_OUTPUT)
  exit 0
}

# first met3 point of the net
set wire [$net getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
set start ""
while {$start eq ""} {
  set opcode [$decoder next]
  if {$opcode == $odb::dbWireDecoder_END_DECODE} {
    break
  }
  if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && [$decoder getLayer] eq $layer} {
    set start [lrange [$decoder getPoint] 0 1]
  }
}
if {$start eq ""} {
  puts "long wire: $::env(ANTENNA_BAD_NET) has no met3"
  exit 1
}

# a met3 meander from that point, across the core and back, with a jog of 2 um between its legs
lassign $start x y
set units [$block getDbUnitsPerMicron]
set remaining [expr {round($::env(ANTENNA_BAD_LENGTH_UM) * $units)}]
set core [$block getCoreArea]
set west [expr {[$core xMin] + $units}]
set east [expr {[$core xMax] - $units}]
set direction [expr {$x - $west > $east - $x ? -1 : 1}]
set jog [expr {$y > ([$core yMin] + [$core yMax]) / 2 ? -2 * $units : 2 * $units}]
set points [list [list $x $y]]
while {$remaining > 0} {
  set room [expr {$direction > 0 ? $east - $x : $x - $west}]
  set leg [expr {min($remaining, $room)}]
  if {$leg <= 0} {
    puts "long wire: no room for met3 at ($x $y)"
    exit 1
  }
  set x [expr {$x + $direction * $leg}]
  set remaining [expr {$remaining - $leg}]
  lappend points [list $x $y]
  if {$remaining > 0} {
    set y [expr {$y + $jog}]
    lappend points [list $x $y]
    set direction [expr {-$direction}]
  }
}

set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
foreach point $points {
  $encoder addPoint {*}$point
}
$encoder end
puts "long wire: [llength $points] points of met3 from ($start) to ($x $y), legs of $::env(ANTENNA_BAD_LENGTH_UM) um, added to $::env(ANTENNA_BAD_NET)"
write_db $::env(ANTENNA_BAD_OUTPUT)
