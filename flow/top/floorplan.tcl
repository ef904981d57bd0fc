source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(TOP_NETLIST)
link_design tracklet_trigger

# outline
# the die is the L itself, so rows, taps and the pin placer all see the notch as outside
# sized for 45% utilization by the plan's formula from the first placed areas: 228,000 um2 of own cells and four 443 um partitions
set die_width 2250.0
set die_height 2160.0
set notch_x [expr {$die_width * 0.6}]
set notch_y [expr {$die_height * 0.6}]
set margin 10.0
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] $margin [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
source $platform_dir/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_notch_y [expr {$notch_y - $margin}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# the receiver owns the notch, and the router and the grid see only the bounding box
set tech [ord::get_db_tech]
foreach layer_name {li1 met1 met2 met3 met4 met5} {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}
odb::dbBlockage_create $block [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]

# macros by master
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "quadrant_matcher"} {
    regexp {u_quadrant(\d+)} [$inst getName] -> index
    lappend partitions [list $index $inst]
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    regexp {u_map_sram(\d+)} [$inst getName] -> index
    lappend srams [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set srams [lsort -integer -index 0 $srams]
if {[llength $partitions] != 4 || [llength $srams] != 8} {
  error "expected 4 partitions and 8 SRAMs, found [llength $partitions] and [llength $srams]"
}

# partitions along the south edge
# the channel is the largest width at most 30 um that keeps every partition on the 0.46 um met2 track grid, so all four see their pins on tracks
set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set partition_step [expr {floor(($partition_width + 30.0) / 0.46) * 0.46}]
set partition_channel [expr {$partition_step - $partition_width}]
set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
set partition_left [snap [expr {($core_left + $core_right - $row_width) / 2.0}] 0.46]
set partition_x {}
foreach entry $partitions {
  lassign $entry index inst
  set x [expr {$partition_left + $index * $partition_step}]
  lappend partition_x $x
  place_inst -name [$inst getName] -origin [list $x $core_bottom] -orientation R0 -status FIRM
}
set partition_top [expr {$core_bottom + $partition_height}]

# map SRAMs
# top edges sit 0.8 um above a multiple of 6.9 um, where the met4 pins of a column route, and the row pitch keeps that grid
set sram_width 479.78
set sram_height 397.5
set halo 15.0
set sram_gap 60.0
set grid_pitch 6.9
set grid_offset 0.8
set bank_west [snap [expr {$core_left + 50.0}] 0.46]
set bank_columns [list $bank_west [snap [expr {$bank_west + $sram_width + $sram_gap}] 0.46]]
set row_pitch [expr {ceil(($sram_height + $sram_gap) / $grid_pitch) * $grid_pitch}]
set top_row_top [expr {floor(($core_top - 40.0 - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]
set bank_rows {}
foreach row {0 1 2} {
  lappend bank_rows [expr {$top_row_top - (2 - $row) * $row_pitch - $sram_height}]
}

# SRAMs 6 and 7 hang under the notch, leaving a 60 um strip below its south edge and reaching west past its corner
set notch_top [expr {floor(($core_notch_y - 60.0 - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]
set notch_row [expr {$notch_top - $sram_height}]
# the pair keeps 20 um to the east edge so that the corridor to the west bank stays wide for the frame descent
set east_sram [snap [expr {$core_right - 20.0 - $sram_width}] 0.46]
set west_sram [snap [expr {$east_sram - $sram_gap - $sram_width}] 0.46]

set sram_origin [dict create \
  0 [list [lindex $bank_columns 0] [lindex $bank_rows 0]] \
  1 [list [lindex $bank_columns 0] [lindex $bank_rows 1]] \
  2 [list [lindex $bank_columns 1] [lindex $bank_rows 0]] \
  3 [list [lindex $bank_columns 1] [lindex $bank_rows 1]] \
  4 [list [lindex $bank_columns 0] [lindex $bank_rows 2]] \
  5 [list [lindex $bank_columns 1] [lindex $bank_rows 2]] \
  6 [list $west_sram $notch_row] \
  7 [list $east_sram $notch_row]]

# every SRAM keeps R0, so all sixteen port paths meet the same pin faces
foreach entry $srams {
  lassign $entry index inst
  place_inst -name [$inst getName] -origin [dict get $sram_origin $index] -orientation R0 -status FIRM
}

# keep-outs
set halo_dbu [expr {round($halo * $dbu)}]
foreach entry $srams {
  odb::dbBox_create [lindex $entry 1] $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# the placer would fill the channels between SRAMs and choke their mouths, so they carry soft blockages
# the upright channels, the corridor beside SRAM 6 among them, carry every net between the spine and the rows above,
# so their blockages reach 40 um past the SRAM edges to keep the mouths free as well
set reach [expr {round(130.0 * $dbu)}]
set mouth [expr {round(40.0 * $dbu)}]
foreach first $srams {
  foreach second $srams {
    set a [[lindex $first 1] getBBox]
    set b [[lindex $second 1] getBBox]
    if {[$a xMax] <= [$b xMin] && [$b xMin] - [$a xMax] < $reach && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      set blockage [odb::dbBlockage_create $block [$a xMax] [expr {max([$a yMin], [$b yMin]) - $mouth}] [$b xMin] [expr {min([$a yMax], [$b yMax]) + $mouth}]]
      $blockage setSoft
    }
    if {[$a yMax] <= [$b yMin] && [$b yMin] - [$a yMax] < $reach && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      set blockage [odb::dbBlockage_create $block [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
      $blockage setSoft
    }
  }
}


# the corridor between the west edge and the west bank is a channel as well: repair buffers placed there overflowed
# its global routes at the corner of SRAM 0, where the bus pins end
set corridor [odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [expr {round(([lindex $bank_rows 0] - 40.0) * $dbu)}] \
  [expr {round($bank_west * $dbu)}] [expr {round($core_top * $dbu)}]]
$corridor setSoft

# rows and taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# above each partition's pin edge every other row is blocked for 60 um, between its tap cells
# the placer piled the registers of the 453 edge pins into the first rows at full density, and detailed routing then
# stalled at about 100 met1 and met2 shorts there, where each pin's wire climbs through the cells to its register
set band_bottom [expr {round(($partition_top + $halo) * $dbu)}]
set band_top [expr {round(($partition_top + $halo + 60.0) * $dbu)}]
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
    lappend band_rows [list [$box yMin] $row]
  }
}
set band_rows [lsort -integer -index 0 $band_rows]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
set band_strips 0
for {set index 1} {$index < [llength $band_rows]} {incr index 2} {
  lassign [lindex $band_rows $index] y0 row
  set y1 [[$row getBBox] yMax]
  set row_taps [expr {[dict exists $taps $y0] ? [lsort -integer -index 0 [dict get $taps $y0]] : {}}]
  foreach x $partition_x {
    set left [expr {round($x * $dbu)}]
    set right [expr {round(($x + $partition_width) * $dbu)}]
    foreach tap [concat $row_taps [list [list $right $right]]] {
      lassign $tap tap_left tap_right
      if {$tap_right <= $left} continue
      set end [expr {min($tap_left, $right)}]
      if {$end > $left} {
        odb::dbBlockage_create $block $left $y0 $end $y1
        incr band_strips
      }
      set left [expr {max($left, $tap_right)}]
      if {$left >= $right} break
    }
  }
}
puts "rows blocked above the partitions' pin edges: [expr {[llength $band_rows] / 2}] rows, $band_strips blockages"

# pins
# a pin sits on the die edge on the nearest track of its layer, 0.3 um wide and 1 um deep
proc edge_pin {name side position} {
  upvar #0 die_width die_width notch_x notch_x notch_y notch_y
  switch $side {
    south  { set layer met2; set x [expr {0.23 + round(($position - 0.23) / 0.46) * 0.46}]; set location [list $x 0.5] }
    west   { set layer met3; set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]; set location [list 0.5 $y] }
    notch_south { set layer met2; set x [expr {0.23 + round(($position - 0.23) / 0.46) * 0.46}]; set location [list $x [expr {$notch_y - 0.5}]] }
    notch_west  { set layer met3; set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]; set location [list [expr {$notch_x - 0.5}] $y] }
  }
  set size [expr {$layer eq "met2" ? {0.14 1.0} : {1.0 0.3}}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

proc spread_pins {names side first last} {
  set count [llength $names]
  set step [expr {($last - $first) / max($count - 1, 1)}]
  set position $first
  foreach name $names {
    edge_pin $name $side $position
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# the core clock enters from the receiver at the inner corner of the notch
edge_pin core_clk notch_south [expr {$notch_x + 3.0}]

# frame bus on both notch edges, half each, so the strip registers it along the receiver
spread_pins [concat frame_valid [lrange [bus frame_data 192] 0 95]] notch_west [expr {$notch_y + 10.0}] [expr {$die_height - 20.0}]
spread_pins [concat frame_start [lrange [bus frame_data 192] 96 191]] notch_south [expr {$notch_x + 12.0}] [expr {$die_width - 20.0}]

# trigger outputs leave through the channel between q1 and q2
set channel_middle [expr {[lindex $partition_x 2] - $partition_channel / 2.0}]
spread_pins [concat trig_valid [bus trig_fire 8]] south [expr {$channel_middle - 11.0}] [expr {$channel_middle + 11.0}]

# ahb-lite and the fabric clock on the west edge beside the bridge at the west end of the spine
set spine_bottom [expr {$partition_top + 15.0}]
set ahb_names [concat hclk hresetn ahb_hsel ahb_hready ahb_htrans[0] ahb_htrans[1] ahb_hwrite [bus ahb_hsize 3] [bus ahb_hburst 3] [bus ahb_hprot 4] ahb_hmastlock \
  [bus ahb_haddr 16] [bus ahb_hwdata 32] ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
spread_pins $ahb_names west [expr {$spine_bottom + 20.0}] [expr {[lindex $bank_rows 0] - 20.0}]

# core reset and the test controls below it, and the top's own chains along the west side of q0
spread_pins [list core_rst_n test_mode scan_en] west [expr {$spine_bottom - 10.0}] [expr {$spine_bottom - 2.0}]
set top_chains {}
for {set chain 16} {$chain <= 24} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $top_chains west [expr {$core_bottom + 300.0}] [expr {$partition_top - 20.0}]

# each partition's chains enter on the south edge in a gap beside it, the q1 to q2 channel being the trigger outputs' own
set chain_gaps [list \
  [list $core_left [lindex $partition_x 0]] \
  [list [expr {[lindex $partition_x 1] - $partition_channel}] [lindex $partition_x 1]] \
  [list [expr {[lindex $partition_x 2] + $partition_width}] [lindex $partition_x 3]] \
  [list [expr {[lindex $partition_x 3] + $partition_width}] $core_right]]
foreach entry $partitions {
  set index [lindex $entry 0]
  set chain_pins {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend chain_pins "scan_in\[[expr {4 * $index + $bit}]\]" "scan_out\[[expr {4 * $index + $bit}]\]"
  }
  lassign [lindex $chain_gaps $index] gap_left gap_right
  spread_pins $chain_pins south [expr {$gap_left + 4.0}] [expr {$gap_right - 4.0}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

puts [format "partition channel %.2f um, SRAM row pitch %.2f um, strip under the notch %.2f um" \
  $partition_channel $row_pitch [expr {$core_notch_y - $notch_top}]]
write_db $build_dir/2_floorplan.odb
