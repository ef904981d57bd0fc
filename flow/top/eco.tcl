# repair on the extracted wires of the routed top, in two rounds, each in a session of its own that reads the
# parasitics extracted from the round before (ECO_INPUT) and writes ECO_OUTPUT:
#   timing   slew, capacitance, setup and hold at both corners, with clock slew
#   antenna  diodes on every net over the antenna ratio, and slew and capacitance again once the diodes are in
# only new and resized cells move, and only the nets whose pins changed are routed again
set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
set build_dir $::env(TOP_BUILD)
set round $::env(ECO_ROUND)
if {$round ni {timing antenna}} {
  error "unknown ECO round $round"
}
read_db $build_dir/$::env(ECO_INPUT).odb
source $platform_dir/setRC.tcl
set_routing_layers -signal met1-met5 -clock met3-met5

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

set before [instance_state]
set extra {}
if {$round eq "antenna"} {
  # the repair passes over a net that has diodes already (GRT-0243), and 27 such nets stayed over the ratio after
  # one round on T19's database, so the diodes of every net still over it come out first and are placed again, as
  # many as the net needs; the nets come from the report of the round before, and the diodes come out ahead of the
  # antenna check and the incremental route, whose repair otherwise crashed on the pins of a removed diode
  set file [open $report_dir/$::env(ECO_INPUT)_antennas.rpt]
  set text [read $file]
  close $file
  set diodes {}
  foreach {line name} [regexp -all -inline -line {^Net: (\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "no net for $name of the antenna report"
    }
    lappend extra $net
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        lappend diodes [$iterm getInst]
      }
    }
  }
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  puts "eco antenna: [llength $diodes] diodes taken off [llength $extra] nets"
}
set antennas [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antennas_before.rpt]
puts "eco $round: antenna nets before the round: $antennas"
global_route -start_incremental
switch $round {
  timing {
    # clock drivers are sized against the extracted clock wires: 220 ps at the slow corner is about 140 ps at the
    # typical
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -repair_tns 100 -max_passes 5
    repair_timing -hold -hold_margin 0.03
    source $::env(FLOW_DIR)/clock_slew.tcl
    repair_clock_slew extracted "" 0.220 0
  }
  antenna {
    # diodes go beside the failing gates with every other cell locked; a repair with the cells free, followed by a
    # detailed route, moved enough cells that the router started over on the whole top
    set locked [lock_placed]
    repair_antennas -iterations 1 -ratio_margin 10
    unlock $locked
    # the diodes load their nets: slew and capacitance again, on the extracted wires
    repair_design -slew_margin 10 -cap_margin 10
  }
}
legalize $before
reroute [changed_instances $before] $round $extra

set antennas [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antennas.rpt]
puts "eco $round: antenna nets after the round: $antennas"
global_connect
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $build_dir/$::env(ECO_OUTPUT).odb
