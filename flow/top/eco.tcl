# repair on the extracted wires of the routed top, in two rounds, each in a session of its own that reads the
# parasitics extracted from the round before (ECO_INPUT) and writes ECO_OUTPUT:
#   balance  a clkbuf_16 stage in front of each clock tap whose earliest sink is far ahead of the latest
#   timing   slew, capacitance, setup and hold at both corners, with clock slew
#   antenna  diodes on every net over the antenna ratio, and slew and capacitance again once the diodes are in
#   split    a buffer halfway along each long wire that is still over the slew limit or the antenna ratio
# only new and resized cells move, and only the nets whose pins changed are routed again
set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
set build_dir $::env(TOP_BUILD)
set round $::env(ECO_ROUND)
if {$round ni {balance timing antenna split}} {
  error "unknown ECO round $round"
}
read_stage $build_dir/$::env(ECO_INPUT).odb

set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]

foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/$::env(ECO_INPUT)_$scene.spef
}
set report_dir $build_dir/reports
puts "eco $round: before the round"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators -digits 3

# cells that keep their master and place are locked while the new ones are legalized, and only the nets whose pins
# changed or moved are routed again
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
proc changed_instances {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}
# only the nets whose pins changed or moved lose their wires
# the router can stop with DRT-1231 on a pin beside the new cells that it can no longer reach: the nets of that
# pin's cell and of its neighbours then lose their wires too, and the route runs again
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
proc instance_nets {instances} {
  set nets [dict create]
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
proc neighbours {inst reach} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set found {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach && \
        [$other_box yMax] >= [$box yMin] - $reach && [$other_box yMin] <= [$box yMax] + $reach} {
      lappend found $other
    }
  }
  return $found
}
proc inaccessible_pins {} {
  set file [open $::env(ECO_LOG)]
  set text [read $file]
  close $file
  return [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
}
# the trunk's double-width wires keep their shapes through the ECO's detailed route: the router rips up and
# reroutes every net in its first pass, and on T28 it routed 69 of the 78 double-width nets again in the timing
# round, whose extraction then left 38 drivers partly annotated, and stopped the first antenna round with DRT-0206
# (pins of 26 such nets not reached); clearing the rule at the ECO's start still left 7 nets broken (T28e1). So a
# double-width net that keeps its pins is held for the route as a special net, its wire's shapes copied to special
# wires, which the router treats as fixed metal, and gets its own wire back after the route. A double-width net
# whose pins changed has lost its wire already and is routed again from its guides.
# the shapes of a wire: its segments and vias from the path iterator, and its patches (RECT), which the iterator
# leaves out and the wire decoder can't return in Tcl, from the nets' entries in a DEF of the same database
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend boxes [list via $via $x $y]
      } else {
        lappend boxes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}
