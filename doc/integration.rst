==================================
Tracklet trigger integration notes
==================================

``tracklet_trigger`` is delivered as one hardened block in sky130hd. Its die is an L with the link
receiver in the notch at the northeast corner. It contains eight map SRAMs and four placements
(``u_quadrant0`` to ``u_quadrant3``, all R0) of one hardened partition, ``quadrant_matcher``. The top
routes on met1 to met5 with its power grid on met4 and met5, and the partition routes on met1 to met4
with power on met4. Function, ports and registers are given in the Tracklet trigger specification and
the Tracklet trigger interface document.

Every measured figure below names its run in the run records. Release 1.1 is run T32, one ``make signoff``
from a clean checkout at commit 813ff3f, which rebuilt T31's top with the same DEF, netlist and SPEFs and P13's
partition byte for byte, and whose scripts (C11) read C10's figures. The top's figures therefore come from T31 and
C10.
T31 is the routed top of a clean checkout at commit 503148b, and its ``signoff run --release`` and its
later ``signoff run --record`` at commit 813ff3f in that checkout read the same figures. C10 is the
project's flat scripts in the same checkout, on the routed and extracted top with the routed partition.
The partition's figures come from P13, the partition rebuilt in that checkout, whose databases and views
are P12's byte for byte. A figure that these runs do not report keeps the earlier run that measured it
(T13, C2, C3 or P2). Figures that depend on the SRAM's typical-only view are estimates, as listed in
section Estimates.

Release 1.2 in progress
=======================

Release 1.2 adds a source bit per trigger (TRIG_CONFIG_t bit 4) as an ECO on release 1.1's routed top. Software
that leaves the bit at 0 sees release 1.1's behaviour. Setting it makes trigger t sum the matched inner chips of
its classes without ghost suppression, with the same thresholds, prescaler and rate counter. Drivers that wrote
TRIG_CONFIG_t with bit 4 set on 1.1, where it was ignored and read 0, must clear it. The ECO'd top is built
(run E17) but its sign-off is still open, so every figure below is release 1.1's and the hand-off views are 1.1's.

Outline
=======

Coordinates are in um from the die's south-west corner.

======================  ===================================================================
Item                    Value
======================  ===================================================================
die vertices            (0, 0), (2250, 0), (2250, 1296), (1350, 1296), (1350, 2160), (0, 2160)
bounding box            2,250 x 2,160 um
notch                   x 1,350 to 2,250, y 1,296 to 2,160, 900 x 864 um (40% by 40%)
die area                4,082,400 um² for the L (sign-off reads the bounding box, 4,860,000 um²)
core                    10 um inside every die edge, the two notch edges included
top layers              signals met1 to met5, power met4 and met5
partition               443.44 x 443.36 um, signals met1 to met4, power met4
======================  ===================================================================

The top uses every layer from met1 to met5 over the whole L, so the parent routes nothing across it.
The notch belongs to the receiver. The top has no cell, wire or via in it, and its floorplan puts
routing obstructions on li1 to met5 and a placement blockage over the notch, because the router and
the power grid work on the bounding box. The core stays 10 um away from both notch edges, so the
receiver can use the notch up to its edges, where the frame pins and ``core_clk`` sit. The top's
LEF abstract covers the bounding box, so in it the notch is an obstruction on every layer.

Pins
====

Pins sit on the die edges, 0.14 x 1.0 um on met2 and 1.0 x 0.3 um on met3, each on a track of its
layer (0.46 and 0.68 um pitch). The positions below are set by the floorplan script. They were read from T31's
final DEF and are unchanged since T28's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 16 8 34 34 8

   * - Edge
     - Layer
     - Position (um)
     - Pins
     - Count
   * - notch west (x = 1,350)
     - met3
     - y 1,305.94 to 2,140.30
     - ``frame_valid``, ``frame_data[95:0]``
     - 97
   * - notch south (y = 1,296)
     - met2
     - x 1,353.09, 3 um east of the inner corner
     - ``core_clk``
     - 1
   * - notch south (y = 1,296)
     - met2
     - x 1,361.83 to 2,229.85
     - ``frame_start``, ``frame_data[191:96]``
     - 97
   * - south (y = 0)
     - met2
     - x 1,113.89 to 1,135.97, in the q1 to q2 channel
     - ``trig_valid``, ``trig_fire[7:0]``
     - 9
   * - south (y = 0)
     - met2
     - x 14.03 to 189.29, 640.55 to 662.63, 1,587.23 to 1,609.31 and 2,060.57 to 2,235.83
     - ``scan_in`` and ``scan_out`` bits [3:0], [7:4], [11:8] and [15:12], beside their partitions
     - 32
   * - west (x = 0)
     - met3
     - y 311.10 to 434.18
     - ``scan_in[24:16]``, ``scan_out[24:16]``
     - 18
   * - west (x = 0)
     - met3
     - y 459.34 to 467.50
     - ``core_rst_n``, ``test_mode``, ``scan_en``
     - 3
   * - west (x = 0)
     - met3
     - y 489.26 to 763.30
     - ``hclk``, ``hresetn`` and the AHB-Lite slave
     - 100

