source flow/partition/libraries.tcl

read_db $build/6_4_antenna.odb
set ::clock_tree_built 1
source flow/partition/settings.tcl
set block [ord::get_db_block]

# extracted parasitics of the routed block
foreach scene {slow fast} {
  read_spef -corner $scene $build/6_4_antenna_$scene.spef
}
report_check_types -max_slew -max_capacitance -violators -digits 3

# repair on the extracted wires
# the flow's repair saw only estimates, and the long scan_in nets and a few register outputs went
# over the limits once routed. their new buffers and resized drivers are the only cells that move.
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# the repair buffers the input delay cells' nets rather than resize the cells, since left free it
# turned them into plain buffers, which drops their hold delay. registers may widen to sdfxtp_2 but
# not to sdfxtp_4: with the input diodes in the top rows two of the input registers drove 110 and
# 114 fF against 102.5, which the repair, reading no estimate of its own, did not buffer. widening
# them mended both, and legalization moved one register of the packed band 207 um.
set input_delay_cells {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[string match *__dlygate* [[[$iterm getInst] getMaster] getName]]} {
      lappend input_delay_cells [sta::find_instance [[$iterm getInst] getName]]
    }
  }
}
set_dont_touch $input_delay_cells
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__sdfxtp_4}]

set_global_routing_layer_adjustment met1-met4 0.2
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch $input_delay_cells

set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

# legalize the new and resized cells only
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute the nets whose pins changed
set nets [dict create]
foreach inst $changed {
  set before [expr {[dict exists $places [$inst getName]] ? [dict get $places [$inst getName]] : "new"}]
  puts "eco: [$inst getName] [[$inst getMaster] getName] from $before to [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental -congestion_report_file $build/reports/6_5_congestion.rpt
detailed_route -output_drc $build/reports/6_5_route_drc.rpt -save_guide_updates -verbose 1

# antenna rounds on the new wires
source flow/partition/antenna_rounds.tcl
antenna_rounds $build/reports/6_5_antennas.rpt $build/reports/6_5_route_drc.rpt
global_connect

write_db $build/6_5_eco.odb

# limits and slack on the new wires, after the database is written since extraction drops the router's patches
source flow/extract_corners.tcl
write_corner_spefs $build/6_5_eco
read_corner_spefs $build/6_5_eco
report_check_types -max_slew -max_capacitance -violators -digits 3
source flow/partition/reports.tcl
report_stage 6_5_eco
