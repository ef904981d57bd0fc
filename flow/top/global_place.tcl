set read_database 1
source $::env(FLOW_DIR)/libraries.tcl
read_stage $::env(TOP_BUILD)/4_scan.odb

read_flow_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# sram capture registers
# read data leaves the macro after the falling edge, so each capture register is put beside its own data pin
# before global placement: port 0 in the two rows below the south face, port 1 in the two rows above the north face
set halo [expr {round(15.0 * $dbu)}]
set capture {}
foreach inst [$block getInsts] {
  if {[regexp {^u_map_sram(\d)/port([01])_data\\\[(\d+)\\\]} [$inst getName] -> index port bit]} {
    dict lappend capture $index.$port [list $bit $inst]
  }
}

proc face_rows {sram_box port span_left span_right} {
  global block halo
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $span_left || [$box xMax] < $span_right} continue
    if {$port == 0 && [$box yMax] <= [$sram_box yMin] - $halo} {
      lappend candidates [list [expr {[$sram_box yMin] - [$box yMax]}] $row]
    } elseif {$port == 1 && [$box yMin] >= [$sram_box yMax] + $halo} {
      lappend candidates [list [expr {[$box yMin] - [$sram_box yMax]}] $row]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  return [list [lindex $candidates 0 1] [lindex $candidates 1 1]]
}

set placed_capture 0
dict for {key registers} $capture {
  lassign [split $key .] index port
  set sram [$block findInst "u_map_sram$index/u_sram"]
  set sram_box [$sram getBBox]

  set pins {}
  foreach iterm [$sram getITerms] {
    if {[regexp "^dout${port}\\\[(\\d+)\\\]$" [[$iterm getMTerm] getName] -> bit]} {
      set box [$iterm getBBox]
      dict set pins $bit [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }

  set targets {}
  foreach entry $registers {
    lassign $entry bit inst
    lappend targets [list [dict get $pins $bit] $inst]
  }
  set targets [lsort -integer -index 0 $targets]
  set span_left [expr {[lindex $targets 0 0] - round(20.0 * $dbu)}]
  set span_right [expr {[lindex $targets end 0] + round(20.0 * $dbu)}]
  set rows [face_rows $sram_box $port $span_left $span_right]
  if {[llength $rows] != 2 || [lindex $rows 1] eq ""} {
    error "no free rows beside the port $port data pins of u_map_sram$index"
  }

  # alternate bits between the two rows, and push right where neighbours would overlap
  set row_end [dict create 0 0 1 0]
  set order 0
  foreach target $targets {
    lassign $target pin_x inst
    set slot [expr {$order % 2}]
    set row [lindex $rows $slot]
    set site_width [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set width [[$inst getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, [dict get $row_end $slot])}]
    set x [expr {$origin + int(ceil(($x - $origin) / double($site_width))) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict set row_end $slot [expr {$x + $width}]
    incr order
    incr placed_capture
  }
}
puts "capture registers placed beside their data pins: $placed_capture"
if {$placed_capture != 512} {
  error "expected 512 capture registers, found $placed_capture"
}

# sram input registers
# each register that drives an input pin starts beside that pin, outside the capture rows on the south and north
# faces, so its wire to the macro is short and carries no antenna or slew miss; the placer then only refines it
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set core [$block getCoreArea]
set input_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
  set sram_box [$inst getBBox]
  set order 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match sky130_fd_sc_hd__sdf* [[[$other getInst] getMaster] getName]]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$driver getMaster] getWidth]
    set step [expr {($order % 2) * $row_height}]
    if {[$box yMin] == [$sram_box yMin]} {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$sram_box yMin] - $halo - 4 * $row_height - $step}]
    } elseif {[$box yMax] == [$sram_box yMax]} {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$sram_box yMax] + $halo + 3 * $row_height + $step}]
    } elseif {[$box xMin] == [$sram_box xMin]} {
      set x [expr {[$sram_box xMin] - $halo - $width - ($order % 2) * $width}]
      set y $pin_y
    } else {
      set x [expr {[$sram_box xMax] + $halo + ($order % 2) * $width}]
      set y $pin_y
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    dict set input_registers [$driver getName] $driver
    incr order
  }
}
puts "sram input registers placed beside their pins: [dict size $input_registers]"
if {[dict size $input_registers] != 8 * 55} {
  error "expected [expr {8 * 55}] sram input registers, found [dict size $input_registers]"
}

# global placement
set_placement_padding -global -left 2 -right 2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.55 -pad_left 2 -pad_right 2 -timing_driven

# the placer sees the notch only as a blockage, and left 81 cells in it, one of which legalization then could not
# bring back; each cell inside is moved 20 um past the nearer of the notch's two inner edges
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch $box
  }
}
if {$notch eq ""} {
  error "no blockage over the notch"
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  if {[$box xMax] > [$notch xMin] && [$box yMax] > [$notch yMin]} {
    if {[$box xMax] - [$notch xMin] < [$box yMax] - [$notch yMin]} {
      $inst setLocation [expr {[$notch xMin] - round(20.0 * $dbu) - [$box getDX]}] [$box yMin]
    } else {
      $inst setLocation [$box xMin] [expr {[$notch yMin] - round(20.0 * $dbu) - [$box getDY]}]
    }
    incr moved
  }
}
puts "cells moved out of the notch: $moved"

# the capture and input registers join legalization with the rest
dict for {key registers} $capture {
  foreach entry $registers {
    [lindex $entry 1] setPlacementStatus PLACED
  }
}
foreach inst [dict values $input_registers] {
  $inst setPlacementStatus PLACED
}

write_db $::env(TOP_BUILD)/5_1_global_place.odb
