set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(TOP_BUILD)/5_place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met5 -clock met3-met5
set_wire_rc -clock -layer met4

read_flow_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set pad_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc inst_box {name} {
  global block
  set box [[$block findInst $name] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# a clock buffer at a point, driven from a net, driving a new net
proc clock_buffer {master name x y input} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# buffers every step along a path of points, the last one on its final point
proc clock_path {prefix input points step} {
  global trunk_master
  set net $input
  set count 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil($length / $step)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
      set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
      set net [clock_buffer $trunk_master "${prefix}_$count" $x $y $net]
      incr count
    }
  }
  return $net
}

# one more buffer in front of a clock pin, beside its cell
proc pad_before {inst_name tag {pin A}} {
  global block pad_master dbu
  set inst [$block findInst $inst_name]
  set input [$inst findITerm $pin]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  $input disconnect
  set output [clock_buffer $pad_master "${inst_name}_pad$tag" [expr {$x / double($dbu) - 4.0}] [expr {$y / double($dbu)}] $net]
  $input connect $output
}

# balancing reads the placement estimate with two offsets from one global route
# on the first routed top the clock wires' detours put the top's leaves 0.45 ns and the partitions' clock pins 0.26 ns
# later than the placement estimate, so a balance on placement left the partitions' flops early. The built tree is
# routed once, and the mean difference between the two estimates, over the top's leaves and over the partitions' clock
# pins, is added to every arrival of each kind. Offsets per sink were tried and dropped: on a global route of the
# unlegalized tree some gated nets read 1.3 ns late, and padding the rest to them put every leaf past 6 ns.
source $::env(FLOW_DIR)/routing_resources.tcl
set leaf_offset ""
set partition_offset ""
proc clock_estimate {} {
  estimate_parasitics -placement
}
proc mean_difference {pins routed} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get $routed [get_full_name $pin]] - [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc measure_offsets {leaf_pins partition_pins} {
  global leaf_offset partition_offset
  clear_clock_rules
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  set routed {}
  foreach pin [concat $leaf_pins $partition_pins] {
    dict set routed [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  estimate_parasitics -placement
  set leaf_offset [mean_difference $leaf_pins $routed]
  set partition_offset [mean_difference $partition_pins $routed]
}
proc sink_arrival {pin} {
  global leaf_offset partition_offset
  if {$leaf_offset eq ""} {
    error "clock arrivals read before the routed offsets were measured"
  }
  set offset [expr {[string match u_quadrant*/core_clk [get_full_name $pin]] ? $partition_offset : $leaf_offset}]
  return [expr {[get_property $pin arrival_max_rise] + $offset}]
}

proc arrival {pin_name} {
  return [sink_arrival [get_pins $pin_name]]
}

# the partition's insertion delay from its slow view
# a view written before the partition's tree has a zero minimum, and its arcs then carry no insertion delay
proc view_insertion_delay {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.\]+)"
    if {[regexp $pattern $text -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] != 2 || [lindex $values 0] == 0.0} {
    return 0.0
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set partition_delay [view_insertion_delay [lindex $::env(SLOW_LIB_FILES) end]]
puts [format "partition insertion delay from its view: %.3f ns" $partition_delay]

# sinks of the core clock
# the partitions and the SRAMs leave the net before the tree is built: the partitions get the scripted trunk, and
# each SRAM clock is hung on its capture registers' tree afterwards, since the builder would clock it early
set clock_port_net [[$block findBTerm core_clk] getNet]
set partitions {}
set sram_pins {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "quadrant_matcher"} {
    lappend partitions [$inst getName]
    $iterm disconnect
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
set partitions [lsort $partitions]

# leaf trees of both clocks
# repeaters 600 um apart put the builder's latest flop 0.28 ns earlier than its default spacing
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -balance_levels -distance_between_buffers 600
set_propagated_clock [all_clocks]

# the builder leaves leaf nets of up to 600 um along rows of flops, whose clock pins then missed the slew limit
source $::env(FLOW_DIR)/clock_slew.tcl
repair_clock_slew builder -placement 0.120

# trunk geometry
# west along the strip under the notch, down the corridor between the west bank and SRAM 6, then along the spine
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [um [$pin_box xMin]]
set root_y [expr {[um [$pin_box yMin]] - 15.0}]
set corridor_x [expr {([lindex [inst_box u_map_sram3/u_sram] 2] + [lindex [inst_box u_map_sram6/u_sram] 0]) / 2.0}]
set partition_top [lindex [inst_box u_quadrant0] 3]
set bank_bottom [lindex [inst_box u_map_sram0/u_sram] 1]
set spine_y [expr {($partition_top + $bank_bottom) / 2.0}]
set strip_y [expr {([lindex [inst_box u_map_sram6/u_sram] 3] + [um [$pin_box yMin]]) / 2.0 + 10.0}]

set root_net [clock_buffer $trunk_master clock_root $root_x $root_y $clock_port_net]
set junction_net [clock_path clock_trunk $root_net [list [list $root_x $root_y] [list $corridor_x $strip_y] [list $corridor_x $spine_y]] 600.0]
set partition_root [clock_path clock_partition_root $junction_net [list [list $corridor_x $spine_y] [list [expr {$corridor_x + 10.0}] $spine_y]] 600.0]

# one branch a partition, ending in a driver right above its clock pin
foreach name $partitions {
  regexp {(\d+)$} $name -> index
  set pin_box [[[$block findInst $name] findITerm core_clk] getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [um [$pin_box yMax]]
  set branch_net [clock_path clock_branch$index $partition_root \
    [list [list $corridor_x $spine_y] [list $pin_x $spine_y] [list $pin_x [expr {$pin_y + 10.0}]]] 600.0]
  [[$block findInst $name] findITerm core_clk] connect $branch_net
}

# pad the short branches to the longest arrival, which is q0's
proc branch_arrivals {} {
  global partitions
  clock_estimate
  set arrivals {}
  foreach name $partitions {
    dict set arrivals $name [arrival $name/core_clk]
  }
  return $arrivals
}

# the latest branch sets the target and is never padded, so the rounds cannot chase each other
set leaf_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![string match u_quadrant* [get_full_name $pin]]} {
    lappend leaf_pins $pin
  }
}
measure_offsets $leaf_pins [get_pins u_quadrant*/core_clk]
puts [format "routed offsets: top leaves %.3f ns, partition clock pins %.3f ns" $leaf_offset $partition_offset]
set arrivals [branch_arrivals]
set latest_branch [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
set pad_delay 0.2
for {set round 0} {$round < 8} {incr round} {
  set target [dict get $arrivals $latest_branch]
  set padded 0
  dict for {name value} $arrivals {
    set missing [expr {$target - $value}]
    if {$missing < $pad_delay / 2.0} continue
    regexp {(\d+)$} $name -> index
    set count [expr {max(1, int(floor($missing / $pad_delay + 0.5)))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_before clock_branch${index}_0 $round.$pad
    }
    incr padded $count
  }
  puts "branch padding round $round: [join [lmap {name value} $arrivals {format "%s %.3f" $name $value}] {, }], $padded pads"
  if {$padded == 0} break
  set arrivals [branch_arrivals]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sink_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# clock groups
# the builder leaves the flops of shallow gated branches well ahead of the deep ones, so every clock gate, and every
# buffer of the root tree that drives flops, is padded until its latest flop meets the latest group
proc is_flop {inst} {
  return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}
# a flop's clock pin on a clock net: repair also uses clock buffers on data nets, which are left alone
proc is_clock_sink {iterm} {
  return [expr {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"}]
}
proc is_clock_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}
proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *clkbuf* $master] || [string match *clkinv* $master]}]
}
proc flop_pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc fanout_flops {net buffers_name} {
  upvar $buffers_name buffers
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_sink $iterm]} {
      lappend pins [flop_pin_name $iterm]
    } elseif {[is_clock_buffer $inst]} {
      dict set buffers [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[fanout_flops [$output getNet] buffers]
        }
      }
    }
  }
  return $pins
}
proc clock_groups {} {
  global block
  set groups {}
  set gated_buffers {}
  foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set pins [fanout_flops [[$inst findITerm GCLK] getNet] gated_buffers]
      if {[llength $pins]} {
        dict set groups [$inst getName] [list CLK $pins]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]] || [dict exists $gated_buffers [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {![is_clock_net $net]} continue
    set pins {}
    set mixed 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_clock_sink $iterm]} {
        lappend pins [flop_pin_name $iterm]
      } elseif {![dummy_load $load]} {
        set mixed 1
      }
    }
    if {[llength $pins] && !$mixed} {
      dict set groups [$inst getName] [list A $pins]
    }
  }
  return $groups
}
# the builder's balancing loads drive nothing
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# flops that share a root-tree net with clock gates get a buffer of their own, so they can be padded apart
# the buffer sits at the middle of its flops, since a flop of such a net lay 1.2 mm from the net's driver
set gated_buffers {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    fanout_flops [[$inst findITerm GCLK] getNet] gated_buffers
  }
}
set split 0
foreach inst [$block getInsts] {
  if {![string match *clkbuf* [[$inst getMaster] getName]] || [dict exists $gated_buffers [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {![is_clock_net $net]} continue
  set flop_pins {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_clock_sink $iterm]} {
      lappend flop_pins $iterm
    } elseif {![dummy_load [$iterm getInst]]} {
      incr others
    }
  }
  if {[llength $flop_pins] == 0 || $others == 0} continue
  set x 0.0
  set y 0.0
  foreach iterm $flop_pins {
    lassign [[$iterm getInst] getLocation] flop_x flop_y
    set x [expr {$x + $flop_x / double($dbu) / [llength $flop_pins]}]
    set y [expr {$y + $flop_y / double($dbu) / [llength $flop_pins]}]
  }
  set own [clock_buffer $pad_master "[$inst getName]_flops" $x $y $net]
  foreach iterm $flop_pins {
    $iterm disconnect
    $iterm connect $own
  }
  incr split
}
puts "root-tree nets with flops split from their clock gates: $split"

set core_flops {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set core_flops [get_full_name $pin] 1
}
for {set round 0} {$round < 3} {incr round} {
  clock_estimate
  set latest {}
  set groups [clock_groups]
  dict for {name entry} $groups {
    lassign $entry pin sinks
    if {![dict exists $core_flops [lindex $sinks 0]]} continue
    dict set latest $name [tcl::mathfunc::max {*}[lmap sink [get_pins $sinks] {sink_arrival $sink}]]
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set earliest [tcl::mathfunc::min {*}[dict values $latest]]
  set padded 0
  dict for {name value} $latest {
    set count [expr {int(floor(($target - $value) / 0.2 + 0.3))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_before $name group$round.$pad [lindex [dict get $groups $name] 0]
    }
    incr padded $count
  }
  foreach {name value} [lrange [lsort -real -stride 2 -index 1 -decreasing $latest] 0 9] {
    puts [format "  group %s latest flop %.3f ns" $name $value]
  }
  puts [format "group padding round %d: %d groups, latest flop of each from %.3f to %.3f ns, %d pads" \
    $round [dict size $latest] $earliest $target $padded]
  if {$padded == 0} break
}

# leaf padding
# a gated branch spreads its flops by up to 0.9 ns, so every leaf driver is padded as well, until its latest flop
# meets the latest leaf
proc leaf_drivers {} {
  global block
  set leaves {}
  foreach net [$block getNets] {
    if {![is_clock_net $net]} continue
    set driver ""
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[is_clock_sink $iterm]} {
        lappend pins [flop_pin_name $iterm]
      }
    }
    if {$driver ne "" && [llength $pins] && [is_clock_buffer $driver]} {
      dict set leaves [$driver getName] $pins
    }
  }
  return $leaves
}
# a pad is rounded down, since each round's overshoot set a later target for the next
for {set round 0} {$round < 3} {incr round} {
  clock_estimate
  set latest {}
  dict for {name sinks} [leaf_drivers] {
    if {![dict exists $core_flops [lindex $sinks 0]]} continue
    dict set latest $name [tcl::mathfunc::max {*}[lmap sink [get_pins $sinks] {sink_arrival $sink}]]
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set padded 0
  dict for {name value} $latest {
    set count [expr {int(floor(($target - $value) / 0.2))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_before $name leaf$round.$pad
    }
    incr padded $count
  }
  puts [format "leaf padding round %d: %d leaf drivers, latest flop of each from %.3f to %.3f ns, %d pads" \
    $round [dict size $latest] [tcl::mathfunc::min {*}[dict values $latest]] $target $padded]
  if {$padded == 0} break
}

# the top's own leaves: every core flop outside the partitions
proc core_leaf_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_quadrant* $name]} continue
    if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}