proc def_patches {def names} {
  set tech [ord::get_db_tech]
  set file [open $def]
  set text [read $file]
  close $file
  set patches [dict create]
  foreach name $names {
    set start [string first "- $name (" $text [string first "\nNETS " $text]]
    if {$start < 0} {
      error "the net $name is not in $def"
    }
    set end [string first ";" $text $start]
    set tokens [regexp -all -inline {\S+} [string range $text $start $end]]
    set layer ""
    set point {}
    set found {}
    for {set index 0} {$index < [llength $tokens]} {incr index} {
      set token [lindex $tokens $index]
      if {$token in {ROUTED NEW FIXED COVER}} {
        set layer [$tech findLayer [lindex $tokens [incr index]]]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens $index+2 $index+5] x1 y1 x2 y2
        lassign $point x y
        lappend found [list wire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        incr index 6
      } elseif {$token eq "("} {
        set x [lindex $tokens $index+1]
        set y [lindex $tokens $index+2]
        if {$x eq "*"} {
          set x [lindex $point 0]
        }
        if {$y eq "*"} {
          set y [lindex $point 1]
        }
        set point [list $x $y]
      }
    }
    dict set patches $name $found
  }
  return $patches
}
proc hold_trunk_wires {} {
  global build_dir
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  set def $build_dir/$::env(ECO_OUTPUT)_held.def
  write_def $def
  set patches [def_patches $def [lmap net $nets {$net getName}]]
  file delete $def
  set held {}
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box [concat [wire_boxes $wire] [dict get $patches [$net getName]]] {
      if {[lindex $box 0] eq "via"} {
        lassign $box kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $box kind layer x1 y1 x2 y2
        set dx [expr {$x2 - $x1}]
        set dy [expr {$y2 - $y1}]
        set direction [expr {$dx > $dy ? 1 : ($dy > $dx ? 2 : 0)}]
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE $direction [expr {min($dx, $dy)}]
      }
      incr count
    }
    $wire detach
    # the router stops (DRT-0053) on a special net with cell pins, whatever its use: a held net is taken off its
    # pins for the route, and its use is power's, which the router takes as fixed metal
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    $net setSpecial
    set use [$net getSigType]
    $net setSigType POWER
    lappend held $net $wire $use $iterms
  }
  puts "eco: [llength $nets] double-width trunk nets held as special wiring for the route, $count shapes"
  return $held
}
proc release_trunk_wires {held} {
  foreach {net wire use iterms} $held {
    $net destroySWires
    $net clearSpecial
    $net setSigType $use
    foreach iterm $iterms {
      $iterm connect $net
    }
    $wire attach $net
  }
}
proc reroute {changed label {extra {}}} {
  global route_arguments
  set nets [instance_nets $changed]
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] 1
  }
  foreach net $extra {
    if {![dict exists $names [$net getName]]} {
      lappend nets $net
    }
  }
  destroy_wires $nets
  # the incremental route stopped with GRT-0232 (congestion) in T30's first antenna round, after 669 diodes; the
  # detailed route takes what is left, as after the global-route stage's last incremental route
  global_route -end_incremental -allow_congestion
  puts "eco $label: [llength $changed] new, resized or moved cells, [llength $nets] nets routed again"
  set reach [expr {round(5.0 * [[ord::get_db_block] getDefUnits])}]
  set seen [dict create]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set held [hold_trunk_wires]
    set failed [catch {detailed_route {*}$route_arguments} message]
    release_trunk_wires $held
    if {!$failed} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set cells {}
    foreach {line pin} [inaccessible_pins] {
      if {[dict exists $seen $pin]} continue
      dict set seen $pin 1
      set inst [[ord::get_db_block] findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        regsub -all {([][])} [file dirname $pin] {\\\1} escaped
        set inst [[ord::get_db_block] findInst $escaped]
      }
      if {$inst eq "NULL"} {
        error "no cell for the unreachable pin $pin"
      }
      lappend cells {*}[neighbours $inst $reach]
    }
    if {[llength $cells] == 0} {
      error "DRT-1231 again on a pin whose nets were already routed again"
    }
    set more [instance_nets $cells]
    destroy_wires $more
    puts "eco $label: route attempt $attempt stopped with DRT-1231, [llength $more] nets around the unreachable pins routed again"
  }
  error "eco $label: the route did not finish in four attempts"
}
set route_arguments [list -output_drc $report_dir/$::env(ECO_OUTPUT)_drc.rpt -save_guide_updates -verbose 1]
source $::env(FLOW_DIR)/routing_resources.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# legalizes the new and resized cells with every other cell locked
proc legalize {before} {
  set changed [dict create]
  foreach inst [changed_instances $before] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  unlock $locked
  check_placement -verbose
}