The top has 357 signal pins. The partition has 453, all on met2 along its north edge at two tracks
(0.92 um) each, with ``core_clk`` at its middle (x = 221.95 in the partition).

Clocks
======

Clock entry
-----------

=============  ================================================  ==========  ========  ==============================
Clock          Pin                                               func        shift     Relation
=============  ================================================  ==========  ========  ==============================
``core_clk``   notch south edge, met2, x 1,353.09                12.5 ns     50 ns     from the link receiver
``hclk``       west edge, met3, y 489.26                         20 ns       50 ns     asynchronous to ``core_clk``
=============  ================================================  ==========  ========  ==============================

``core_clk`` is distributed in two tiers. The first is a scripted trunk of ``clkbuf_16`` repeaters at most
450 um apart, routed with a double-width and double-spacing rule (``clock_trunk``). It starts at a root beside the
pin in the notch's inner corner, runs along both notch edges and down the corridor to the spine, and then both ways
along the spine, with 16 repeaters in T31. The ECO stage holds these wide wires as fixed special wiring for each of
its routes, so a round routes a trunk net again only when it has changed the net's pins.

The second tier is a set of taps, one for each partition, one for each SRAM port and one for each of 18 more
regions (T31). An SRAM port's region holds its wrapper's registers within 300 um of the pin, and every other region
is at most 400 um across by the centroids of its gates and registers. Each tap hangs from the trunk repeater that
gives it the shortest path, through a driver of its own, and a partition's tap is a driver above its clock pin.
Behind every other tap is a local tree of equal depth. The tap drives every clock gate of its region and one buffer
for the region's free registers, and each of these drives branch buffers and then leaf buffers over clusters of at
most 30 sinks within 100 um. Gated banks wider than 300 um are split, and each part gets a copy of its gate (31
copies). The tree of ``hclk`` is the tree builder's.

The taps are balanced by ``clkbuf_16`` stages in front of the early ones. A partition counts in this balance at the
arrival at its clock pin plus the insertion delay of its timing view (1.834 ns at ss). The balance is made in three
steps:

* at the tree stage, groups inside a region are padded to the region's latest group, and every tap is matched to
  the latest one, ``u_quadrant0`` (279 and then 11 stages in T31);
* after the global route, the taps that the route made early are matched again (6 stages in T31);
* in the first round of the ECO, the tree is timed on its extracted parasitics, and one stage goes in front of each
  tap whose earliest sink is more than 0.65 ns ahead of the latest sink of the block.

In T31 the ECO round put a stage in front of six taps (both ports of SRAM 7, port 0 of SRAMs 4 and 5, ``region13``
and ``region14``) and took the flat skew at ss from 0.799 ns to 0.651 ns. The later rounds of the ECO left 0.718 ns
on the final database (C10).

Port budgets are referred to the mean clock arrival at the block's registers, so the receiver and the fabric time
their side against the mean arrivals given in the last table of this section.

Insertion delay and skew
------------------------

Insertion delay is the late arrival of ``core_clk``, derates included, from the ``core_clk`` pin to
every flop and SRAM clock pin, timed flat on both levels with extracted parasitics. The limits are
6.0 ns and 0.8 ns at every corner.

