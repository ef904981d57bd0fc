# floorplan and scan targets of both levels, on the placed databases and the flow's settings

set failures 0
proc verdict {ok label detail} {
  global failures
  if {$ok} {
    puts "pass  $label: $detail"
  } else {
    puts "FAIL  $label: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set result {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend result [list [um [$point getX]] [um [$point getY]]]
  }
  if {[lindex $result 0] eq [lindex $result end]} {
    set result [lrange $result 0 end-1]
  }
  return $result
}

proc polygon_area {points} {
  set twice 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    set twice [expr {$twice + $x0 * $y1 - $x1 * $y0}]
  }
  return [expr {abs($twice) / 2.0}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc is_scan_flop {master} {
  return [expr {[string match sky130_fd_sc_hd__sdf* $master] || [string match sky130_fd_sc_hd__sedf* $master]}]
}

proc is_plain_flop {master} {
  return [expr {[string match sky130_fd_sc_hd__df* $master] || [string match sky130_fd_sc_hd__edf* $master]}]
}

proc is_standard_cell {inst} {
  return [expr {[[$inst getMaster] getType] ne "BLOCK"}]
}

proc is_filler {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match *fill* [[$inst getMaster] getName]] || [string match *decap* [[$inst getMaster] getName]]}]
}

# the chain that starts at a net, through buffers, as far as the next scan flop input or port
proc chain_lengths {block limit label} {
  set flops 0
  set stitched 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
      incr flops
      set scan_data [$inst findITerm SCD]
      set net [$scan_data getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr stitched
      }
    } elseif {[is_plain_flop $master]} {
      incr plain
    }
  }
  verdict [expr {$flops > 0 && $plain == 0}] "$label scan flops" "$flops scan flops, $plain registers without scan"
  if {$stitched == 0} {
    puts "note  $label chains: not stitched yet, so only the scan flops are held"
    return
  }
  set longest 0
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set seen {}
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SCD"} {
          if {[dict exists $seen [$inst getName]]} break
          dict set seen [$inst getName] 1
          incr length
          set output [$inst findITerm Q]
          set next [$output getNet]
          break
        }
        set signal_terms [llength [lsearch -all -exact [lmap term [[$inst getMaster] getMTerms] {$term getSigType}] SIGNAL]]
        if {$signal_terms == 2 && ([string match *buf* $master] || [string match *dly* $master])} {
          set next [[$inst findITerm X] getNet]
          break
        }
      }
      set net $next
    }
    if {$length > 0} {
      incr chains
      set longest [expr {max($longest, $length)}]
    }
  }
  verdict [expr {$chains > 0 && $longest <= $limit}] "$label chains" "$chains chains, longest $longest flops (limit $limit)"
}

set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_DATABASE)
set block [[$top_db getChip] getBlock]
set dbu [$block getDefUnits]

# outline
set die_points [polygon_points [$block getDieAreaPolygon]]
set die [box_um [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set notch [list [expr {$die_left + 0.6 * $die_width}] [expr {$die_bottom + 0.6 * $die_height}] $die_right $die_top]
lassign $notch notch_x notch_y
set die_area [polygon_area $die_points]
set notch_area [expr {0.16 * $die_width * $die_height}]
verdict [expr {[llength $die_points] == 6 && abs($die_width * $die_height - $notch_area - $die_area) < 1.0}] "outline" \
  [format "die %.2f x %.2f um, L of %d corners with a %.2f x %.2f um notch at the northeast" $die_width $die_height [llength $die_points] [expr {0.4 * $die_width}] [expr {0.4 * $die_height}]]

set in_notch {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $notch]} { lappend in_notch [$inst getName] }
}
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $notch]} { lappend in_notch [$row getName] }
}
verdict [expr {[llength $in_notch] == 0}] "notch" "[llength $in_notch] rows or cells inside it [lrange $in_notch 0 4]"

