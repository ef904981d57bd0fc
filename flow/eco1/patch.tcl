# the multiplicity source on release 1.1's repaired routed top without fill: the changed cones of the patched
# synthesis are copied in, the cones they replace are swept, and only the new cells are placed and routed
set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
set build_dir $::env(TOP_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
read_stage $::env(ECO_START)

set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the procedures of the top's ECO stage, which its own rounds run as a script
source [file join [file dirname [file normalize [info script]]] top_procedures.tcl]
set route_arguments [list -output_drc $report_dir/$::env(ECO_OUTPUT)_drc.rpt -save_guide_updates -verbose 1]
# the ECO's route and legalization in place of the top's
source [file join [file dirname [file normalize [info script]]] route.tcl]
source $::env(FLOW_DIR)/routing_resources.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the patch's wires keep off the SRAMs on met4 and met5, where the global route counts tracks between the macros'
# supply stripes on met4 and the grid's straps on met5 that the detailed route can't use: after E4's first three
# passes the new count wire u_multiplicity/inner_held[4] alone held 169 shorts over SRAM 6 with those stripes and straps
foreach inst [$block getInsts] {
  if {![string match sky130_sram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  foreach layer {met4 met5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    regsub -all {([][])} $name {\\\1} escaped
    set inst [[ord::get_db_block] findInst $escaped]
  }
  return $inst
}
proc start_cell {name} {
  set inst [find_cell $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name in the start"
  }
  return $inst
}
proc is_register {master} {
  return [regexp {^sky130_fd_sc_hd__(s?e?df|s?dl)} [$master getName]]
}
proc is_diode {inst} {
  return [string match sky130_fd_sc_hd__diode* [[$inst getMaster] getName]]
}
# the cells that a net feeds, antenna diodes aside
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the patch
set registers {}
set gates {}
set inputs {}
set sinks {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    register { lappend registers [lrange $words 1 end] }
    gate { lappend gates [lrange $words 1 end] }
    input { lappend inputs [lrange $words 1 end] }
    sink { lappend sinks [lrange $words 1 end] }
    default { error "patch: unparsed line '$line'" }
  }
}
close $file
puts "patch: [llength $registers] registers, [llength $gates] gates, [llength $inputs] gate inputs, [llength $sinks] sinks"

set before [instance_state]
set touched [dict create]
global_route -start_incremental

# names as the start's database keeps them: a cell inside a unit belongs to that unit's module, under its full name
# with brackets escaped, and a net has a plain name at the top. Created in the top under names with a '/', E13's new
# cells and nets were not found when the rounds read back their extracted parasitics (STA-1648 and STA-1650 on
# every new register, select cell and net), so their wires went unannotated
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc database_name {name} {
  regsub -all {([][])} $name {\\\1} escaped
  return $escaped
}
proc net_name {name} {
  regsub -all {[^A-Za-z0-9_]} $name _ plain_name
  return "eco1_$plain_name"
}
proc unit_module {unit} {
  set block [ord::get_db_block]
  if {$unit eq "."} {
    return [$block getTopModule]
  }
  set modinst [$block findModInst $unit]
  if {$modinst eq "NULL"} {
    error "patch: no module instance $unit in the start"
  }
  return [$modinst getMaster]
}

# new registers take the scan twin of a neighbour of the same bank, with its clock, reset and scan enable, in its
# module
set new_cells [dict create]
foreach entry $registers {
  lassign $entry name kind like
  set sibling [start_cell $like]
  set inst [odb::dbInst_create $block [$sibling getMaster] [database_name $name] 0 [$sibling getModule]]
  if {$inst eq "NULL"} {
    error "patch: cannot create register $name"
  }
  foreach pin {CLK RESET_B SET_B SCE} {
    set from [$sibling findITerm $pin]
    if {$from ne "NULL" && [$from getNet] ne "NULL"} {
      [$inst findITerm $pin] connect [$from getNet]
      dict set touched [[$from getNet] getName] [$from getNet]
    }
  }
  if {[$sibling getGroup] ne "NULL"} {
    [$sibling getGroup] addInst $inst
  }
  dict set new_cells $name $inst
}

# new gates, in the module of their unit, named after the patched synthesis with an eco1 prefix, since its names
# repeat the start's, and with only letters, digits and underscores in the leaf
proc new_name {name} {
  set unit [file dirname $name]
  regsub -all {[^A-Za-z0-9_]} [file tail $name] _ leaf
  return [expr {$unit eq "." ? "eco1$leaf" : "$unit/eco1$leaf"}]
}
set new_nets [dict create]
foreach entry $gates {
  lassign $entry name kind
  set master [[ord::get_db] findMaster $kind]
  if {$master eq "NULL"} {
    error "patch: no master $kind"
  }
  set inst [odb::dbInst_create $block $master [new_name $name] 0 [unit_module [file dirname $name]]]
  if {$inst eq "NULL"} {
    error "patch: cannot create gate [new_name $name]"
  }
  foreach pin [lrange $entry 2 end] {
    set net [odb::dbNet_create $block [net_name "$name/$pin"]]
    [$inst findITerm $pin] connect $net
    dict set new_nets "$name/$pin" $net
  }
  dict set new_cells $name $inst
}

# the new cells by their own names: a gate's key is its name in the patched synthesis, which can be a start cell's
set new_names [dict create]
foreach inst [dict values $new_cells] {
  dict set new_names [$inst getName] 1
}

# a pin of the start or of a new register, by its name in the block; the patch names new gates by their nets
proc patch_pin {name pin} {
  set inst [start_cell $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: no pin $pin on $name"
  }
  return $iterm
}

# a reference of the patch as a net of the database
proc reference_net {ref} {
  global new_nets new_cells block
  lassign [split $ref :] kind path
  switch $kind {
    net {
      return [dict get $new_nets $path]
    }
    port {
      set bterm [$block findBTerm $path]
      if {$bterm eq "NULL"} {
        error "patch: no port $path"
      }
      return [$bterm getNet]
    }
    pin {
      set name [file dirname $path]
      set pin [file tail $path]
      set iterm [patch_pin $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [net_name "$name/$pin"]]
        $iterm connect $net
      }
      return $net
    }
  }
  error "patch: unknown reference $ref"
}
foreach entry $inputs {
  lassign $entry name pin ref
  set net [reference_net $ref]
  [[dict get $new_cells $name] findITerm $pin] connect $net
  dict set touched [$net getName] $net
}

# sinks of the start and the new registers onto their patched cones
set released [dict create]
foreach entry $sinks {
  lassign $entry name pin ref
  if {$name eq "port"} {
    error "patch: output port $pin rewired, which the patch does not do"
  }
  set iterm [patch_pin $name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set released [$old getName] $old
  }
  set net [reference_net $ref]
  $iterm connect $net
  dict set touched [$net getName] $net
}

# the cones that nothing reads any more
# a net handle is dropped by name once its net is destroyed, since a destroyed handle can't be asked anything
set removed {}
set destroyed [dict create]
set pending [dict keys $released]
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    if {[dict exists $destroyed $name] || ![dict exists $released $name]} continue
    set net [dict get $released $name]
    if {[llength [net_loads $net]] || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [is_register [$driver getMaster]]} continue
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [net_loads [$iterm getNet]]]} {
        set live 1
      }
    }
    if {$live} continue
    set driver_inputs {}
    set driver_outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        lappend driver_outputs $pin_net
      } else {
        lappend driver_inputs $pin_net
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach dead $driver_outputs {
      foreach iterm [$dead getITerms] {
        set diode [$iterm getInst]
        if {[is_diode $diode]} {
          lappend removed [$diode getName]
          odb::dbInst_destroy $diode
        }
      }
      set dead_name [$dead getName]
      dict set destroyed $dead_name 1
      dict unset touched $dead_name
      dict unset released $dead_name
      odb::dbNet_destroy $dead
    }
    foreach input_net $driver_inputs {
      dict set released [$input_net getName] $input_net
      lappend next [$input_net getName]
    }
  }
  set pending $next
}
dict for {name net} $released {
  dict set touched $name $net
}
puts "patch: [llength $removed] cells of the replaced cones removed"

