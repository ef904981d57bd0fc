set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
read_stage $::env(TOP_BUILD)/5_place.odb
set_wire_rc -clock -layer met4

read_flow_constraints
source $::env(FLOW_DIR)/local_tree.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
source $::env(FLOW_DIR)/mirroring.tcl
source $::env(FLOW_DIR)/routing_resources.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# macro outlines with their halos, which no clock buffer may sit in
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - 15000}] [expr {[$box yMin] - 15000}] \
      [expr {[$box xMax] + 15000}] [expr {[$box yMax] + 15000}]]
  }
}

# a point moved to the nearest edge of any keep-out that holds it
proc outside_macros {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# sinks of the core clock
set clock_port_net [[$block findBTerm core_clk] getNet]
set partitions {}
set sram_pins {}
set gates {}
set flops {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "quadrant_matcher"} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_pins $iterm
  } elseif {[is_clock_gate $inst]} {
    lappend gates $inst
  } else {
    lappend flops $iterm
  }
  $iterm disconnect
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
puts "core clock sinks: [llength $partitions] partitions, [llength $sram_pins] SRAM pins, [llength $gates] clock gates, [llength $flops] registers"

# clock gate clones
# a gated bank whose registers spread wider than a region is split, and each part gets a copy of the gate beside it
# with the same enables: the boundary merge's result bank runs 1,350 um above all four partitions, and the spine's
# map stage of q2 1,200 um from SRAMs 4 and 5 down to the spine
set clones 0
set units {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[pin_point $iterm] $iterm]
    }
  }
  set parts [split_points $sinks 100000 [dbu 300]]
  set copy 0
  foreach part $parts {
    lassign [point_centroid $part] x y
    lassign [outside_macros $x $y] x y
    if {$copy == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
      foreach pin {GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set gated [odb::dbNet_create $block "[$net getName]_copy$copy"]
      $gated setSigType CLOCK
      [$inst findITerm GCLK] connect $gated
      foreach point $part {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $gated
      }
      incr clones
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend units [list $x $y [$inst findITerm CLK] [llength $part]]
    incr copy
  }
}
puts "clock gate copies: $clones"
foreach iterm [concat $flops $sram_pins] {
  lappend units [list {*}[pin_point $iterm] $iterm 1]
}

# clock regions
# each SRAM port is a region with the registers of its wrapper on that port within 300 um of its pin, since the two
# clock pins are 420 um apart; the rest is halved along its longer side until no region spans more than 400 um
proc sram_port {iterm} {
  set name [[$iterm getInst] getName]
  if {[regexp {^u_map_sram(\d)/u_sram$} $name -> index]} {
    regexp {(\d)$} [[$iterm getMTerm] getName] -> port
    return sram${index}_port$port
  }
  if {[regexp {^u_map_sram(\d)/(.*)$} $name -> index rest]} {
    set port [expr {[regexp {^(select1_n|address1|read1_in_macro|u_capture1_gate|port1_data|dout1)} $rest] ? 1 : 0}]
    return sram${index}_port$port
  }
  return ""
}
set sram_points {}
foreach iterm $sram_pins {
  dict set sram_points [sram_port $iterm] [pin_point $iterm]
}
set regions {}
set others {}
foreach unit $units {
  set key [sram_port [lindex $unit 2]]
  if {$key ne ""} {
    lassign [dict get $sram_points $key] pin_x pin_y
    if {max(abs([lindex $unit 0] - $pin_x), abs([lindex $unit 1] - $pin_y)) > [dbu 300]} {
      set key ""
    }
  }
  if {$key ne ""} {
    dict lappend regions $key $unit
  } else {
    lappend others $unit
  }
}
set count 0
foreach part [split_points $others 100000 [dbu 400] middle] {
  dict set regions region$count $part
  incr count
}

# taps
# one clkbuf_16 a region at the middle of its sinks, each region's tree built behind it alone
set taps {}
dict for {name members} $regions {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0
  foreach unit $members {
    lassign $unit x y iterm sinks
    set sum_x [expr {$sum_x + $x * $sinks}]
    set sum_y [expr {$sum_y + $y * $sinks}]
    incr weight $sinks
  }
  lassign [outside_macros [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]] x y
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] clock_tap_$name]
  set tap_net [odb::dbNet_create $block clock_tap_${name}_out]
  $tap_net setSigType CLOCK
  [$inst findITerm X] connect $tap_net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  foreach unit $members {
    [lindex $unit 2] connect $tap_net
  }
  lassign [local_tree $tap_net tap_$name 30 [dbu 100] 6 [dbu 300]] gate_count free_count leaves
  dict set taps $name [list $inst $weight]
  puts [format "tap %s at %.0f %.0f um: %d sinks, %d gates, %d free, %d leaves" $name [um $x] [um $y] $weight $gate_count \
    $free_count $leaves]
}