# failing gate pins of an antenna report: net, pin, and the diodes that each gets
proc failing_gates {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set seen [dict create]
  set ratio 0.0
  foreach line $lines {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {![regexp {Required ratio:\s+([0-9.]+) .*\(VIOLATED\)} $line -> required]} continue
    if {[dict exists $seen $pin_name]} continue
    dict set seen $pin_name 1
    set inst [$block findInst [string map {\\ {}} [file dirname $pin_name]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [file dirname $pin_name]]
    }
    if {$inst eq "NULL" || [$inst findITerm [file tail $pin_name]] eq "NULL"} {
      error "no pin for $pin_name of $report"
    }
    set iterm [$inst findITerm [file tail $pin_name]]
    lappend found [$iterm getNet] $iterm [expr {$ratio > 2.0 * $required ? 2 : 1}]
  }
  return $found
}
proc net_diodes {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      incr count
    }
  }
  return $count
}
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
# diodes at the gate's pin, legalized with the other new cells, under names that the rounds before left free
proc place_diodes {iterm count} {
  global diode_index
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  for {set index 0} {$index < $count} {incr index} {
    while {[$block findInst "eco_diode_[incr diode_index]"] ne "NULL"} {}
    set diode [odb::dbInst_create $block $master "eco_diode_$diode_index"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
  }
}
set diode_index 0

# long wires that the resizer leaves over the slew limit: on T24's extracted wires it sized their drivers up to
# buf_12 and clkbuf_16 and still left 29 pins at 1.0 to 1.33 ns at ss, on wires of 500 to 1,100 um whose resistance
# it can't drive through; two nets stayed over the antenna ratio after three rounds of diodes. A buffer halfway
# along such a wire takes the loads of its far half, which halves the resistance and capacitance of each part and
# the metal that each gate sees. Clock nets are left alone: on T24's database the same split of four clock trunk
# nets moved leaves by up to 0.7 ns after the hold repair, and hold then missed by 0.54 ns.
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
# the boxes of the SRAMs and partitions, 10 um wider on every side, where a buffer can't go
proc macro_boxes {} {
  set reach [expr {10 * [[ord::get_db_block] getDefUnits]}]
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
proc sta_pin {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}
# data nets with a pin over the limit at either corner, each with its worst pin; short nets are passed over
proc slow_nets {limit} {
  set dbu [[ord::get_db_block] getDefUnits]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 100 * $dbu} continue
    set worst 0.0
    set worst_iterm ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_iterm $iterm
      }
    }
    if {$worst > $limit} {
      lappend found $net $worst_iterm $worst
    }
  }
  return $found
}
# a buffer at the free point nearest the middle of the wire from the driver to the far pin, driving every load
# that lies nearer the far pin than the driver
proc split_net {net far boxes} {
  global split_index
  set block [ord::get_db_block]
  set driver [net_driver_iterm $net]
  if {[$net getSigType] ne "SIGNAL"} {
    puts "eco split: [$net getName] is a clock net, left as it is"
    return 0
  }
  if {$driver eq ""} {
    puts "eco split: [$net getName] has no driving cell, left as it is"
    return 0
  }
  lassign [iterm_xy $driver] x0 y0
  lassign [iterm_xy $far] x1 y1
  set point [free_point $x0 $y0 $x1 $y1 $boxes]
  if {$point eq ""} {
    puts "eco split: [$net getName] has no free point between its driver and [[$far getInst] getName], left as it is"
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} continue
    lassign [iterm_xy $iterm] x y
    if {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0)} {
      lappend loads $iterm
    }
  }
  set master sky130_fd_sc_hd__buf_8
  while {[$block findInst "eco_split_[incr split_index]"] ne "NULL"} {}
  set name "eco_split_$split_index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign $point x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco split: [$net getName] at ([format %.1f [expr {$x / double([$block getDefUnits])}]], [format %.1f [expr {$y / double([$block getDefUnits])}]]) um by $name ($master), [llength $loads] loads moved"
  return 1
}
set split_index 0