# a new register starts on its neighbour of the same bank, and a new gate at the mean place of the cells it drives,
# worked back from the start's cells until no place changes, so that each trigger's select sits by the trigger unit's
# gates that read it and only the counts run along the spine, as before the change. Placed between their drivers
# and loads, the selects put 1,085 new nets into the spine's channels, and the detailed route stalled at 53,000
# violations (run E3)
proc load_places {inst} {
  global placed_at
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$other isInputSignal]} continue
      if {[dict exists $placed_at [$cell getName]]} {
        lappend points [dict get $placed_at [$cell getName]]
      }
    }
  }
  return $points
}
set placed_at [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    dict set placed_at [$inst getName] [$inst getLocation]
  }
}
foreach entry $registers {
  lassign $entry name kind like
  dict set placed_at [[dict get $new_cells $name] getName] [[start_cell $like] getLocation]
}
set new_gates {}
foreach inst [dict values $new_cells] {
  if {![is_register [$inst getMaster]]} {
    lappend new_gates $inst
  }
}
for {set pass 0} {$pass < 64} {incr pass} {
  set places {}
  foreach inst $new_gates {
    set points [load_places $inst]
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      lassign $point px py
      incr x $px
      incr y $py
    }
    lappend places [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set moved 0
  foreach {name place} $places {
    if {![dict exists $placed_at $name] || [dict get $placed_at $name] ne $place} {
      incr moved
    }
    dict set placed_at $name $place
  }
  if {$moved == 0} break
}
puts "patch: new gates placed at their loads in $pass rounds"
set new_insts [dict values $new_cells]

# each new cell then goes to the bin of 20 um nearest that place with room under the target utilization, counting
# the start's cells and macros; placed at their mean places alone, the first patch (run E1) packed the new cells at 95 to 100% into the
# rows along the spine, and the global route did not finish there in 25 minutes
set bin [expr {round(20.0 * $dbu)}]
set target 0.60
set room [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= ([$box xMax] - 1) / $bin} {incr bx} {
    set overlap [expr {min([$box xMax], ($bx + 1) * $bin) - max([$box xMin], $bx * $bin)}]
    set key "$bx,[expr {[$box yMin] / $bin}]"
    dict set room $key [expr {([dict exists $room $key] ? [dict get $room $key] : 0) + $target * $overlap * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= ([$box xMax] - 1) / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= ([$box yMax] - 1) / $bin} {incr by} {
        dict set room "$bx,$by" 0
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  if {[dict exists $room $key]} {
    set master [$inst getMaster]
    dict set room $key [expr {[dict get $room $key] - double([$master getWidth]) * [$master getHeight]}]
  }
}
set filled [dict create]
proc place_in_room {inst x y} {
  global room bin filled
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  for {set ring 0} {$ring <= 40} {incr ring} {
    set best ""
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
        if {[dict exists $room $key] && [dict get $room $key] >= $area} {
          set distance [expr {abs($dx) + abs($dy)}]
          if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $key $distance [expr {$bx + $dx}] [expr {$by + $dy}]]
          }
        }
      }
    }
    if {$best ne ""} {
      lassign $best key distance cx cy
      dict set room $key [expr {[dict get $room $key] - $area}]
      # cells of one bin are spread over it, row by row, since cells stacked at one point are pushed into the
      # bins around it when they are legalized
      set count [expr {[dict exists $filled $key] ? [dict get $filled $key] : 0}]
      dict set filled $key [incr count]
      set step [expr {$count * 5 * [$master getHeight] / 2}]
      set px [expr {$cx * $bin + $step % ($bin - [$master getWidth])}]
      set py [expr {$cy * $bin + ($step / $bin * [$master getHeight]) % ($bin - [$master getHeight])}]
      $inst setLocation $px $py
      $inst setPlacementStatus PLACED
      return
    }
  }
  error "patch: no room within 800 um of [$inst getName]"
}
foreach inst $new_insts {
  if {![dict exists $placed_at [$inst getName]]} {
    error "patch: no placed neighbour for [$inst getName]"
  }
  place_in_room $inst {*}[dict get $placed_at [$inst getName]]
}
legalize $before
global_connect

