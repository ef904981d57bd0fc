proc fail {message} {
  puts "antenna runs: FAIL $message"
  exit 1
}

# inputs
foreach name {ANTENNA_DATABASE ANTENNA_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(ANTENNA_DATABASE)
set limit 200
if {[info exists ::env(ANTENNA_RUN_LENGTH_UM)] && $::env(ANTENNA_RUN_LENGTH_UM) ne ""} {
  set limit $::env(ANTENNA_RUN_LENGTH_UM)
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "ANTENNA_RUN_LENGTH_UM = $limit is not a length"
}

# nets over the antenna ratio, from a check_antennas report of the same database
set violating {}
if {[info exists ::env(ANTENNA_VIOLATIONS)] && $::env(ANTENNA_VIOLATIONS) ne ""} {
  if {[catch {open $::env(ANTENNA_VIOLATIONS)} report]} {
    fail "cannot read $::env(ANTENNA_VIOLATIONS)"
  }
  while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)$} $line -> name]} {
      lappend violating $name
    } elseif {[regexp {^Net:} $line]} {
      fail "unparsed line in $::env(ANTENNA_VIOLATIONS): $line"
    }
  }
  close $report
}
if {[catch {open $::env(ANTENNA_REPORT) w} channel]} {
  fail "cannot write $::env(ANTENNA_REPORT)"
}
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set tech [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set layer_names {met3 met4}
foreach name $layer_names {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "$database has no layer $name"
  }
  set layer_name($layer) $name
  set half_width($layer) [expr {[$layer getWidth] / 2}]
}

# one net's wire as segments on met3 and met4
# a segment is x1 y1 x2 y2 of its centreline, and a patch is kept as its rectangle and adds no length.
# the decoder's getRect cannot be called from tcl, so a patch's offsets are read from the wire's own data.
# vias are left out, so two pieces of one layer meet only where their own shapes touch.
proc decode {net} {
  upvar #0 layer_name layer_name
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments [dict create]
  set previous ""
  set virtual 0
  set layer NULL
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set previous ""
        set virtual 0
      } \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set previous ""
        set virtual 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint] x y
        if {$layer eq "NULL"} {
          error "point ($x $y) before any path"
        }
        if {$previous ne "" && !$virtual && [info exists layer_name($layer)]} {
          lassign $previous x0 y0
          dict lappend segments $layer [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
            [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
        }
        set previous [list $x $y]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$previous eq ""} {
          error "via before any point"
        }
        set layer [$decoder getLayer]
      } \
      $odb::dbWireDecoder_RECT {
        if {$previous eq ""} {
          error "patch before any point"
        }
        if {[info exists layer_name($layer)]} {
          lassign $previous x y
          set index [$decoder getJunctionId]
          lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
          dict lappend segments $layer [list [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
            [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}] patch]
        }
      }
  }
  rename $decoder ""
  return $segments
}

# segments of one layer joined where their metal touches, as lists of segments
proc components {segments half_width} {
  set count [llength $segments]
  set order [lsort -integer -indices -index 0 $segments]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  foreach index $order {
    lassign [lindex $segments $index] xlo ylo xhi yhi
    set boxes($index) [list [expr {$xlo - $half_width}] [expr {$ylo - $half_width}] \
      [expr {$xhi + $half_width}] [expr {$yhi + $half_width}]]
  }
  for {set position 0} {$position < $count} {incr position} {
    set first [lindex $order $position]
    lassign $boxes($first) axlo aylo axhi ayhi
    for {set next [expr {$position + 1}]} {$next < $count} {incr next} {
      set second [lindex $order $next]
      lassign $boxes($second) bxlo bylo bxhi byhi
      if {$bxlo > $axhi} {
        break
      }
      if {$bylo > $ayhi || $aylo > $byhi} {
        continue
      }
      set a $first
      while {[lindex $parent $a] != $a} {
        set a [lindex $parent $a]
      }
      set b $second
      while {[lindex $parent $b] != $b} {
        set b [lindex $parent $b]
      }
      if {$a != $b} {
        lset parent [expr {max($a, $b)}] [expr {min($a, $b)}]
      }
    }
  }
  set groups [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set root $index
    while {[lindex $parent $root] != $root} {
      set root [lindex $parent $root]
    }
    dict lappend groups $root [lindex $segments $index]
  }
  return [dict values $groups]
}

