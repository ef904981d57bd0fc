==================================
Tracklet trigger integration notes
==================================

``tracklet_trigger`` is delivered as one hardened block in sky130hd. Its die is an L with the link
receiver in the notch at the northeast corner. It contains eight map SRAMs and four placements
(``u_quadrant0`` to ``u_quadrant3``, all R0) of one hardened partition, ``quadrant_matcher``. The top
routes on met1 to met5 with its power grid on met4 and met5, and the partition routes on met1 to met4
with power on met4. Function, ports and registers are given in the Tracklet trigger specification and
the Tracklet trigger interface document.

Every measured figure below names its run in the run records: T19 (routed top from a clean checkout,
its sign-off run) and C3 (the project's flat scripts on the routed and extracted top with the routed
partition) for the top, and P7 (sign-off of the routed partition) for the partition. A figure that
the final runs do not report keeps the earlier run that measured it, T13 or C2. Figures that depend
on the SRAM's typical-only view are estimates, as listed in section Estimates. The top of run T24,
routed later with the partitions' columns closed to the global router, has not been written into
these tables; its figures (clock arrival 5.642 ns mean and port skew 0.465 ns at ss, flat insertion
6.254 ns and skew 0.823 ns, power 146.9 mW with each placement at 11.40 mW) are in the run records,
runs T24, C5 and C6.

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
layer (0.46 and 0.68 um pitch). The positions below are those of the final DEF of run T19 and are set
by the floorplan script.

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

A scripted trunk takes ``core_clk`` from its pin down the strip under the notch and through the
corridor to the spine, and along the spine to the clock pin of each partition. Every branch is
padded to the arrival at q0, the farthest placement. The top's leaf trees, the SRAM clocks among them,
are built against the partition's own insertion delay. Port budgets are referred to the mean clock
arrival at the block's registers, so the receiver and the fabric time their side against the mean
arrivals given in the last table of this section.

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
     - 5.325 to 6.929 (C3)
     - 1.604 (C3)
     - 1.923 to 2.445 (C3)
     - 0.522 (C3)
   * - ``u_quadrant0``, 1,740 flops
     - 5.699 to 6.060 (C3)
     - 0.360 (C3)
     - 2.063 to 2.195 (C3)
     - 0.132 (C3)
   * - ``u_quadrant1``, 1,740 flops
     - 5.759 to 6.120 (C3)
     - 0.360 (C3)
     - 2.077 to 2.209 (C3)
     - 0.132 (C3)
   * - ``u_quadrant2``, 1,740 flops
     - 5.778 to 6.138 (C3)
     - 0.360 (C3)
     - 2.078 to 2.209 (C3)
     - 0.132 (C3)
   * - ``u_quadrant3``, 1,740 flops
     - 5.619 to 5.979 (C3)
     - 0.360 (C3)
     - 2.032 to 2.164 (C3)
     - 0.132 (C3)
   * - SRAM clock pins, 16
     - 5.448 to 6.070 (C3)
     - 0.622 (C3)
     - 1.897 to 2.160 (C3)
     - 0.263 (C3)
   * - all 11,407 sinks
     - 6.929 at most (C3)
     - 1.604 (C3)
     - 2.445 at most (C3)
     - 0.547 (C3)

At ss the insertion delay misses the limit by 0.929 ns and the skew by 0.804 ns (C3), both on the
top's own leaves. The earliest sink is ``u_map_sram3/address1[7]`` and the latest
``u_boundary_merge/held_inner[5]``, one of the boundary-merge registers above the partitions. At ff
both are within their limits (C3).

======  ==================  =============  ==================  =============
SRAM    Insertion at ss     Skew at ss     Insertion at ff     Skew at ff
======  ==================  =============  ==================  =============
0       5.592 to 5.967      0.375          1.959 to 2.124      0.165
1       5.580 to 6.018      0.438          1.947 to 2.137      0.189
2       5.448 to 5.876      0.428          1.897 to 2.094      0.196
3       5.676 to 5.918      0.242          1.979 to 2.086      0.107
4       5.779 to 5.793      0.014          2.031 to 2.038      0.007
5       5.912 to 6.070      0.158          2.102 to 2.160      0.059
6       5.538 to 5.928      0.390          1.995 to 2.118      0.123
7       5.505 to 5.701      0.196          1.983 to 2.040      0.057
======  ==================  =============  ==================  =============

All SRAM figures are in ns, over the SRAM's two clock pins, from run C3. Each SRAM clock pin has a driver of its own on the clock net of its
capture registers (port 0 on the south face, port 1 on the north face), padded to the mean arrival of
the top's leaves at the tree stage.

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
     - 5.655 (T19)
     - 3.089 (T19)
     - 2.000 (T19)
   * - top, ``hclk`` mean arrival (ns)
     - 1.593 (T13)
     - 0.867 (T13)
     - 0.577 (T13)
   * - top, skew over its own sinks (ns)
     - 1.527 (T19)
     -
     -
   * - top, port-register skew of ``core_clk`` and ``hclk`` (ns), limits 0.5 and 0.6
     - 0.781 (T19) and 0.052 (T13)
     - 0.184 and 0.031 (T13)
     - 0.113 and 0.023 (T13)
   * - partition alone, ``core_clk`` mean arrival (ns)
     - 2.063 (P7)
     - 1.141 (P7)
     - 0.763 (P7)
   * - partition alone, skew (ns)
     - 0.342 (P7)
     -
     -
   * - partition alone, port-register skew (ns), limit 0.3
     - 0.161 (P7)
     - 0.068 (P7)
     - 0.037 (P7)