# scan: each new register goes into the chain of its nearest neighbour, just ahead of it, in chains under 600
set chains [dict create]
set file [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} continue
  dict set chains [lindex $line 0] [lrange $line 1 end]
}
close $file
set chain_of [dict create]
dict for {index flops} $chains {
  foreach flop $flops {
    dict set chain_of $flop $index
  }
}
# chain 24 is the fabric clock's, and no register goes between a synchronizer's two stages
foreach entry $registers {
  set name [lindex $entry 0]
  set inst [dict get $new_cells $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach other [$block getInsts] {
    set other_name [plain [$other getName]]
    if {![dict exists $chain_of $other_name]} continue
    set index [dict get $chain_of $other_name]
    set flops [dict get $chains $index]
    if {$index >= 24 || [llength $flops] >= 600} continue
    set position [lsearch -exact $flops $other_name]
    if {$position > 0 && [regexp {/meta\$} [lindex $flops $position-1]]} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "patch: no chain for $name"
  }
  set index [dict get $chain_of [plain [$best getName]]]
  set scan_in [$best findITerm SCD]
  set net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $net
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [net_name "scan_$name"]]
    [$inst findITerm Q] connect $output
  }
  $scan_in connect $output
  dict set touched [$net getName] $net
  dict set touched [$output getName] $output
  set flops [dict get $chains $index]
  set position [lsearch -exact $flops [plain [$best getName]]]
  dict set chains $index [linsert $flops $position $name]
  dict set chain_of $name $index
  puts "patch: $name ahead of [plain [$best getName]] in chain $index, [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