.. list-table::
   :header-rows: 1
   :widths: 28 22 18 18 14

   * - Sinks
     - Insertion at ss (ns)
     - Skew at ss (ns)
     - Insertion at ff (ns)
     - Skew at ff (ns)
   * - top's own flops, 4,431
     - 4.783 to 5.473 (C10)
     - 0.690 (C10)
     - 1.795 to 2.006 (C10)
     - 0.210 (C10)
   * - ``u_quadrant0``, 1,740 flops
     - 5.051 to 5.420 (C10)
     - 0.369 (C10)
     - 1.887 to 2.051 (C10)
     - 0.165 (C10)
   * - ``u_quadrant1``, 1,740 flops
     - 4.985 to 5.353 (C10)
     - 0.369 (C10)
     - 1.858 to 2.023 (C10)
     - 0.165 (C10)
   * - ``u_quadrant2``, 1,740 flops
     - 4.964 to 5.333 (C10)
     - 0.369 (C10)
     - 1.849 to 2.014 (C10)
     - 0.165 (C10)
   * - ``u_quadrant3``, 1,740 flops
     - 4.756 to 5.125 (C10)
     - 0.369 (C10)
     - 1.784 to 1.948 (C10)
     - 0.165 (C10)
   * - SRAM clock pins, 16
     - 4.845 to 5.076 (C10)
     - 0.024 to 0.176 by SRAM (C10)
     - 1.838 to 1.922 (C10)
     - 0.001 to 0.068 by SRAM (C10)
   * - all 11,407 sinks
     - 5.473 at most (C10)
     - 0.718 (C10)
     - 2.051 at most (C10)
     - 0.268 (C10)

Both limits are met at both corners (C10). At ss the earliest sink is
``u_quadrant3/u_class_counter/outer_partial[60]`` at 4.756 ns and the latest
``u_map_sequencer/gen_spine[2].output_code[30]``, a gated register of the spine, at 5.473 ns, which leaves
0.082 ns of the skew limit. At ff the latest sink is ``u_quadrant0/beat_data[81]`` at 2.051 ns. Every placement
spreads its own flops by 0.369 ns at ss, the spread of the partition's own tree, so the earliest placement,
``u_quadrant3``, holds the earliest sink.

======  ==================  =============  ==================  =============
SRAM    Insertion at ss     Skew at ss     Insertion at ff     Skew at ff
======  ==================  =============  ==================  =============
0       4.900 to 5.076      0.176          1.853 to 1.922      0.068
1       4.895 to 5.032      0.136          1.862 to 1.908      0.045
2       4.942 to 4.965      0.024          1.872 to 1.874      0.001
3       4.845 to 4.880      0.035          1.838 to 1.845      0.006
4       4.897 to 4.964      0.066          1.870 to 1.892      0.022
5       4.922 to 4.996      0.074          1.872 to 1.899      0.027
6       4.954 to 5.031      0.077          1.868 to 1.901      0.033
7       4.852 to 4.890      0.038          1.847 to 1.863      0.016
======  ==================  =============  ==================  =============

All SRAM figures are in ns, over the SRAM's two clock pins, from run C10. Each SRAM clock pin sits on a leaf of its
port's tap, together with the port's registers (port 0 on the south face, port 1 on the north face).

Sign-off's view
---------------

Sign-off times each level on its own, the top with the partition's timing views. Its figures are the
mean arrival at the registers, to which the port budgets are referred.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ss
     - tt
     - ff
   * - top, ``core_clk`` mean arrival (ns)
     - 4.832 (T31)
     - 2.693 (T31)
     - 1.800 (T31)
   * - top, ``hclk`` mean arrival (ns)
     - 1.564 (T31)
     - 0.853 (T31)
     - 0.569 (T31)
   * - top, skew over its own sinks (ns)
     - 0.657 (T31)
     -
     -
   * - top, port-register skew of ``core_clk`` and ``hclk`` (ns), limits 0.5 and 0.6
     - 0.231 and 0.032 (T31)
     - 0.121 and 0.025 (T31)
     - 0.074 and 0.024 (T31)
   * - partition alone, ``core_clk`` mean arrival (ns)
     - 2.086 (P13)
     - 1.154 (P13)
     - 0.772 (P13)
   * - partition alone, skew (ns)
     - 0.352 (P13)
     -
     -
   * - partition alone, port-register skew (ns), limit 0.3
     - 0.170 (P13)
     - 0.111 (P13)
     - 0.078 (P13)

The clock slew at tt reaches 134 ps against 150 ps in the top (T31), and 115 ps in the partition
(P13). The port-register skew of ``core_clk`` meets its limit at every corner, worst at ss on
``u_map_sequencer/gen_spine[2].output_code[114]`` at 5.063 ns against the mean 4.832 ns (T31).

Resets
======