The clock slew at tt reaches 121 ps against 150 ps in the top (T19), and 119 ps in the partition
(P7). The port-register skew of ``core_clk`` misses its limit at ss on 4 of the top's 218 port
registers, worst ``u_boundary_merge/held_inner[49]`` at 6.437 ns against the mean 5.655 ns (T19).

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
leaf trees against the partition's insertion delay. In shift mode the scan ports keep the top's 20 ns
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
     - 6.479 (C3)
     - 1.412 (C3)
     - 6.064 (C3)
     - -0.338 (C3)
   * - ``u_quadrant1``
     - ss
     - 7.506 (C3)
     - 1.509 (C3)
     - 6.569 (C3)
     - -0.331 (C3)
   * - ``u_quadrant2``
     - ss
     - 6.726 (C3)
     - 1.341 (C3)
     - 6.570 (C3)
     - -0.237 (C3)
   * - ``u_quadrant3``
     - ss
     - 6.622 (C3)
     - 1.299 (C3)
     - 6.166 (C3)
     - 0.125 (C3)
   * - ``u_quadrant0``
     - ff
     - 10.318 (C3)
     - 0.345 (C3)
     - 10.034 (C3)
     - -0.136 (C3)
   * - ``u_quadrant1``
     - ff
     - 10.613 (C3)
     - 0.343 (C3)
     - 10.201 (C3)
     - -0.150 (C3)
   * - ``u_quadrant2``
     - ff
     - 10.456 (C3)
     - 0.326 (C3)
     - 10.257 (C3)
     - -0.129 (C3)
   * - ``u_quadrant3``
     - ff
     - 10.392 (C3)
     - 0.329 (C3)
     - 10.111 (C3)
     - 0.022 (C3)

Setup meets across every boundary, worst +6.064 ns at ss out of ``u_quadrant0`` (C3). Hold out of
``u_quadrant0`` to ``u_quadrant2`` misses at both corners, worst -0.338 ns at ss (C3), on the path
from the partition's ``inner_count`` result register (``u_quadrant0/u_class_counter/inner_count[4]``)
to ``u_boundary_merge/held_inner[4]``, whose clock leaf is among the latest of the top. The partition
alone meets its output budgets with +3.402 ns of setup at ss and +0.217 ns of hold at ff (P7).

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
top                  2%     0.257%, 4.62 mV (T19)            0.256% (C3)
partition            1%     0.0071%, 0.128 mV (P7)           0.0071%, 0.128 mV (P7)
both, per rail       3%     0.264% (C3)                      0.263% (C3)
===================  =====  ===============================  ===============================

The worst top drop is at ``u_map_sram2`` (839.73, 981.95) on both rails (T13). The top's analysis
counts every SRAM at 5 mW with both ports reading every cycle, 40 mW for the eight, and loads each
partition with the 7.117 mW of its own workload run (P7). The top draws 129.8 mW, 93.3 mW of it in the
macros (T19).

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
     - 435 (C3)
   * - top core domain, seven chains
     - 16 to 22
     - ``core_clk``
     - 554 (C3)
   * - top core domain, one chain
     - 23
     - ``core_clk``
     - 553 (C3)
   * - top fabric domain, one chain
     - 24
     - ``hclk``
     - 96 (C3)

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
4,136 bits through the partition's four chains in 1,469 cycles, with no mismatch and no unknown (C3).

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
     - 1,175 (C3)
     - 11,817.6 (C3)
     - 317,069.1 (C3)
     -
   * - partition, each
     - none, and 333 input delay cells (C3)
     - 3,333.2 in the delay cells (C3)
     - 104,930.6 (C3)
     -
   * - both levels
     - 1,175 (C3)
     - 11,817.6 (C3)
     - 736,791.6 (C3)
     - 1.60%, 3.41% with the delay cells (C3)

The partition's input delay cells (``dlygate4sd3_1``) buffer its input pins and serve as their hold
delay as well.

Timing exceptions
=================

Both modes of the top carry the same six exceptions. The partition has none beyond its case analysis
on ``scan_en``. Sign-off counts 16 exceptions over both modes of the top (T13), with 6,888
excepted endpoints (T19), and 2 in the partition, with no excepted endpoint (P7).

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

Setup meets on the top, +0.301 ns at ss (T19 and C3). The one failing setup endpoint of the earlier
database lay under the ``hclk`` to ``core_clk`` bound: from ``u_ahb_bridge/request_address[5]``
through the register read multiplexer to ``u_ahb_bridge/core_held_data[0]``, 12.687 ns against
12.112 ns required, slack -0.575 ns at ss (T13 and C2).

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

The flat scripts find 1,900 drivers in each session that reach no load and so carry no parasitics
(C3). None of them has a net (unused ``Q_N`` outputs, the outputs of the clock tree's load cells,
tie outputs and the unread AHB-Lite inputs). The scripts fail on any driver that reaches a load
without parasitics or with part of them, and found none (C3).
