# routing resources, shared by the clock-tree stage, which balances on global-route estimates, and the global route
# every net between the spine and the SRAM rows crosses a row in the narrow channels beside its SRAMs, so met2 and the
# upper layers keep nearly all their tracks, and only met1 gives way to the cell pins
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.0
set_global_routing_layer_adjustment met5 0.0

# the tree builder's double spacing on its upper nets costs those channels more tracks than it saves in coupling; the
# scripted trunk keeps its rule
proc clear_clock_rules {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] ne "clock_trunk"} {
      $net setNonDefaultRule NULL
    }
  }
}

# the partitions own met1 to met4 inside their outlines, but their abstracts leave a ring free inside the edge, and the
# strip under each partition down to the die's edge holds no pin: a net that enters them is taking a detour round a
# partition. On T19's top the boundary merge's result clock ran down the channel beside u_quadrant2, along the ring
# under it on met1 and up the next channel (1,521 um of met1 and met2 for a 600 um span), and its four port
# registers came 0.78 ns after the mean. Each partition's column, from the die's edge to one routing cell below its
# pin edge, gets no tracks on met1 to met4; the column stops one routing cell inside the partition's sides, since the
# router blocks every cell that the region touches and the channels between partitions hold ports of the die's
# lower edge (with the full width, the scan ports beside the partitions lost their tracks and the global route ended
# in congestion), and met5 still crosses the partitions.
proc block_partition_columns {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "quadrant_matcher"} continue
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu) + 7.0}] [expr {[$die yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu) - 7.0}] [expr {[$box yMax] / double($dbu) - 7.0}]]
    foreach layer {met1 met2 met3 met4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    puts "routing resources: no met1 to met4 tracks in the column of [$inst getName] ([join $region {, }] um)"
  }
}
block_partition_columns