Both reset pins are active low and asserted asynchronously. Each must be held low for its minimum
length with both clocks running. The derivations are in the Tracklet trigger specification, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Reset
     - Release
     - Minimum low
     - Effect of this reset alone
   * - ``core_rst_n``
     - any time, through ``reset_sync`` in the core domain
     - 16 ``core_clk`` cycles (200 ns)
     - Every core register is cleared, the control registers and the partitions included, and the
       state is PAUSED after the release. Beats are ignored, ``trig_valid`` and ``trig_fire`` are 0
       from the assertion on, and bus transfers are answered with ERROR. The map SRAMs keep their
       contents.
   * - ``hresetn``
     - in step with ``hclk``, as AHB-Lite requires
     - 8 ``hclk`` cycles (160 ns)
     - The fabric end of the bridge is cleared and the core end follows. The outputs are
       ``ahb_hreadyout`` 1, ``ahb_hresp`` 0 and ``ahb_hrdata`` 0, and no transfer is taken.
       Triggering, registers and maps are unchanged, except that a write already taken by the core
       end is performed whole.

After ``hresetn`` rises, a transfer in the first ``hclk`` cycle is served. After ``core_rst_n``
rises, a transfer sampled 10 or more ``hclk`` cycles later is served, and an earlier one may get
ERROR. The partitions' reset ``rst_n`` is driven by the top, from the synchronized core reset through
one register, and needs nothing from the integrator. In shift mode both reset pins are held high.

``core_rst_n`` is bounded to one core period (12.5 ns) from its pin to its two synchronizers, and
``hresetn`` is an ``hclk`` input with a 9.0 ns budget whose recovery and removal are timed.

Partition budgets
=================

One set of port budgets serves all four placements, since they are one netlist with one set of
views. The values are input and output delays against the mean clock arrival at the partition's
registers, with a setup uncertainty of 0.375 ns and a hold uncertainty of 50 ps, a ``buf_4`` driver
and a 10 fF load on every port.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports
     - Mode
     - Max (ns)
     - Min (ns)
   * - ``frame_valid``, ``frame_slot``, ``frame_last``, ``frame_data``, ``map_valid``, ``map_group``,
       ``map_code``, ``rst_n``
     - func
     - 6.25
     - 0.0
   * - ``result_valid``, ``inner_count``, ``outer_count``, ``edge_low``, ``edge_high``,
       ``halo_low``, ``halo_high``
     - func
     - 6.25
     - 0.0
   * - ``scan_in``, ``scan_out``
     - func
     - 6.25
     - 0.0
   * - ``scan_in``, ``scan_out``
     - shift
     - 20.0
     - 0.0
   * - every functional port
     - shift
     - 25.0
     - 0.0

Every partition port is registered on both sides of the boundary with no logic between port and
flop, so each side gets half the 12.5 ns cycle. The setup uncertainty leaves 5.875 ns inside. Outside,
the spine register's clock-to-output, up to 0.6 mm of wire to the north edge and the 0.8 ns skew
allowance take about 2.3 ns at ss, which leaves 3.95 ns of the outside half as margin. The minimum is
0 ns. With -0.3 ns every one of the 443 functional ports missed hold in the placed partition and
repair added 443 buffers (run P2), so hold across the boundary is left to the top, which balances its
taps against the partition's insertion delay. In shift mode the scan ports keep the top's 20 ns
shift budget, and the functional ports get half of the 50 ns cycle.

Worst slack measured flat across the boundary of each placement, func mode, in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 8 19 19 19 19

   * - Placement
     - Corner
     - Setup into
     - Hold into
     - Setup out of
     - Hold out of
   * - ``u_quadrant0``
     - ss
     - 6.429 (C10)
     - 1.353 (C10)
     - 6.196 (C10)
     - 0.834 (C10)
   * - ``u_quadrant1``
     - ss
     - 7.128 (C10)
     - 1.457 (C10)
     - 6.826 (C10)
     - 0.538 (C10)
   * - ``u_quadrant2``
     - ss
     - 6.733 (C10)
     - 1.757 (C10)
     - 6.933 (C10)
     - 0.523 (C10)
   * - ``u_quadrant3``
     - ss
     - 7.178 (C10)
     - 1.597 (C10)
     - 6.485 (C10)
     - 0.380 (C10)
   * - ``u_quadrant0``
     - ff
     - 10.269 (C10)
     - 0.325 (C10)
     - 10.136 (C10)
     - 0.245 (C10)
   * - ``u_quadrant1``
     - ff
     - 10.448 (C10)
     - 0.363 (C10)
     - 10.347 (C10)
     - 0.147 (C10)
   * - ``u_quadrant2``
     - ff
     - 10.385 (C10)
     - 0.462 (C10)
     - 10.423 (C10)
     - 0.110 (C10)
   * - ``u_quadrant3``
     - ff
     - 10.568 (C10)
     - 0.446 (C10)
     - 10.250 (C10)
     - 0.048 (C10)