# trunk
# from the root at the notch's inner corner west along the strip, down the corridor between the west bank and SRAM 6
# to the spine, and along the spine both ways; the strip's two edges of the notch have chains of their own, whose
# first repeaters stand 150 um from the root so that its net stays short. a repeater drives 450 um of trunk: at 250 um
# the extra stages put q0's flops 0.4 ns later. every tap
# branches from the trunk repeater that gives it the shortest path, through a driver of its own beside that repeater.
set trunk_step [dbu 450]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
proc macro_box {name} {
  global block
  return [[$block findInst $name] getBBox]
}
set core [$block getCoreArea]
set root_x [$pin_box xMin]
set root_y [expr {[$pin_box yMin] - [dbu 15]}]
set corridor_x [expr {([[macro_box u_map_sram3/u_sram] xMax] + [[macro_box u_map_sram6/u_sram] xMin]) / 2}]
set spine_y [expr {([[macro_box u_quadrant0] yMax] + [[macro_box u_map_sram0/u_sram] yMin]) / 2}]
set strip_y [expr {([[macro_box u_map_sram6/u_sram] yMax] + [$pin_box yMin]) / 2 + [dbu 10]}]
set strip_x [expr {$root_x - [dbu 15]}]

set trunk_nodes {}
set trunk_nets {}
proc trunk_node {name x y input length} {
  global trunk_nodes trunk_nets
  lassign [outside_macros $x $y] x y
  set net [clock_buffer sky130_fd_sc_hd__clkbuf_16 $name $x $y $input]
  lappend trunk_nets $net
  lappend trunk_nodes [list $x $y $net $length $name]
  return $net
}
# repeaters along a path of corners, a step apart at most, the last on the last corner
proc trunk_chain {prefix input length points} {
  global trunk_step
  set net $input
  set count 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($span / double($trunk_step))))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set length [expr {$length + $span / double($stages)}]
      set net [trunk_node ${prefix}_$count [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}] \
        [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}] $net $length]
      incr count
    }
  }
  return $net
}
set root_net [trunk_node clock_root $root_x $root_y $clock_port_net 0.0]
set junction_net [trunk_chain clock_corridor $root_net 0.0 [list [list $root_x $root_y] [list $corridor_x $strip_y] [list $corridor_x $spine_y]]]
set junction_length [lindex $trunk_nodes end 3]
trunk_chain clock_spine_west $junction_net $junction_length [list [list $corridor_x $spine_y] [list [expr {[$core xMin] + [dbu 40]}] $spine_y]]
trunk_chain clock_spine_east $junction_net $junction_length [list [list $corridor_x $spine_y] [list [expr {[$core xMax] - [dbu 40]}] $spine_y]]
trunk_chain clock_strip_east $root_net 0.0 [list [list $root_x $root_y] [list [expr {$root_x + [dbu 150]}] $strip_y] \
  [list [expr {[$core xMax] - [dbu 40]}] $strip_y]]
trunk_chain clock_strip_north $root_net 0.0 [list [list $root_x $root_y] [list $strip_x [expr {$root_y + [dbu 150]}]] \
  [list $strip_x [expr {[$core yMax] - [dbu 40]}]]]
puts "trunk repeaters: [llength $trunk_nodes]"

# branches
# an L from the repeater to the tap, with its corner on the side that keeps clear of the macros
proc inside_macros {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
proc branch {name node_index x y} {
  global trunk_nodes trunk_step trunk_nets
  lassign [lindex $trunk_nodes $node_index] node_x node_y node_net
  set input [clock_buffer sky130_fd_sc_hd__clkbuf_16 ${name}_branch [expr {$node_x + 2000}] $node_y $node_net]
  lappend trunk_nets $input
  set corners [list [list $x $node_y] [list $node_x $y]]
  set corner [lindex $corners [expr {[inside_macros {*}[lindex $corners 0]] && ![inside_macros {*}[lindex $corners 1]] ? 1 : 0}]]
  set net $input
  set count 0
  foreach {from to} [list [list $node_x $node_y] $corner $corner [list $x $y]] {
    lassign $from x0 y0
    lassign $to x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(ceil($span / double($trunk_step))) - 1}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      lassign [outside_macros [expr {$x0 + ($x1 - $x0) * $stage / double($stages + 1)}] \
        [expr {$y0 + ($y1 - $y0) * $stage / double($stages + 1)}]] px py
      set net [clock_buffer sky130_fd_sc_hd__clkbuf_16 ${name}_repeater$count $px $py $net]
      lappend trunk_nets $net
      incr count
    }
  }
  return $net
}
proc nearest_node {x y} {
  global trunk_nodes
  set best 1
  set best_length ""
  set index 0
  foreach node $trunk_nodes {
    if {$index == 0} {
      incr index
      continue
    }
    lassign $node node_x node_y net length
    set total [expr {$length + 1.5 * (abs($x - $node_x) + abs($y - $node_y))}]
    if {$best_length eq "" || $total < $best_length} {
      set best $index
      set best_length $total
    }
    incr index
  }
  return $best
}