# macros
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "quadrant_matcher" && [regexp {u_quadrant(\d+)} [$inst getName] -> index]} {
    dict set partitions $index $inst
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {u_map_sram(\d+)} [$inst getName] -> index]} {
    dict set srams $index $inst
  }
}
verdict [expr {[lsort -integer [dict keys $partitions]] eq {0 1 2 3}}] "partitions present" "[dict size $partitions] of quadrant_matcher"
verdict [expr {[lsort -integer [dict keys $srams]] eq {0 1 2 3 4 5 6 7}}] "SRAMs present" "[dict size $srams] map SRAMs"
if {[dict size $partitions] != 4 || [dict size $srams] != 8} {
  puts "floorplan check: macros missing"
  exit 1
}

set macros {}
foreach {index inst} [concat $partitions $srams] {
  lappend macros $inst
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed" [$inst getPlacementStatus]
}

# partition row
set core [box_um [$block getCoreArea]]
set row_y {}
set orients {}
set masters {}
set previous ""
set channels {}
set order_ok 1
foreach index {0 1 2 3} {
  set inst [dict get $partitions $index]
  set box [box_um [$inst getBBox]]
  lappend row_y [lindex $box 1]
  lappend orients [$inst getOrient]
  lappend masters [[$inst getMaster] getName]
  if {$previous ne ""} {
    set channel [expr {[lindex $box 0] - [lindex $previous 2]}]
    lappend channels [format %.2f $channel]
    if {$channel <= 0} { set order_ok 0 }
  }
  set previous $box
}
verdict [expr {[lsort -unique $orients] eq "R0" && [llength [lsort -unique $masters]] == 1}] "partition orientation" "$orients"
verdict [expr {[llength [lsort -unique $row_y]] == 1 && abs([lindex $row_y 0] - [lindex $core 1]) < 1.0}] "partition row" "south edges at $row_y, core bottom [lindex $core 1]"
verdict [expr {$order_ok && [tcl::mathfunc::max {*}$channels] <= 30.0}] "partition channels" "q0 to q3 west to east, channels $channels um (limit 30)"

# SRAM arrangement
# bank: 0 and 1 west column, 2 and 3 east column, 4 and 5 top row; 6 and 7 side by side under the notch
proc sram_box {index} {
  global srams
  return [box_um [[dict get $srams $index] getBBox]]
}
set x {}
set y {}
foreach index {0 1 2 3 4 5 6 7} {
  lassign [sram_box $index] left bottom right top
  dict set x $index $left
  dict set y $index $bottom
  dict set xr $index $right
  dict set yt $index $top
}
set bank_ok [expr {
  [dict get $x 0] == [dict get $x 1] && [dict get $x 0] == [dict get $x 4] &&
  [dict get $x 2] == [dict get $x 3] && [dict get $x 2] == [dict get $x 5] &&
  [dict get $xr 0] < [dict get $x 2] &&
  [dict get $y 0] == [dict get $y 2] && [dict get $y 1] == [dict get $y 3] && [dict get $y 4] == [dict get $y 5] &&
  [dict get $yt 0] < [dict get $y 1] && [dict get $yt 1] < [dict get $y 4] &&
  [dict get $xr 2] < $notch_x}]
verdict $bank_ok "SRAM bank" "two columns by three rows west of the notch"
set pair_ok [expr {
  [dict get $y 6] == [dict get $y 7] && [dict get $xr 6] < [dict get $x 7] &&
  [dict get $x 6] < $notch_x && [dict get $xr 6] > $notch_x &&
  [dict get $yt 6] < $notch_y && [dict get $y 6] > [dict get $y 0] - 100.0 && [dict get $x 6] > [dict get $xr 2]}]
verdict $pair_ok "SRAMs 6 and 7" "side by side under the notch, SRAM 6 from x [dict get $x 6] past the corner at $notch_x"

set grid_misses {}
set orient_misses {}
foreach index {0 1 2 3 4 5 6 7} {
  set offset [expr {fmod([dict get $yt $index] - 0.8, 6.9)}]
  if {$offset > 0.05 && $offset < 6.85} { lappend grid_misses "$index:[format %.2f $offset]" }
  set inst [dict get $srams $index]
  if {[$inst getOrient] ne "R0"} { lappend orient_misses "$index:[$inst getOrient]" }
}
verdict [expr {[llength $grid_misses] == 0}] "SRAM top edges" "0.8 um above a 6.9 um grid line, misses: $grid_misses"
verdict [expr {[llength $orient_misses] == 0}] "SRAM orientation" "R0 as planned, misses: $orient_misses"