Setup and hold meet across every boundary at both corners (C10). The worst setup is +6.196 ns at ss
out of ``u_quadrant0``, on the partition's ``result_valid`` register into a copy of the boundary merge's
result clock gate (``u_boundary_merge/u_result_gate/u_cell_copy6``). The worst hold is +0.380 ns at ss and
+0.048 ns at ff out of ``u_quadrant3``, on the result registers into the boundary merge's held copies
(``u_quadrant3/u_class_counter/halo_high[11]`` to ``u_boundary_merge/held_halo_high[59]`` at both corners).
Before the partitions' columns were closed to the global router, hold out of ``u_quadrant0`` to ``u_quadrant2``
missed by up to 0.338 ns (C3 on T19). The partition alone meets its output budgets with +3.482 ns of setup at ss
and +0.183 ns of hold at ff (P13, equal to P12, paths to the output ports on its final database with extracted
parasitics).

Power
=====

The top's met5 straps continue into the parent's grid at the block edges, so each supply is fed at
both ends of every met5 strap. The top reaches each partition where its met5 straps cross the
partition's met4 supply pins, and each crossing is a via stack.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 60

   * - Level
     - Layer
     - Feed points
     - Position
   * - top
     - met5
     - VDD 156, VSS 158
     - Both ends of every 1.6 um met5 strap at 27.2 um pitch: x 11.12 at the west end, and x 1,347.40
       above y 1,296 or x 2,238.74 below it. VDD straps lie at y 38.08 to 2,132.48, VSS straps at
       y 24.48 to 2,146.08.
   * - partition
     - met4
     - VDD 240, VSS 256
     - The crossings of the top's met5 straps with the partition's 1.6 um met4 straps at 27.14 um pitch:
       15 VDD and 16 VSS columns by 16 rows, in partition coordinates VDD at y = 27.2 k and VSS at
       y = 13.6 + 27.2 k.

Static IR drop is limited to 3% per rail, shared as 2% at the top and 1% in the partition, because
the drops of the two levels add. It is analysed with ideal supplies at the feed points on the activity
of the workload run at tt.

===================  =====  ===============================  ===============================
Level                Share  VDD                              VSS
===================  =====  ===============================  ===============================
top                  2%     0.317%, 5.71 mV (T31)            0.304%, 5.47 mV (T31)
partition            1%     0.0118%, 0.213 mV (P13)          0.0071%, 0.128 mV (P13)
both, per rail       3%     0.329% (C10)                     0.311% (C10)
===================  =====  ===============================  ===============================

The worst top drop is at ``u_quadrant1`` (889.18, 232.56) on both rails (T31). The top's analysis
counts every SRAM at 5 mW with both ports reading every cycle, 40 mW for the eight, and loads each
partition with the 11.43 mW of its own workload run (P13). The top draws 146.7 mW, 110.5 mW of it in
the macros (T31).

Scan
====

Full scan covers both domains with 25 chains of at most 600 flops.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 30

   * - Chains
     - ``scan_in``, ``scan_out`` bits
     - Clock
     - Flops per chain
   * - partition q, four chains
     - 4q to 4q+3
     - ``core_clk``
     - 435 (C10)
   * - top core domain, seven chains
     - 16 to 22
     - ``core_clk``
     - 554 (C10)
   * - top core domain, one chain
     - 23
     - ``core_clk``
     - 553 (C10)
   * - top fabric domain, one chain
     - 24
     - ``hclk``
     - 96 (C10)

======  ===============  =============  =================  =================  =====================
Mode    ``test_mode``    ``scan_en``    ``core_clk``       ``hclk``           Reset pins
======  ===============  =============  =================  =================  =====================
func    0                0              12.5 ns            20 ns
shift   1                1              50 ns (20 MHz)     50 ns (20 MHz)     held high
======  ===============  =============  =================  =================  =====================

``test_mode`` and ``scan_en`` are static in each mode. In shift mode ``test_mode`` takes every reset
pin around its synchronizer, so the synchronizer flops shift without resetting their domain, and
``scan_en`` opens every clock gate. The two shift clocks come from unrelated sources. The scan ports
have 20 ns input and output budgets of the shift clock, chain 24 against ``hclk`` and the rest against
``core_clk``. The longest chain needs 554 shift cycles, 27.7 us at 20 MHz. The scan shift simulation
on the final netlists shifted 34,163 bits through all 25 chains of the top in 1,826 cycles, and
4,136 bits through the partition's four chains in 1,469 cycles, with no mismatch and no unknown (C10).