# region taps hang on their branch; each partition's branch ends in a driver above its clock pin
dict for {name entry} $taps {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  [$inst findITerm A] connect [branch clock_$name [nearest_node $x $y] $x $y]
}
foreach partition $partitions {
  set box [[$partition findITerm core_clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + [dbu 10]}]
  set name [$partition getName]
  set driver [clock_buffer sky130_fd_sc_hd__clkbuf_16 clock_${name}_driver $x $y [branch clock_$name [nearest_node $x $y] $x $y]]
  [$partition findITerm core_clk] connect $driver
  dict set taps $name [list [$block findInst clock_${name}_driver] 0]
}
# the fabric clock's registers sit together at the bridge, and the builder gives them one tree, with the nets behind
# its clock gates named too, since a net left off the list gets no tree
set fabric_nets [list [[[$block findBTerm hclk] getNet] getName]]
foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
  if {[is_clock_gate [$iterm getInst]]} {
    lappend fabric_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $fabric_nets " "] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -sink_clustering_enable
set_propagated_clock [all_clocks]
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

set partition_delay [view_insertion_delay [lindex $::env(SLOW_LIB_FILES) end]]
puts [format "partition insertion delay from its view: %.3f ns" $partition_delay]

# legal placement of the tree's cells before it is measured
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# balance inside each region
# every group behind a tap, a clock gate or the free buffer, is padded at its input until its mean arrival meets the
# latest group's of that tap
set pad_count 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set padded 0
  set spreads {}
  dict for {name entry} $taps {
    set driver [lindex $entry 0]
    if {[lindex $entry 1] == 0} continue
    set groups {}
    set means {}
    foreach iterm [[[$driver findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
      set values [lsearch -all -inline -not -exact [lmap sink [clock_sinks_under [$output getNet]] {get_property [sta_pin $sink] arrival_max_rise}] {}]
      lappend groups $iterm
      lappend means [mean $values]
    }
    set target [tcl::mathfunc::max {*}$means]
    lappend spreads [expr {$target - [tcl::mathfunc::min {*}$means]}]
    foreach iterm $groups value $means {
      set count [expr {int(floor(($target - $value) / 0.22 + 0.3))}]
      for {set pad 0} {$pad < $count} {incr pad} {
        pad_before $iterm clock_group_pad$pad_count sky130_fd_sc_hd__clkbuf_4
        incr pad_count
        incr padded
      }
    }
  }
  puts [format "group balance round %d: widest spread of group means in a region %.3f ns, %d pads" $round \
    [tcl::mathfunc::max {*}$spreads] $padded]
  if {$padded == 0} break
  detailed_placement
}

# trunk balance
# every tap's trunk path is matched to the latest by clkbuf_16 stages in front of the tap, on the placement estimate
# with the clock wires at met4; the global route stage measures it again on the routed tree
set match_count 0
set unmatched [tap_totals -placement]
set placed [match_taps [tcl::mathfunc::max {*}[dict values $unmatched]]]
# report per tap
set report_dir $::env(TOP_BUILD)/reports
file mkdir $report_dir
set report [open $report_dir/6_1_cts_taps.txt w]
puts $report [format "%-28s %6s %10s %8s %10s %10s %10s" tap sinks "span um" "tap ns" "local ns" "unmatched" "arrival ns"]
dict for {name entry} $taps {
  set driver [lindex $entry 0]
  set sinks [tap_sinks $name]
  set xs [lmap iterm $sinks {lindex [pin_point $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [pin_point $iterm] 1}]
  set span [um [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
  set tap_time [get_property [sta_pin [$driver findITerm A]] arrival_max_rise]
  puts $report [format "%-28s %6d %10.0f %8.3f %10.3f %10.3f %10.3f" $name [llength $sinks] $span $tap_time \
    [expr {[dict get $placed $name] - $tap_time}] [dict get $unmatched $name] [dict get $placed $name]]
}
close $report
set report [open $report_dir/6_1_cts_taps.txt]
puts [read $report]
close $report

estimate_parasitics -placement
insertion_report "built tree, placement"

# timing repair with the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.1

detailed_placement
fixed_order_mirroring
check_placement -verbose
write_db $::env(TOP_BUILD)/6_1_cts.odb

# reports
estimate_parasitics -placement
report_stage 6_1_cts
insertion_report "after repair, placement"
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers %d, %.0f um2, %.2f%% of the top's standard-cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
report_design_area