# trunk balance on the extracted tree: the routed balance of the global-route stage matches the taps' mean arrivals
# on the route's estimate, and on T30's extracted route the earliest sinks (the registers of SRAM 7's ports and of
# region13, 4.606 to 4.653 ns at ss) set a skew of 0.799 ns against the latest at 5.400 ns, while those taps' own
# latest sinks arrive before 4.95 ns. A tap whose earliest sink is more than SKEW_AIM ahead of the latest sink gets
# one clkbuf_16 stage in front of it (about 0.22 ns at ss), where its own latest sink stays 0.05 ns ahead of the
# latest. The partitions count at their clock pins plus the view's longest clock tree path; they get no stage. On
# T28's route, one stage in front of SRAM 7's port 1 took the flat skew at ss from 0.757 to 0.705 ns (0.280 to
# 0.260 ns at ff); the timing round after it repairs the hold that the later capture clocks cost.
proc view_longest_clock_path {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\(.([0-9.]+)} $text -> value]} {
    error "no longest clock tree path in $liberty"
  }
  return $value
}
proc balance_taps {skew_aim stage_delay} {
  global taps
  set longest [view_longest_clock_path [lindex $::env(SLOW_LIB_FILES) end]]
  set spans [dict create]
  dict for {name entry} $taps {
    set values {}
    foreach iterm [tap_sinks $name] {
      set value [get_property [sta_pin $iterm] arrival_max_rise]
      if {$value eq ""} continue
      if {[[[$iterm getInst] getMaster] getName] eq "quadrant_matcher"} {
        set value [expr {$value + $longest}]
      }
      lappend values $value
    }
    if {[llength $values] == 0} {
      error "eco balance: no arrival at the sinks of tap $name"
    }
    dict set spans $name [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set latest [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
  set stages 0
  dict for {name span} $spans {
    lassign $span earliest last
    set driver [lindex [dict get $taps $name] 0]
    if {[[$driver getMaster] getName] eq "quadrant_matcher" || [string match u_quadrant* $name]} continue
    if {$latest - $earliest > $skew_aim && $last + $stage_delay < $latest - 0.05} {
      set index 0
      while {[[ord::get_db_block] findInst clock_trim$index] ne "NULL"} {
        incr index
      }
      pad_before [$driver findITerm A] clock_trim$index sky130_fd_sc_hd__clkbuf_16
      puts [format "eco balance: tap %s, sinks %.3f to %.3f ns, one stage (clock_trim%d)" $name $earliest $last $index]
      incr stages
    }
  }
  puts [format "eco balance: latest sink %.3f ns at ss, skew aim %.3f ns, %d stages" $latest $skew_aim $stages]
}

set before [instance_state]
set antennas [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antennas_before.rpt]
puts "eco $round: antenna nets before the round: $antennas"
global_route -start_incremental
switch $round {
  balance {
    source $::env(FLOW_DIR)/local_tree.tcl
    source $::env(FLOW_DIR)/clock_taps.tcl
    set taps [find_taps]
    balance_taps 0.65 0.22
  }
  timing {
    # clock drivers are sized against the extracted clock wires: 220 ps at the slow corner is about 140 ps at the
    # typical
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -repair_tns 100 -max_passes 5
    # the flow times ss and ff only: with a margin of 0.03 ns there, T21's sign-off missed hold at tt by 0.024 ns on
    # one partition output into the boundary merge; 0.08 ns put 35 hold buffers into T22's boundary merge, whose
    # route then stalled at about 1,000 violations
    repair_timing -hold -hold_margin 0.06
    source $::env(FLOW_DIR)/clock_slew.tcl
    repair_clock_slew extracted "" 0.220 0
  }
  antenna {
    # the repair places diodes beside the failing gates, with every other cell locked, but passes over a net that
    # has diodes already (GRT-0243): 20 of the 27 nets that one round of it left on T19's database were such nets,
    # and it left the other 7 as they were, so their failing gates get diodes beside the pin here, two where the
    # ratio is over twice its limit, and after the first antenna round every failing gate does; taking the old
    # diodes off and repairing again crashed the repair, and diodes by hand at all 243 failing gates of T23's
    # first round stalled its route at about 2,400 violations
    set first [string match *timing* $::env(ECO_INPUT)]
    set by_hand {}
    foreach {net iterm count} [failing_gates $report_dir/$::env(ECO_OUTPUT)_antennas_before.rpt] {
      if {!$first || [net_diodes $net] > 0} {
        lappend by_hand $iterm $count
      }
    }
    if {$first} {
      set locked [lock_placed]
      repair_antennas -iterations 1 -ratio_margin 10
      unlock $locked
    }
    foreach {iterm count} $by_hand {
      place_diodes $iterm $count
    }
    puts "eco antenna: [expr {[llength $by_hand] / 2}] failing gates given diodes by hand"
    # the diodes load their nets: slew and capacitance again, on the extracted wires
    repair_design -slew_margin 10 -cap_margin 10
  }
  split {
    # 0.9 ns, a tenth under the limit, as the resizer's margin elsewhere; a net over both limits is split once
    set boxes [macro_boxes]
    set split [dict create]
    foreach {net iterm slew} [slow_nets 0.9] {
      puts "eco split: [$net getName] [format %.3f $slew] ns at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set split [$net getName] [list $net $iterm]
    }
    foreach {net iterm count} [failing_gates $report_dir/$::env(ECO_OUTPUT)_antennas_before.rpt] {
      if {![dict exists $split [$net getName]]} {
        dict set split [$net getName] [list $net $iterm]
      }
    }
    set count 0
    foreach name [dict keys $split] {
      lassign [dict get $split $name] net iterm
      incr count [split_net $net $iterm $boxes]
    }
    puts "eco split: [dict size $split] nets over the slew limit or the antenna ratio, $count split"
  }
}
legalize $before
global_connect
reroute [changed_instances $before] $round

set antennas [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antennas.rpt]
puts "eco $round: antenna nets after the round: $antennas"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $build_dir/$::env(ECO_OUTPUT).odb