Hold buffers
============

The limit is under 8% of the standard-cell area of both levels, the partition counted four times.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 18 18

   * - Level
     - Hold buffers
     - Area (um²)
     - Standard cells (um²)
     - Share
   * - top
     - 595 (C10)
     - 5,972.0 (C10)
     - 305,997.2 (C10)
     -
   * - partition, each
     - 48, and 332 input delay cells (C10)
     - 480.5, and 3,323.2 in the delay cells (C10)
     - 105,728.9 (C10)
     -
   * - both levels
     - 595 at the top and 48 in each partition (C10)
     - 7,893.8, and 13,292.7 in the delay cells (C10)
     - 728,912.8 (C10)
     - 1.08%, 2.91% with the delay cells (C10)

The partition's input delay cells (``dlygate4sd3_1``) buffer its input pins and serve as their hold
delay as well.

Timing exceptions
=================

Both modes of the top carry the same six exceptions. The partition has none beyond its case analysis
on ``scan_en``. Sign-off counts 16 exceptions over both modes of the top, each with its reason and each matching a
path, with 6,938 excepted endpoints (T31), and 2 in the partition (P13).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Constraint
     - Reason
   * - ``set_max_delay 12.5 -ignore_clock_latency -from [get_ports core_rst_n]``
     - The core reset is asynchronous and reaches only the reset synchronizer and the level
       synchronizer, so one core period bounds it. In shift mode it drives the core registers' resets
       through the bypass and is still asynchronous to ``core_clk``.
   * - ``set_false_path -hold -from [get_ports core_rst_n]``
     - An asynchronous input has no hold relation, and the synchronizer stages absorb it.
   * - ``set_max_delay 12.5 -ignore_clock_latency`` from ``hclk`` to ``core_clk``
     - Every such path ends at a synchronizer or at a held register read only after a three-stage
       toggle, so one core period bounds it.
   * - ``set_false_path -hold`` from ``hclk`` to ``core_clk``
     - The clocks are asynchronous, so a hold relation between them has no meaning.
   * - ``set_max_delay 12.5 -ignore_clock_latency`` from ``core_clk`` to ``hclk``
     - Every such path ends at a synchronizer or at held read data sampled only after the acknowledge
       toggle, so one core period bounds it.
   * - ``set_false_path -hold`` from ``core_clk`` to ``hclk``
     - The clocks are asynchronous, so a hold relation between them has no meaning.
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en`` (top), ``scan_en`` (partition)
     - They fix the mode, 0 in func and 1 in shift.

Setup meets on the top, +0.260 ns at ss from ``hresetn`` into the fabric synchronizer (T31 and C10).
The one failing setup endpoint of an earlier database lay under the ``hclk`` to ``core_clk`` bound:
from ``u_ahb_bridge/request_address[5]`` through the register read multiplexer to
``u_ahb_bridge/core_held_data[0]``, 12.687 ns against 12.112 ns required, slack -0.575 ns at ss (T13
and C2).

Beside the SDC, the top's sign-off configuration holds the SRAM address and mask pins to the SDC's
1.0 ns slew limit, because the SRAM view sets 0.04 ns there, the last point of its own tables, which
no kit cell can drive.

Estimates
=========

The SRAM macro has a typical view only, so every figure that rests on it is an estimate. Its own
delays carry an on-chip variation derate of 10% instead of the 5% of the kit's cells, at every
corner. The following figures of this document are estimates for that reason:

* the setup and hold of every path into or out of an SRAM, above all the read from the falling edge
  into the capture register with half a cycle (5.875 ns after the setup uncertainty), and the SRAM's
  minimum period check;
* the arrivals at the SRAM clock pins and the skew to them, which load the tree with the typical
  view's pin capacitance;
* the slew on the SRAM address and mask pins, judged against the SDC's 1.0 ns in place of the view's
  own limit;
* the top's power and IR drop, where each SRAM counts as the 5 mW assumed above plus what its view
  states.

The flat scripts find 1,531 drivers in each session that reach no load and so carry no parasitics
(C10). They are unused ``Q_N`` outputs, the outputs of the clock tree's load cells, tie outputs, the
unread AHB-Lite inputs and the last trunk repeater at each end of the spine (``clock_spine_west_2`` and
``clock_spine_east_2``), whose output nets have no load. The scripts fail on any driver that reaches a
load without parasitics or with part of them, and found none (C10).
