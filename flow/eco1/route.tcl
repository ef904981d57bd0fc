# The ECO's route: the top's (reroute in flow/top/eco.tcl) with a limit of passes, after which the nets that the
# router leaves in violation, and those of the cells beside each violation, lose their wires and are routed afresh,
# three times at most. The patch's first route (E11) fell to 9 violations in 12 passes and then stayed there for 34
# more, each pass slower than the last: the router had ripped up the start's wires beside the new cells (shorts
# between two start nets of u_trigger5, spacing at a u_frame_input register) and did not lay them out again.
# The legalization too is the top's (legalize), with the trunk's met1 kept clear of new cells, and the antenna repair
# the kit's (repair_antennas), with the start's diode names kept clear of its counter. Sourced after the top's
# procedures and route_arguments.
set eco_route_passes 16
lappend route_arguments -droute_end_iter $eco_route_passes
set eco_route_report [lindex $route_arguments [expr {[lsearch -exact $route_arguments -output_drc] + 1}]]
rename reroute top_reroute
rename legalize top_legalize

# the trunk's double-width wires stay as the start has them (held as fixed metal for the route), so no new cell goes
# under their met1: in run E11 the select cells' pins beside them left 9 spacing violations that no route pass mended.
# Hard blockages over those shapes keep them clear while the new cells are legalized, and go again before the check
proc legalize {before} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set blockages {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach shape [wire_boxes [$net getWire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        if {[[$via getBottomLayer] getName] ne "met1"} continue
        set box [list [expr {$x - $dbu / 2}] [expr {$y - $dbu / 4}] [expr {$x + $dbu / 2}] [expr {$y + $dbu / 4}]]
      } else {
        lassign $shape kind layer x1 y1 x2 y2
        if {[$layer getName] ne "met1"} continue
        set box [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu / 4}] [expr {$x2 + $dbu}] [expr {$y2 + $dbu / 4}]]
      }
      lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
  }
  puts "eco route: [llength $blockages] blockages over the trunk's met1 for the legalization"
  # the start's cells under the blockages fail the legalizer's own check (DPL-0033), which runs again without them
  set failed [catch {top_legalize $before} message]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {$failed && $message ne "DPL-0033"} {
    error $message
  }
  check_placement -verbose
}

proc reroute {changed label {extra {}}} {
  global eco_route_report
  top_reroute $changed $label $extra
  set reach [expr {round(2.0 * [[ord::get_db_block] getDefUnits])}]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    lassign [violation_nets $eco_route_report $reach] count nets
    puts "eco $label: $count router violations after route $attempt"
    if {$count == 0} {
      return
    }
    if {[llength $nets] == 0} {
      puts "eco $label: the violations left name no signal net, none routed again"
      return
    }
    global_route -start_incremental
    top_reroute {} "$label, violations" $nets
  }
  lassign [violation_nets $eco_route_report $reach] count nets
  puts "eco $label: $count router violations after route 4"
}

# a net or cell that the router's report names, with its brackets escaped as the database may keep them or not
proc report_object {find name report} {
  foreach candidate [list [string map {\\ {}} $name] $name] {
    set object [[ord::get_db_block] $find $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco route: $find found nothing for $name of $report"
}
# the violations' count, and the signal nets that the router's report names or that cells within reach of a
# violation connect (the partitions and SRAMs left out), but for the trunk's double-width nets
proc violation_nets {report reach} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set file [open $report]
  set text [read $file]
  close $file
  set count [llength [regexp -all -inline {violation type:} $text]]
  set cells {}
  set nets {}
  foreach {line sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    # words, not a Tcl list: a list would take the backslashes out of names such as multiplicity\[21\]
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^(net|inst|term):(.*)$} $source -> kind name]} {
        error "eco route: unread source $source in $report"
      }
      switch $kind {
        net {
          lappend nets [report_object findNet $name $report]
        }
        inst {
          lappend cells [report_object findInst $name $report]
        }
        term {
          lappend nets [[report_object findBTerm $name $report] getNet]
        }
      }
    }
  }
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  if {[llength $boxes] != 5 * $count} {
    error "eco route: [expr {[llength $boxes] / 5}] boxes for $count violations in $report"
  }
  foreach {line x1 y1 x2 y2} $boxes {
    set x1 [expr {round($x1 * $dbu) - $reach}]
    set y1 [expr {round($y1 * $dbu) - $reach}]
    set x2 [expr {round($x2 * $dbu) + $reach}]
    set y2 [expr {round($y2 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2 && \
          ![[$inst getMaster] isBlock]} {
        lappend cells $inst
      }
    }
  }
  set chosen [dict create]
  foreach net [concat $nets [instance_nets $cells]] {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getNonDefaultRule] eq "NULL"} {
      dict set chosen [$net getName] $net
    }
  }
  return [list $count [dict values $chosen]]
}

# repair_antennas names its diodes ANTENNA_<n> from a counter that starts at the first free name and then takes every
# next number unchecked, so a gap in the start's names (the diodes that the patch swept) stopped E13's first antenna
# round with a crash in the diodes' placement (dbInst::getBBox on a diode it could not create). For the repair, the
# start's diodes of the highest numbers take the gaps' names; the new diodes then get names of their own
# (ANTENNA_eco1_<n>), and the start's diodes their names again
rename repair_antennas kit_repair_antennas
proc repair_antennas {args} {
  set block [ord::get_db_block]
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend numbers $number
    }
  }
  set numbers [lsort -integer $numbers]
  set count [llength $numbers]
  set present [dict create]
  foreach number $numbers {
    dict set present $number 1
  }
  set gaps {}
  for {set number 1} {$number <= $count} {incr number} {
    if {![dict exists $present $number]} {
      lappend gaps $number
    }
  }
  set above [lrange [lsort -integer -decreasing $numbers] 0 [expr {[llength $gaps] - 1}]]
  set moved {}
  foreach gap $gaps number $above {
    set inst [$block findInst ANTENNA_$number]
    if {![$inst rename ANTENNA_$gap]} {
      error "eco route: ANTENNA_$number not renamed to ANTENNA_$gap"
    }
    lappend moved $inst ANTENNA_$number
  }
  puts "eco route: [llength $gaps] of the start's $count diodes renamed into the gaps below ANTENNA_$count for the repair"
  set failed [catch {kit_repair_antennas {*}$args} message]
  set added 0
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] && $number > $count} {
      if {![$inst rename ANTENNA_eco1_$number]} {
        error "eco route: the new diode ANTENNA_$number not renamed"
      }
      incr added
    }
  }
  foreach {inst name} $moved {
    if {![$inst rename $name]} {
      error "eco route: the start's diode [$inst getName] not renamed back to $name"
    }
  }
  puts "eco route: $added new diodes named ANTENNA_eco1_<n>, the start's diodes' names restored"
  if {$failed} {
    error $message
  }
}