# keep-outs and overlap
set halo 15.0
set halo_misses {}
foreach index {0 1 2 3 4 5 6 7} {
  set inst [dict get $srams $index]
  set box [$inst getHalo]
  if {$box eq "NULL" || [um [$box xMin]] < $halo || [um [$box yMin]] < $halo || [um [$box xMax]] < $halo || [um [$box yMax]] < $halo} {
    lappend halo_misses $index
  }
}
verdict [expr {[llength $halo_misses] == 0}] "SRAM halos" "halo of $halo um on every side, misses: $halo_misses"

set keepout_misses {}
set sram_zones {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend sram_zones [grow [sram_box $index] $halo]
}
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst]} continue
  set box [box_um [$inst getBBox]]
  foreach zone $sram_zones {
    if {[overlaps $box $zone]} { lappend keepout_misses [$inst getName]; break }
  }
}
verdict [expr {[llength $keepout_misses] == 0}] "SRAM keep-outs" "[llength $keepout_misses] cells within $halo um of an SRAM [lrange $keepout_misses 0 4]"

set overlap_misses {}
set count [llength $macros]
for {set first 0} {$first < $count} {incr first} {
  set a [lindex $macros $first]
  set zone_a [box_um [$a getBBox]]
  if {[[$a getMaster] getName] ne "quadrant_matcher"} { set zone_a [grow $zone_a $halo] }
  for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
    set b [lindex $macros $second]
    if {[overlaps $zone_a [box_um [$b getBBox]]]} { lappend overlap_misses "[$a getName]/[$b getName]" }
  }
  lassign [box_um [$a getBBox]] left bottom right top
  if {$left < [lindex $core 0] || $bottom < [lindex $core 1] || $right > [lindex $core 2] || $top > [lindex $core 3]} {
    lappend overlap_misses "[$a getName] outside the core"
  }
}
verdict [expr {[llength $overlap_misses] == 0}] "macro overlap" "none may overlap another or its halo: $overlap_misses"

# utilization as the plan counts it: (top cells + partition footprints) / (core - SRAM footprints with halos)
set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
set cell_area 0.0
set partition_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  lassign [box_um [$inst getBBox]] left bottom right top
  set area [expr {($right - $left) * ($top - $bottom)}]
  set master [[$inst getMaster] getName]
  if {$master eq "quadrant_matcher"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set sram_area [expr {$sram_area + ($right - $left + 2 * $halo) * ($top - $bottom + 2 * $halo)}]
  } elseif {![is_filler $inst]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set top_utilization [expr {100.0 * ($cell_area + $partition_area) / ($core_area - $sram_area)}]
# repair and tie cells raise the placed figure over the sized one, so 3 points are allowed above the plan's 45%, and an outline more than 5 points under it is oversized
verdict [expr {$top_utilization >= 40.0 && $top_utilization <= 48.0}] "top utilization" [format "%.1f%% (cells %.0f + partitions %.0f over core %.0f - SRAMs with halos %.0f um2), planned 45%%" \
  $top_utilization $cell_area $partition_area $core_area $sram_area]

# pins
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] {*}[box_um $box]]
}

set side_misses {}
set q1_right [lindex [box_um [[dict get $partitions 1] getBBox]] 2]
set q2_left [lindex [box_um [[dict get $partitions 2] getBBox]] 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [pin_box $block $name]
  if {$pin eq ""} { lappend side_misses "$name unplaced"; continue }
  lassign $pin layer left bottom right top
  set west [expr {$left <= $die_left + 0.01}]
  set south [expr {$bottom <= $die_bottom + 0.01}]
  set notch_west [expr {abs($right - $notch_x) < 0.01 && $bottom >= $notch_y}]
  set notch_south [expr {abs($top - $notch_y) < 0.01 && $left >= $notch_x}]
  if {[string match frame_* $name]} {
    set ok [expr {$notch_west || $notch_south}]
  } elseif {[string match trig_* $name]} {
    set ok [expr {$south && $left >= $q1_right && $right <= $q2_left}]
  } elseif {[string match ahb_* $name]} {
    set ok $west
  } elseif {$name eq "core_clk"} {
    set ok [expr {($notch_west || $notch_south) && hypot(($left + $right) / 2.0 - $notch_x, ($bottom + $top) / 2.0 - $notch_y) < 20.0}]
  } else {
    set ok [expr {$west || $south}]
  }
  if {!$ok} { lappend side_misses "$name ([format %.1f $left] [format %.1f $bottom])" }
}
verdict [expr {[llength $side_misses] == 0}] "top pin sides" "frame on the notch edges, trig south between q1 and q2, ahb west, core_clk at the inner corner: [llength $side_misses] misses [lrange $side_misses 0 5]"

