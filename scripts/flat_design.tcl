# inputs
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF} {
  if {![file readable $::env($name)]} {
    puts "$label: missing input $name = $::env($name)"
    exit 1
  }
}

# libraries of the corner
# the SRAM has a typical view only, the SDC adds its extra derate
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set cell_lib [dict get {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
read_liberty $cell_libs/$cell_lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# both levels, linked at the top
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design tracklet_trigger
foreach partition $partitions {
  if {[llength [get_cells $partition/*]] < 1000} {
    puts "$label: $partition is not linked to the partition netlist"
    exit 1
  }
}

# parasitics of each level
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# annotation of every driver
# a driver that reaches no load (a spare Q_N, a clock tree load cell, an unused input) has no wire to
# extract, so only those may stay without parasitics
set annotation_report $reports/annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set annotation [read $channel]
close $channel
if {![regexp {^Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $annotation -> unannotated listing partial partial_listing]} {
  puts "$label: $session no annotation summary in $annotation_report"
  exit 1
}
set listed [lsearch -all -inline -not [split [string trim $listing] \n] {}]
if {[llength $listed] != $unannotated} {
  puts "$label: $session $annotation_report lists [llength $listed] of $unannotated unannotated drivers"
  exit 1
}

set unloaded 0
set without {}
foreach name $listed {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {[llength $pin] != 1 || $pin eq "NULL"} {
    puts "$label: $session unannotated driver $name is not one pin of the design"
    exit 1
  }
  set wires 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr wires
      }
    }
    $edges finish
  }
  if {$wires} {
    lappend without $name
  } else {
    incr unloaded
  }
}

# the partial list gives each driver on one line and its loads indented below it
set partly [regexp -all -inline -line {^ \S+$} $partial_listing]
puts "$label: $session drivers without parasitics [llength $without], partially annotated $partial, reaching no load $unloaded"
if {[llength $without] || $partial} {
  puts "$label: $session annotation fails at [string trim [lindex [concat $without $partly] 0]], see $annotation_report"
  exit 1
}
