read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

# abstract
# a level whose flow writes none gets one here, over its bounding box on every layer it uses
if {[info exists ::env(VIEWS_ABSTRACT)]} {
  set abstract $::env(VIEWS_ABSTRACT)
} else {
  file mkdir $::env(VIEWS_WORK)
  set abstract $::env(VIEWS_WORK)/[$block getName].lef
  write_abstract_lef -bloat_occupied_layers $abstract
}

# antenna areas of the library pins
set pin_areas {}
foreach lef $::env(VIEWS_ANTENNA_LEFS) {
  set stream [open $lef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)\s*(LAYER\s+\S+\s*)?;} $line -> kind value]} {
      if {![dict exists $pin_areas $macro $pin $kind] || $value > [dict get $pin_areas $macro $pin $kind]} {
        dict set pin_areas $macro $pin $kind $value
      }
    }
  }
  close $stream
}

# gate and diffusion area behind each port, from the cells on its net
# the router of the next level sees the gates inside only through these areas
set port_areas {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set areas {GATE 0.0 DIFF 0.0}
  foreach iterm [$net getITerms] {
    set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    if {![dict exists $pin_areas {*}$key]} continue
    dict for {kind value} [dict get $pin_areas {*}$key] {
      dict set areas $kind [expr {[dict get $areas $kind] + $value}]
    }
  }
  dict set port_areas [$bterm getName] $areas
}

# abstract with the areas after each pin's direction
set source [open $abstract]
set target [open $::env(VIEWS_LEF) w]
set pin ""
set annotated 0
while {[gets $source line] >= 0} {
  puts $target $line
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {[regexp {^\s*DIRECTION\s} $line] && [dict exists $port_areas $pin]} {
    dict for {kind value} [dict get $port_areas $pin] {
      if {$value > 0.0} {
        puts $target [format "    ANTENNA%sAREA %.6f ;" $kind $value]
      }
    }
    incr annotated
  }
}
close $source
close $target
puts "antenna areas on $annotated of [llength [$block getBTerms]] pins"

# netlist with supply pins
# fill cells hold no device, taps and decaps stay
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $::env(VIEWS_POWER_NETLIST)
