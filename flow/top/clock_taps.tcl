# the top's clock taps and their arrivals, shared by the tree stage and the global route

# the partition's insertion delay from its slow view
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
    error "no clock tree path in $liberty"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
# arrivals
proc sta_pin {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}
proc clock_sinks_under {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[clock_sinks_under [$output getNet]]
    } elseif {[regexp {^(CLK|clk\d|core_clk)$} [[$iterm getMTerm] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}
# mean arrival at a tap's registers and SRAM pins, or at a partition's flops by its view
set tap_sinks {}
proc tap_sinks {name} {
  global taps tap_sinks partition_delay
  if {![dict exists $tap_sinks $name]} {
    set driver [lindex [dict get $taps $name] 0]
    dict set tap_sinks $name [clock_sinks_under [[$driver findITerm X] getNet]]
  }
  return [dict get $tap_sinks $name]
}
proc tap_arrival {name} {
  global partition_delay
  set values {}
  foreach iterm [tap_sinks $name] {
    set value [get_property [sta_pin $iterm] arrival_max_rise]
    if {$value ne ""} {
      lappend values [expr {$value + ([[[$iterm getInst] getMaster] getName] eq "quadrant_matcher" ? $partition_delay : 0.0)}]
    }
  }
  return [mean $values]
}

# the taps of a built tree: region taps by name, and the drivers above the partitions' clock pins
proc find_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_tap_(.*)$} [$inst getName] -> name]} {
      dict set taps $name [list $inst 1]
    } elseif {[regexp {^clock_(u_quadrant\d)_driver$} [$inst getName] -> name]} {
      dict set taps $name [list $inst 0]
    }
  }
  return $taps
}

proc tap_totals {estimate} {
  global taps
  estimate_parasitics $estimate
  set totals {}
  foreach name [dict keys $taps] {
    dict set totals $name [tap_arrival $name]
  }
  return $totals
}
# clkbuf_16 stages in front of every tap that arrives early, as many as fit under the target
proc add_match_stages {totals target} {
  global taps match_count
  set stages 0
  dict for {name value} $totals {
    set count [expr {int(floor(($target - $value) / 0.22))}]
    set driver [lindex [dict get $taps $name] 0]
    for {set stage 0} {$stage < $count} {incr stage} {
      while {[[ord::get_db_block] findInst clock_match$match_count] ne "NULL"} {
        incr match_count
      }
      pad_before [$driver findITerm A] clock_match$match_count sky130_fd_sc_hd__clkbuf_16
      incr stages
    }
  }
  return $stages
}

# stages on the placement estimate, round by round until each tap meets the target or one more stage would pass it
proc match_taps {target} {
  set totals [tap_totals -placement]
  for {set round 0} {$round < 3} {incr round} {
    set stages [add_match_stages $totals $target]
    puts [format "trunk balance round %d: tap arrivals %.3f to %.3f ns against %.3f ns, %d stages" $round \
      [tcl::mathfunc::min {*}[dict values $totals]] [tcl::mathfunc::max {*}[dict values $totals]] $target $stages]
    if {$stages == 0} break
    detailed_placement
    set totals [tap_totals -placement]
  }
  return $totals
}

# slew over the tree's pins, on the global route and on placement
proc tree_slew {} {
  global block
  set worst 0.0
  set worst_pin ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set value [get_property [sta_pin $iterm] slew_max]
      if {$value ne "" && $value > $worst} {
        set worst $value
        set worst_pin [get_full_name [sta_pin $iterm]]
      }
    }
  }
  return [list $worst $worst_pin]
}
proc insertion_report {label} {
  global taps
  set values [lmap name [dict keys $taps] {tap_arrival $name}]
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match u_quadrant* [get_full_name $pin]]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value ne ""} {
      lappend sinks $value
    }
  }
  foreach pin [get_pins u_map_sram*/u_sram/clk*] {
    lappend sinks [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins u_quadrant*/core_clk] {
    lappend sinks [expr {[get_property $pin arrival_max_rise] + $::partition_delay}]
  }
  lassign [tree_slew] slew slew_pin
  puts [format "%s: insertion %.3f to %.3f ns at ss over the top's registers, SRAM pins and the partitions' flops by their view, skew %.3f ns; tap means %.3f to %.3f ns; worst tree slew %.3f ns at %s" \
    $label [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] \
    [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $slew $slew_pin]
}