set file [open $::env(ECO_CHAINS_OUT) w]
dict for {index flops} $chains {
  # plain words, as the start's chains are written, not a Tcl list with braces
  puts $file [join [concat $index $flops] " "]
}
close $file

# the top's placement repair (flow/top/place.tcl: slew and capacitance with margins of 20%, no wire over 800 um) on
# the signal nets that the patch changed, on wires estimated from the placement, ahead of the route. The source
# registers sit by their bank, 140 to 800 um from their select buffers, and trigger 3's read-back gate 600 um the other
# way: in E14 the routed net of trigger 3's source came to 1.02 pF, and the timing round's resizer, on the extracted
# wires, could not buffer it (RSZ-0075 on each source register) and left setup at -2.985 ns. On E14's placement this
# repair put 79 buffers on the changed nets, and the source paths then met setup by 1.80 ns on the estimate; moving
# the registers to the bank's registers by the triggers instead (E16) made the route stall at 934 violations
estimate_parasitics -placement
set repaired_nets 0
foreach net [dict values $touched] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {[llength $sta_net] != 1} {
    error "patch: no single timing net for [$net getName]"
  }
  rsz::repair_net_cmd $sta_net 800e-6 20 20
  incr repaired_nets
}
legalize $before
puts "patch: placement repair of $repaired_nets changed nets, [llength [changed_instances $before]] new, resized or moved cells after it"

# the placed patch, ahead of its route
write_db $build_dir/$::env(ECO_OUTPUT)_placed.odb

# route the new and changed nets
reroute [changed_instances $before] patch [dict values $touched]

set added [llength [changed_instances $before]]
puts "patch: cells added [dict size $new_cells], removed [llength $removed], moved or resized [expr {$added - [dict size $new_cells]}]"
set file [open $build_dir/removed_cells.txt w]
puts $file [join [lsort $removed] \n]
close $file
# no cell is held for the repair rounds that follow (set_dont_touch): the resizer stops with an error where a path
# that it repairs has a held load (RSZ-3006 on multiplicity[29] in E12, whose scan successor was held; RSZ-3009 in
# E13's hold repair on the start's scan link u_boundary_merge/held_inner[71] to held_inner[19], 0.048 ns against
# the margin of 0.06). The rounds keep the start's placement (legalize locks it), and what they resize or buffer
# in the start is named among the ECO's exceptions and bounded by its goals
set antennas [check_antennas -report_file $report_dir/$::env(ECO_OUTPUT)_antennas.rpt]
puts "patch: antenna nets after the route: $antennas"
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $build_dir/$::env(ECO_OUTPUT).odb

# reports
estimate_parasitics -placement
report_stage $::env(ECO_OUTPUT)
