==================================
Tracklet trigger integration notes
==================================

``tracklet_trigger`` is delivered as one hardened block in sky130hd. Its die is an L with the link
receiver in the notch at the northeast corner. It contains eight map SRAMs and four placements
(``u_quadrant0`` to ``u_quadrant3``, all R0) of one hardened partition, ``quadrant_matcher``. The top
routes on met1 to met5 with its power grid on met4 and met5, and the partition routes on met1 to met4
with power on met4. Function, ports and registers are given in the Tracklet trigger specification and
the Tracklet trigger interface document.

Every measured figure below names its run in the run records: T27 (``make signoff`` from a clean
checkout at commit 91b7b6c, the top's sign-off run in it) and C7 (the project's flat scripts in the
same checkout, on the routed and extracted top with the routed partition) for the top, and P10 (the
partition's sign-off run in the same checkout, whose database is P9's byte for byte) for the
partition. A figure that the final runs do not report keeps the earlier run that measured it (T13,
C2, C3 or T19). The partition's output budgets come from P12, with the input diodes of the work
after release 1.0, and the pin positions from T28's floorplan, where they are unchanged. Figures that depend on the SRAM's typical-only view are estimates, as listed in section
Estimates.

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
layer (0.46 and 0.68 um pitch). The positions below are set by the floorplan script, and were read from run T28's floorplan
database, where they are those of run T19's final DEF.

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
     - 5.427 to 6.257 (C7)
     - 0.829 (C7)
     - 1.958 to 2.226 (C7)
     - 0.268 (C7)
   * - ``u_quadrant0``, 1,740 flops
     - 5.702 to 6.062 (C7)
     - 0.360 (C7)
     - 2.055 to 2.186 (C7)
     - 0.132 (C7)
   * - ``u_quadrant1``, 1,740 flops
     - 5.780 to 6.141 (C7)
     - 0.360 (C7)
     - 2.077 to 2.209 (C7)
     - 0.132 (C7)
   * - ``u_quadrant2``, 1,740 flops
     - 5.850 to 6.210 (C7)
     - 0.360 (C7)
     - 2.098 to 2.230 (C7)
     - 0.132 (C7)
   * - ``u_quadrant3``, 1,740 flops
     - 5.666 to 6.026 (C7)
     - 0.360 (C7)
     - 2.044 to 2.176 (C7)
     - 0.132 (C7)
   * - SRAM clock pins, 16
     - 5.439 to 5.985 (C7)
     - 0.546 (C7)
     - 1.908 to 2.143 (C7)
     - 0.235 (C7)
   * - all 11,407 sinks
     - 6.257 at most (C7)
     - 0.829 (C7)
     - 2.230 at most (C7)
     - 0.322 (C7)

At ss the insertion delay misses the limit by 0.257 ns and the skew by 0.029 ns (C7), both on the
top's own leaves. The earliest sink is ``u_map_sram7/address1[7]``, one of the SRAM input registers
beside their pins, and the latest ``u_map_sequencer/gen_spine[2].output_code[4]``, behind a gated
branch of the spine. At ff both are within their limits (C7).

======  ==================  =============  ==================  =============
SRAM    Insertion at ss     Skew at ss     Insertion at ff     Skew at ff
======  ==================  =============  ==================  =============
0       5.598 to 5.820      0.222          1.975 to 2.078      0.103
1       5.650 to 5.748      0.098          1.989 to 2.043      0.053
2       5.439 to 5.899      0.459          1.908 to 2.099      0.191
3       5.669 to 5.930      0.262          1.989 to 2.098      0.110
4       5.858 to 5.874      0.016          2.083 to 2.092      0.009
5       5.838 to 5.985      0.147          2.090 to 2.143      0.052
6       5.605 to 5.973      0.368          2.020 to 2.129      0.109
7       5.591 to 5.688      0.097          2.016 to 2.033      0.017
======  ==================  =============  ==================  =============

All SRAM figures are in ns, over the SRAM's two clock pins, from run C7. Each SRAM clock pin has a driver of its own on the clock net of its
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
     - 5.637 (T27)
     - 3.082 (T27)
     - 1.998 (T27)
   * - top, ``hclk`` mean arrival (ns)
     - 1.564 (T27)
     - 0.852 (T27)
     - 0.568 (T27)
   * - top, skew over its own sinks (ns)
     - 0.790 (T27)
     -
     -
   * - top, port-register skew of ``core_clk`` and ``hclk`` (ns), limits 0.5 and 0.6
     - 0.463 and 0.023 (T27)
     - 0.227 and 0.035 (T27)
     - 0.132 and 0.030 (T27)
   * - partition alone, ``core_clk`` mean arrival (ns)
     - 2.063 (P10)
     - 1.141 (P10)
     - 0.763 (P10)
   * - partition alone, skew (ns)
     - 0.342 (P10)
     -
     -
   * - partition alone, port-register skew (ns), limit 0.3
     - 0.161 (P10)
     - 0.068 (P10)
     - 0.037 (P10)