set leaf_set [core_leaf_pins]

# sram clocks
# each clock pin gets a driver of its own on the clock net of its capture gate, padded to the mean of the top's leaves,
# which the leaf balance below sets to the partitions' flops
set sram_drivers {}
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  regexp {^(u_map_sram\d)/} [$sram getName] -> wrapper
  regexp {clk(\d)} [[$iterm getMTerm] getName] -> port
  set gate [$block findInst "$wrapper/u_capture${port}_gate/u_cell"]
  set pin_box [$iterm getBBox]
  set side [expr {$port == 0 ? -20.0 : 20.0}]
  set driver [clock_buffer $pad_master "${wrapper}_clock$port" [um [$pin_box xMin]] [expr {[um [$pin_box yMin]] + $side}] \
    [[$gate findITerm CLK] getNet]]
  $iterm connect $driver
  dict set sram_drivers "${wrapper}_clock$port" "$wrapper/u_sram/clk$port"
}
for {set round 0} {$round < 4} {incr round} {
  clock_estimate
  set padded 0
  dict for {driver pin} $sram_drivers {
    set early [expr {[mean_arrival $leaf_set] - [arrival $pin]}]
    if {$early < 0.12} continue
    set count [expr {max(1, int(floor($early / 0.2 + 0.4)))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_before $driver sram$round.$pad
    }
    incr padded $count
  }
  puts "sram clock padding round $round: $padded pads"
  if {$padded == 0} break
}

# balance the leaves against the partitions' own flops
foreach iterm [$clock_port_net getITerms] {
  if {[[$iterm getInst] getName] ne "clock_root"} {
    set leaf_root [[$iterm getInst] getName]
  }
}
for {set round 0} {$round < 12} {incr round} {
  clock_estimate
  set leaves [mean_arrival $leaf_set]
  set flops [expr {[mean_arrival [get_pins u_quadrant*/core_clk]] + $partition_delay}]
  set difference [expr {$leaves - $flops}]
  puts [format "leaf balance round %d: top leaves %.3f ns, partition flops %.3f ns" $round $leaves $flops]
  if {abs($difference) < 0.12} break
  set count [expr {max(1, int(floor(abs($difference) / 0.21 + 0.5)))}]
  for {set pad 0} {$pad < $count} {incr pad} {
    if {$difference > 0} {
      pad_before clock_partition_root_0 leaf$round.$pad
    } else {
      pad_before $leaf_root leaf$round.$pad
    }
  }
}

# drivers that the padding left over the slew limit, sized up without new levels
repair_clock_slew padded -placement 0.120 0

# timing repair with the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 0.1

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(TOP_BUILD)/6_1_cts.odb

# reports
estimate_parasitics -placement
set report_dir $::env(TOP_BUILD)/reports
report_stage 6_1_cts
report_clock_skew -scenes slow > $report_dir/6_1_cts_skew.rpt
report_clock_skew -scenes fast >> $report_dir/6_1_cts_skew.rpt

# arrivals with the routed offsets
set leaf_arrivals [lmap pin $leaf_set {sink_arrival $pin}]
puts [format "top leaves: insertion %.3f to %.3f ns, mean %.3f" [tcl::mathfunc::min {*}$leaf_arrivals] [tcl::mathfunc::max {*}$leaf_arrivals] [mean_arrival $leaf_set]]
foreach pin [get_pins u_quadrant*/core_clk] {
  puts [format "%s: %.3f ns, with the partition's own %.3f ns" [get_full_name $pin] [sink_arrival $pin] \
    [expr {[sink_arrival $pin] + $partition_delay}]]
}
foreach pin [get_pins u_map_sram*/u_sram/clk*] {
  puts [format "%s: %.3f ns" [get_full_name $pin] [sink_arrival $pin]]
}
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