# grid layers
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # via stacks leave short landing pads on met2 and met3, so only rails and straps count
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 10 * $dbu} { dict set grid_layers [[$wire getTechLayer] getName] 1 }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
verdict [expr {$grid_layers eq {met1 met4 met5}}] "top grid layers" "$grid_layers (rails on met1, straps on met4 and met5)"

# routing layers in the flow's settings
proc setting_holds {file pattern} {
  if {![file exists $file]} { return 0 }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return [regexp -line $pattern $text]
}
verdict [setting_holds flow/top/libraries.tcl {^\s*set_routing_layers -signal met1-met5}] "top routing layers" "flow/top/libraries.tcl routes signals on met1 to met5 for every stage"
verdict [setting_holds flow/partition/settings.tcl {^set_routing_layers -signal met1-met4}] "partition routing layers" "flow/partition/settings.tcl routes signals on met1 to met4"

chain_lengths $block 600 "top"

# partition
set partition_file [expr {[info exists ::env(PARTITION_DATABASE)] ? $::env(PARTITION_DATABASE) : ""}]
if {$partition_file eq "" || ![file exists $partition_file]} {
  verdict 0 "partition database" "not found: '$partition_file'"
} else {
  set partition_db [odb::dbDatabase_create]
  odb::read_db $partition_db $partition_file
  set partition_block [[$partition_db getChip] getBlock]
  lassign [box_um [$partition_block getDieArea]] p_left p_bottom p_right p_top

  set pin_misses {}
  set supply_misses {}
  foreach bterm [$partition_block getBTerms] {
    set pin [pin_box $partition_block [$bterm getName]]
    if {$pin eq ""} { lappend pin_misses "[$bterm getName] unplaced"; continue }
    lassign $pin layer left bottom right top
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne "met4"} { lappend supply_misses "[$bterm getName] on $layer" }
    } elseif {$layer ne "met2" || abs($top - $p_top) > 0.01} {
      lappend pin_misses "[$bterm getName] $layer"
    }
  }
  verdict [expr {[llength $pin_misses] == 0}] "partition pins" "signal pins on met2 along the north edge: [llength $pin_misses] misses [lrange $pin_misses 0 4]"
  verdict [expr {[llength $supply_misses] == 0}] "partition supply pins" "on met4: $supply_misses"

  set p_cells 0.0
  foreach inst [$partition_block getInsts] {
    if {[is_filler $inst]} continue
    lassign [box_um [$inst getBBox]] left bottom right top
    set p_cells [expr {$p_cells + ($right - $left) * ($top - $bottom)}]
  }
  lassign [box_um [$partition_block getCoreArea]] c_left c_bottom c_right c_top
  set p_utilization [expr {100.0 * $p_cells / (($c_right - $c_left) * ($c_top - $c_bottom))}]
  # as at the top, 3 points over the plan's 50% are allowed for repair and tie cells
  verdict [expr {$p_utilization <= 53.0}] "partition utilization" [format "%.1f%% of the core, planned 50%%" $p_utilization]

  set top_lef_width [expr {[[[dict get $partitions 0] getMaster] getWidth] / double($dbu)}]
  verdict [expr {abs(($p_right - $p_left) - $top_lef_width) < 0.01}] "partition footprint" [format "database %.2f um wide, abstract at the top %.2f um" [expr {$p_right - $p_left}] $top_lef_width]

  chain_lengths $partition_block 600 "partition"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
