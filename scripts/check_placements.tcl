set corner $::env(PLACEMENT_CORNER)
set partitions {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}

foreach name {TOP_DATABASE TOP_SPEF PARTITION_LIB} {
  if {![file readable $::env($name)]} {
    puts "placements: missing input $name = $::env($name)"
    exit 1
  }
}

# libraries of the corner, the partition as its timing model
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/[dict get {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $::env(PARTITION_LIB)
read_db $::env(TOP_DATABASE)

# one master for every placement, none turned
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set masters {}
set failed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match quadrant_matcher* $master] && $name ni $partitions} continue
  dict lappend masters $master $name
  lassign [$inst getOrigin] x y
  puts [format "placements: %s database %s of %s at (%.3f, %.3f) um, %s, %s" $corner $name $master \
    [expr {$x / double($units)}] [expr {$y / double($units)}] [$inst getOrient] [$inst getPlacementStatus]]
  if {[$inst getOrient] ne "R0"} {
    puts "placements: $corner database $name is placed at [$inst getOrient], not R0"
    set failed 1
  }
}
if {[dict keys $masters] ne "quadrant_matcher" || [lsort [dict get $masters quadrant_matcher]] ne $partitions} {
  puts "placements: $corner database places [dict size $masters] masters ($masters), quadrant_matcher alone at $partitions expected"
  exit 1
}
if {$failed} {
  exit 1
}

# the partition's own insertion from its timing model, the latest clock tree path
set channel [open $::env(PARTITION_LIB)]
set liberty [read $channel]
close $channel
set paths [regexp -all -inline {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $liberty]
if {[llength $paths] != 2} {
  puts "placements: $corner $::env(PARTITION_LIB) holds [expr {[llength $paths] / 2}] latest clock tree paths, one expected"
  exit 1
}
set own_insertion [lindex $paths 1]

# core clock arrival at each placement, late with derates
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/tracklet_trigger.func.sdc
set_propagated_clock [all_clocks]
set arrivals {}
foreach partition $partitions {
  set arrival [get_property [get_pins $partition/core_clk] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "placements: $corner no core_clk arrival at $partition/core_clk ($arrival)"
    exit 1
  }
  lappend arrivals $arrival
  puts [format "placements: %s %s core_clk arrival %6.3f ns, with the partition's own insertion (%.3f ns) %6.3f ns" \
    $corner $partition $arrival $own_insertion [expr {$arrival + $own_insertion}]]
}
set arrivals [lsort -real $arrivals]
puts [format "placements: %s arrivals spread over %.3f ns" $corner [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
puts "placements: $corner complete"