# every signal net into a gate
set runs {}
set nets 0
set undecoded {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} {
      set gate 1
      break
    }
  }
  if {!$gate} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend undecoded "[$net getName] (no routed wire)"
    }
    continue
  }
  if {[catch {decode $net} segments]} {
    lappend undecoded "[$net getName] ($segments)"
    continue
  }
  dict for {layer pieces} $segments {
    foreach group [components $pieces $half_width($layer)] {
      set length 0
      set xlo inf
      set ylo inf
      set xhi -inf
      set yhi -inf
      foreach segment $group {
        lassign $segment x1 y1 x2 y2 kind
        if {$kind ne "patch"} {
          set length [expr {$length + ($x2 - $x1) + ($y2 - $y1)}]
        }
        set xlo [expr {min($xlo, $x1)}]
        set ylo [expr {min($ylo, $y1)}]
        set xhi [expr {max($xhi, $x2)}]
        set yhi [expr {max($yhi, $y2)}]
      }
      lappend runs [list [expr {$length / $units}] $layer_name($layer) [$net getName] \
        [expr {$xlo / $units}] [expr {$ylo / $units}] [expr {$xhi / $units}] [expr {$yhi / $units}]]
    }
  }
}
set runs [lsort -real -decreasing -index 0 $runs]

# summary
puts [format "antenna runs: %s, %d signal nets into a gate, runs counted over %.1f um" [$block getName] $nets $limit]
puts "antenna runs: a run is wire of one layer joined only where its own shapes touch, measured along its centreline"
set long_nets [dict create]
foreach run $runs {
  if {[lindex $run 0] > $limit} {
    dict set long_nets [lindex $run 2] 1
  }
}
foreach name $layer_names {
  set longest ""
  set count 0
  foreach run $runs {
    if {[lindex $run 1] ne $name} {
      continue
    }
    if {$longest eq ""} {
      set longest $run
    }
    if {[lindex $run 0] > $limit} {
      incr count
    }
  }
  if {$longest eq ""} {
    puts "antenna runs: $name carries no signal wire"
  } else {
    puts [format "antenna runs: %s longest %.1f um on net %s (%d components over %.1f um)" \
      $name [lindex $longest 0] [lindex $longest 2] $count $limit]
  }
}
if {[info exists ::env(ANTENNA_VIOLATIONS)] && $::env(ANTENNA_VIOLATIONS) ne ""} {
  set carrying 0
  foreach name $violating {
    # the report escapes bus brackets, which some database names keep and others don't
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      fail "net $name of $::env(ANTENNA_VIOLATIONS) is not in $database"
    }
    if {[dict exists $long_nets [$net getName]]} {
      incr carrying
    }
  }
  puts [format "antenna runs: %d nets over the antenna ratio, %d of them with a run over %.1f um" \
    [llength $violating] $carrying $limit]
}

# report
puts $channel [format "%-60s %-5s %10s  %s" net layer "length um" "bounding box um"]
foreach run [lrange $runs 0 19] {
  lassign $run length name net xlo ylo xhi yhi
  puts $channel [format "%-60s %-5s %10.1f  (%.2f %.2f) (%.2f %.2f)" $net $name $length $xlo $ylo $xhi $yhi]
}
close $channel

if {[llength $undecoded]} {
  foreach item [lrange $undecoded 0 9] {
    puts "antenna runs: cannot decode $item"
  }
  fail "[llength $undecoded] nets into a gate could not be decoded"
}
if {$nets == 0} {
  fail "$database has no signal net into a gate"
}
puts "antenna runs: measured"
