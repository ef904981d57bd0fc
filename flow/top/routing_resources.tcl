# routing resources, shared by the clock-tree stage, which balances on global-route estimates, and the global route
# every net between the spine and the SRAM rows crosses a row in the narrow channels beside its SRAMs, so met2 and the
# upper layers keep nearly all their tracks, and only met1 gives way to the cell pins
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.0
set_global_routing_layer_adjustment met5 0.0

# the tree builder's double spacing on its upper nets costs those channels more tracks than it saves in coupling
proc clear_clock_rules {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