The clock slew at tt reaches 122 ps against 150 ps in the top (T27), and 119 ps in the partition
(P10). The port-register skew of ``core_clk`` meets its limit at every corner, worst at ss on
``u_frame_input/data_in[173]`` at 5.175 ns against the mean 5.637 ns (T27).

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
     - 6.358 (C7)
     - 1.455 (C7)
     - 6.021 (C7)
     - 0.463 (C7)
   * - ``u_quadrant1``
     - ss
     - 7.383 (C7)
     - 1.354 (C7)
     - 6.482 (C7)
     - 0.461 (C7)
   * - ``u_quadrant2``
     - ss
     - 6.826 (C7)
     - 1.351 (C7)
     - 6.369 (C7)
     - 0.469 (C7)
   * - ``u_quadrant3``
     - ss
     - 7.088 (C7)
     - 1.352 (C7)
     - 5.984 (C7)
     - 0.386 (C7)
   * - ``u_quadrant0``
     - ff
     - 10.275 (C7)
     - 0.347 (C7)
     - 10.024 (C7)
     - 0.137 (C7)
   * - ``u_quadrant1``
     - ff
     - 10.583 (C7)
     - 0.319 (C7)
     - 10.176 (C7)
     - 0.120 (C7)
   * - ``u_quadrant2``
     - ff
     - 10.479 (C7)
     - 0.333 (C7)
     - 10.203 (C7)
     - 0.118 (C7)
   * - ``u_quadrant3``
     - ff
     - 10.494 (C7)
     - 0.349 (C7)
     - 10.066 (C7)
     - 0.099 (C7)

Setup and hold meet across every boundary at both corners (C7). The worst setup is +5.984 ns at ss
out of ``u_quadrant3``, on the partition's ``result_valid`` register into the boundary merge's result
clock gate. The worst hold is +0.386 ns at ss and +0.099 ns at ff out of ``u_quadrant3``, on the
result registers into the boundary merge's held copies (``u_quadrant3/u_class_counter/edge_high[4]``
to ``u_boundary_merge/held_edge_high[52]`` at ss). Before the partitions' columns were closed to the
global router, hold out of ``u_quadrant0`` to ``u_quadrant2`` missed by up to 0.338 ns (C3 on T19).
The partition alone meets its output budgets with +3.482 ns of setup at ss and +0.183 ns of hold at ff
(P12, paths to the output ports on its final database with extracted parasitics).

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
top                  2%     0.321%, 5.78 mV (T27)            0.311%, 5.59 mV (T27)
partition            1%     0.0077%, 0.139 mV (P10)          0.0079%, 0.142 mV (P10)
both, per rail       3%     0.329% (C7)                      0.318% (C7)
===================  =====  ===============================  ===============================

The worst top drop is at ``u_quadrant1`` (889.18, 232.56) on both rails (T27). The top's analysis
counts every SRAM at 5 mW with both ports reading every cycle, 40 mW for the eight, and loads each
partition with the 11.40 mW of its own workload run (P10). The top draws 146.9 mW, 110.4 mW of it in
the macros (T27).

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
     - 435 (C7)
   * - top core domain, seven chains
     - 16 to 22
     - ``core_clk``
     - 554 (C7)
   * - top core domain, one chain
     - 23
     - ``core_clk``
     - 553 (C7)
   * - top fabric domain, one chain
     - 24
     - ``hclk``
     - 96 (C7)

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
4,136 bits through the partition's four chains in 1,469 cycles, with no mismatch and no unknown (C7).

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
     - 1,248 (C7)
     - 12,570.8 (C7)
     - 319,367.5 (C7)
     -
   * - partition, each
     - none, and 333 input delay cells (C7)
     - 3,333.2 in the delay cells (C7)
     - 104,930.6 (C7)
     -
   * - both levels
     - 1,248 (C7)
     - 12,570.8 (C7)
     - 739,090.1 (C7)
     - 1.70%, 3.50% with the delay cells (C7)

The partition's input delay cells (``dlygate4sd3_1``) buffer its input pins and serve as their hold
delay as well.

Timing exceptions
=================

Both modes of the top carry the same six exceptions. The partition has none beyond its case analysis
on ``scan_en``. Sign-off counts 16 exceptions over both modes of the top, each with its reason and each matching a
path, with 6,852 excepted endpoints (T27), and 2 in the partition (P10).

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

Setup meets on the top, +0.276 ns at ss (T27 and C7). The one failing setup endpoint of the earlier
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
(C7). None of them has a net (unused ``Q_N`` outputs, the outputs of the clock tree's load cells,
tie outputs and the unread AHB-Lite inputs). The scripts fail on any driver that reaches a load
without parasitics or with part of them, and found none (C7).
