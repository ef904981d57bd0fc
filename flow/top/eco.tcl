# repair on the extracted wires of the routed top: slew, capacitance, setup and hold at both corners
# only new and resized cells move, and only the nets whose pins changed are routed again
set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
set build_dir $::env(TOP_BUILD)
read_db $build_dir/6_3_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met5 -clock met3-met5

set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]

foreach scene {slow fast} {
  read_spef -corner $scene $build_dir/6_3_route_$scene.spef
}
set report_dir $build_dir/reports
puts "before the repair"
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
proc reroute {changed label} {
  global route_arguments
  set nets [instance_nets $changed]
  destroy_wires $nets
  global_route -end_incremental
  puts "eco $label: [llength $changed] new, resized or moved cells, [llength $nets] nets routed again"
  set reach [expr {round(5.0 * [[ord::get_db_block] getDefUnits])}]
  set seen [dict create]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    if {![catch {detailed_route {*}$route_arguments} message]} {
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
set route_arguments [list -output_drc $report_dir/6_4_route_drc.rpt -save_guide_updates -verbose 1]
source $::env(FLOW_DIR)/routing_resources.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# antenna repair on the routed wires: diodes go beside the failing gates with every other cell locked
# a repair with the cells free, followed by a detailed route, moved enough cells that the router started over on the
# whole top, and so does each detailed route of this database however small the change, so the diodes and the timing
# repair share one route
set before [instance_state]
set antennas [check_antennas -report_file $report_dir/6_4_antennas_before.rpt]
puts "antenna nets before the repair: $antennas"
global_route -start_incremental
set locked [lock_placed]
repair_antennas -iterations 1 -ratio_margin 10
unlock $locked

# timing and electrical repair
# clock drivers are sized against the extracted clock wires: 220 ps at the slow corner is about 140 ps at the typical
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 0.03
source $::env(FLOW_DIR)/clock_slew.tcl
repair_clock_slew extracted "" 0.220 0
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
reroute [changed_instances $before] repair

set antennas [check_antennas -report_file $report_dir/6_4_antennas.rpt]
puts "antenna nets after the repair: $antennas"
global_connect
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $build_dir/6_4_eco.odb
