Project scripts on the global-routed top
========================================

The project's own scripts (``make check-hold-buffers check-clock-tree check-flat-timing check-scan-shift
check-reset-sim``) ran on the top's global-routed database of run T5 (commit bfb2b4b) with the routed partition of
run P6 (commit 5334357), scripts at commit 1879459. Wires of both levels are estimated from the placement and global
route, not extracted, so every figure here is an estimate until the top is routed. The IR budget did not run, since
the top has no whole sign-off run yet.

.. list-table::
   :header-rows: 1

   * - script
     - result
     - limit
     - verdict
   * - hold-buffer share, both levels (partition four times)
     - 2.64%, top 1,966 hold buffers of 19,231 um2; 4.47% with the partition's input delay cells
     - under 8%
     - pass
   * - flat core clock insertion delay at ss
     - 5.980 ns (SRAM 0 port 0)
     - 6.0 ns
     - pass, 20 ps of margin
   * - flat core clock skew at ss
     - 0.910 ns, ``u_quadrant3/u_class_counter/outer_partial[16]`` to ``u_map_sram0/u_sram/clk0``
     - 0.8 ns
     - fail
   * - flat core clock insertion delay and skew at ff
     - 2.309 ns, skew 0.344 ns
     - 6.0 and 0.8 ns
     - pass
   * - flat setup at ss, func and shift
     - WNS -0.017 ns, TNS -0.017 ns
     - 0
     - fail
   * - flat hold at ff, func and shift
     - WNS -0.082 ns, TNS -0.285 ns
     - 0
     - fail
   * - scan shift, partition alone
     - 4 chains of 435, 4,136 bits compared, 0 mismatches, 0 unknown
     - 0
     - pass
   * - scan shift, assembled top
     - 25 chains of 96 to 554, 34,163 bits compared, 0 mismatches, 0 unknown
     - 0
     - pass
   * - four-state reset simulation
     - core, fabric and both resets, 0 unknown control outputs
     - 0
     - pass

Insertion delay at ss by group:

.. list-table::
   :header-rows: 1

   * - sinks
     - insertion (ns)
     - skew within (ns)
   * - top's own flops, 4,431
     - 5.181 to 5.967
     - 0.785
   * - SRAM clock pins, 16
     - 5.653 to 5.980
     - 0.327
   * - u_quadrant0 to u_quadrant3, 1,740 each
     - 5.070 to 5.520
     - 0.329 each

The SRAM clock pins are the latest sinks and the partition flops the earliest, so the skew comes from hanging
the SRAM clocks on their capture trees, 0.4 to 0.5 ns after the partitions. The worst boundary paths in each
placement have margin (setup into a partition at least 6.6 ns, hold out of one at least 0.81 ns at ss).

Each script was seen to fail on a bad input (``make check-scripts-fail``): a boundary net into u_quadrant1 with
1,000 times its capacitance, a clock route to u_quadrant0 1,000 times slower, 3,000 added hold cells, a chain cut at
flop 100, the input of the ``ahb_hresp`` driver left open, and a missing sign-off report.

Project scripts on the routed design (run C2)
=============================================

``make check-hold-buffers check-scan-shift check-reset-sim check-flat-timing check-clock-tree check-ir-budget`` at
commit e7b8fe8 on the final databases of both levels: the top of run T13 (``6_final.odb``, netlist ``6_final.v``,
sign-off's extracted SPEF per corner) and the partition of runs P6 and P7 (its views' netlist and SPEF, read for
each of the four instances). Every figure here is from extracted wires.

.. list-table::
   :header-rows: 1

   * - script
     - result
     - limit
     - verdict
   * - hold-buffer share, both levels (partition four times)
     - 1.80%, top 1,317 hold buffers of 13,208 um2; 3.62% with the partition's 333 input delay cells
     - under 8%
     - pass
   * - flat setup at ss, func and shift
     - WNS -0.575 ns, TNS -0.575 ns, ``u_ahb_bridge/request_address[5]`` to ``u_ahb_bridge/core_held_data[0]``
     - 0
     - fail
   * - flat hold at ff, func and shift
     - WNS -0.022 ns, TNS -0.022 ns, ``trig_fire[7]`` to the scan pin of ``u_frame_input/gen_feed[0].data_held[95]``
     - 0
     - fail
   * - flat hold at ss and setup at ff
     - +0.060 ns and +2.598 ns
     - 0
     - pass
   * - flat core clock insertion delay at ss
     - 6.535 ns (``u_map_sram3/port0_data[0]``)
     - 6.0 ns
     - fail
   * - flat core clock skew at ss
     - 1.236 ns, ``u_map_sram4/wdata0[24]`` to ``u_map_sram3/port0_data[0]``
     - 0.8 ns
     - fail
   * - flat core clock insertion delay and skew at ff
     - 2.324 ns, skew 0.426 ns
     - 6.0 and 0.8 ns
     - pass
   * - IR budget per rail, both levels
     - VDD 0.260%, VSS 0.258% (top 0.252% of its 2% share, partition 0.007% of its 1%)
     - 3%
     - pass
   * - scan shift, partition alone and assembled top
     - 4 chains of 435 (4,136 bits) and 25 chains of 96 to 554 (34,163 bits), 0 mismatches, 0 unknown
     - 0
     - pass
   * - four-state reset simulation on the final top netlist
     - core, fabric and both resets (108, 103 and 545 output samples), 0 unknown
     - 0
     - pass

The flat timer reports 1,874 drivers without parasitics in each session. They were traced afterwards (commit
f6f497d): none of them has a net or reaches a load (878 unused ``Q_N`` outputs, 983 outputs of the tree's load cells,
4 tie outputs and 9 unread AHB-Lite inputs), and every driver that reaches a load is annotated. The flat scripts now
fail on any driver that reaches a load without parasitics, or is partly annotated, and a top SPEF with one boundary
net removed is seen to fail.

Worst paths across the partition boundary at ss (func), slack in ns:

.. list-table::
   :header-rows: 1

   * - placement
     - setup into
     - hold into
     - setup out of
     - hold out of
   * - u_quadrant0
     - 6.041
     - 1.339
     - 5.096
     - 0.370
   * - u_quadrant1
     - 7.467
     - 1.238
     - 6.791
     - 0.382
   * - u_quadrant2
     - 6.405
     - 1.353
     - 7.066
     - 0.408
   * - u_quadrant3
     - 5.958
     - 1.374
     - 6.703
     - 0.328

At ff the worst boundary hold is +0.085 ns (out of u_quadrant3) and the worst boundary setup +9.863 ns.

Insertion delay at ss by group:

.. list-table::
   :header-rows: 1

   * - sinks
     - insertion (ns)
     - skew within (ns)
   * - top's own flops, 4,431
     - 5.299 to 6.535
     - 1.236
   * - SRAM clock pins, 16
     - 5.744 to 6.343
     - 0.010 to 0.449 per SRAM
   * - u_quadrant0, u_quadrant1, u_quadrant2, u_quadrant3, 1,740 each
     - 5.864 to 6.224, 5.941 to 6.302, 5.954 to 6.314, 5.828 to 6.188
     - 0.360 each

Against C1 the partitions moved from the earliest sinks to the middle, as the tree stage meant, but the top's own
leaves spread twice as wide once routed and extracted: the tree stage balances on a placement estimate plus one
mean routed offset, and the routed delay of individual leaf nets differs from it by 0.3 to 1.3 ns (run T11).

Run C3, the scripts on the clean-checkout databases (commit 52f0974)
--------------------------------------------------------------------

``make signoff-scripts`` on runs T19 and P8 in the same clone. The flat scripts now annotate every driver that
reaches a load (1,900 drivers without a net reach none). Flat timing and the clock tree fail; the other five pass.

.. list-table::
   :header-rows: 1

   * - script
     - C2 (T13)
     - C3 (T19)
     - status
   * - flat setup, ss / ff, both modes
     - -0.575 / +2.598 ns
     - +0.301 / +2.402 ns
     - pass
   * - flat hold, ss / ff, both modes
     - +0.060 / -0.022 ns
     - -0.338 (TNS -22.9) / -0.205 (TNS -12.5) ns
     - fail
   * - clock insertion and skew at ss
     - 6.535 / 1.236 ns
     - 6.929 / 1.604 ns
     - fail
   * - clock insertion and skew at ff
     - 2.324 / 0.426 ns
     - 2.445 / 0.547 ns
     - pass
   * - hold-buffer share
     - 1.80%
     - 1.60% (3.41% with the input delay cells)
     - pass
   * - IR drop per rail, VDD / VSS
     - 0.260 / 0.258%
     - 0.264 / 0.263%
     - pass
   * - scan shift
     - 38,299 bits, 0 mismatches
     - 38,299 bits, 0 mismatches, 0 unknown
     - pass
   * - four-state reset
     - 0 unknown
     - 0 unknown
     - pass
   * - four placements
     - not run
     - one cell at R0 four times, one master; core_clk arrivals 3.849 to 4.008 ns at ss, 1.387 to 1.432 ns at ff
     - pass

Clock insertion at ss by group (ns)::

    top                 4431 sinks  5.325 to 6.929   skew 1.604
    u_map_sram0..7      2 sinks     5.448 to 6.070
    u_quadrant0         1740 sinks  5.699 to 6.060   skew 0.360
    u_quadrant1         1740 sinks  5.759 to 6.120   skew 0.360
    u_quadrant2         1740 sinks  5.778 to 6.138   skew 0.360
    u_quadrant3         1740 sinks  5.619 to 5.979   skew 0.360
    ss insertion delay 6.929 ns over 6.0 ns at u_boundary_merge/held_inner[5]$_DFF_P_/CLK

The worst flat hold paths run out of the partitions into the boundary-merge registers (``u_quadrant0`` -0.338 ns,
``u_quadrant1`` -0.331 ns, ``u_quadrant2`` -0.237 ns at ss; ``u_quadrant3`` +0.125 ns), whose clock leaves are the
top's latest. Every path into the partitions meets hold (worst +1.299 ns at ss, +0.326 ns at ff), and every
boundary path meets setup (worst +6.064 ns at ss).

Run C4, flat timing, clock tree and hold buffers on T20
--------------------------------------------------------

The same scripts on T20's databases and sign-off parasitics (``make check-flat-timing check-clock-tree
check-hold-buffers`` with the final inputs pointed at T20): flat timing passes in both modes (setup +0.298 ns at ss
and +2.401 ns at ff, hold +0.114 ns at ss and +0.019 ns at ff); the clock tree still fails at ss (insertion 6.924 ns,
skew 1.614 ns; ff 2.442 ns and 0.552 ns); the hold-buffer share is 1.88%. Scan shift, reset simulation, IR budget
and the placement check were not rerun on T20.

Run C5, every script on T23t
----------------------------

The scripts on T23t's databases, with its sign-off parasitics and P9's partition (``make -k check-clock-tree
check-flat-timing check-hold-buffers check-scan-shift check-reset-sim check-placements check-ir-budget`` with the
final inputs pointed at T23t). Every one passes but the clock tree::

    flat timing: func  ss setup wns    0.281 ns tns      0.000 ns
    flat timing: func  ss hold  wns    0.161 ns tns      0.000 ns
    flat timing: func  ff hold  wns    0.057 ns tns      0.000 ns
    flat timing: func  ss hold  out_of u_quadrant0    0.441 ns  u_quadrant0/u_class_counter/inner_count[15]$_DFF_P_/Q -> u_boundary_merge/held_inner[15]$_DFF_P_/D
    clock tree: ss all 11407 sinks  insertion 6.283 ns (limit 6.0)  skew 0.885 ns (limit 0.8), late arrivals with derates
    clock tree: ff all 11407 sinks  insertion 2.228 ns (limit 6.0)  skew 0.322 ns (limit 0.8), late arrivals with derates
    hold buffers: both levels 12570.8 um2 of 736966.8 um2, share 1.71% (limit under 8.0%)
    scan shift: top, 34163 bits compared, 0 mismatches, 0 unknown
    reset sim: both   reset, 545 output samples, 0 unknown
    placements: ss arrivals spread over 0.176 ns
    ir budget: rail      VDD     0.329 % (limit 3.0 %) ok

.. list-table::
   :header-rows: 1

   * - item
     - C4 (T20)
     - C5 (T23t)
   * - flat hold at ss / ff
     - +0.114 / +0.019 ns
     - +0.161 / +0.057 ns
   * - clock insertion / skew at ss
     - 6.924 / 1.614 ns
     - 6.283 / 0.885 ns
   * - top's own sinks at ss
     - 5.310 to 6.924 ns
     - 5.398 to 6.283 ns
   * - placements' flops at ss
     - 5.605 to 6.124 ns
     - 5.667 to 6.203 ns
   * - hold buffers
     - 1.88%
     - 1.71%

The top's late tail moved from the boundary merge (``held_inner[5]`` at 6.924 ns) to the spine's gated output
registers (``u_map_sequencer/gen_spine[2].output_code[4]`` at 6.283 ns), and the earliest sinks are the SRAM input
registers beside their pins (``u_map_sram7/address1[7]`` at 5.398 ns).

Run C6, flat timing, clock tree and hold buffers on T24
--------------------------------------------------------

The same scripts on T24's databases and sign-off parasitics: flat timing passes in both modes (setup +0.276 ns at ss
and +2.392 ns at ff, hold +0.224 ns at ss and +0.057 ns at ff), the hold-buffer share is 1.70%, and the clock tree
fails at ss by 0.254 ns of insertion and 0.023 ns of skew::

    clock tree: ss top                       4431 sinks  insertion  5.430 to  6.254 ns  skew  0.823 ns
    clock tree: ss all 11407 sinks  insertion 6.254 ns (limit 6.0)  skew 0.823 ns (limit 0.8), late arrivals with derates
    clock tree: ff all 11407 sinks  insertion 2.226 ns (limit 6.0)  skew 0.319 ns (limit 0.8), late arrivals with derates

Scan shift, reset simulation, IR budget and the placement check were not rerun on T24; C5 ran them on T23t, whose
netlist differs from T24's only by the diodes and the resized cells of the antenna rounds.

Run C7, every project script on T27 and P10 (commit 91b7b6c)
------------------------------------------------------------

``make signoff`` in T27's clean checkout ends with ``make signoff-scripts`` on the final databases, the final
netlists and the sign-off run's parasitics. Every script passes but the clock tree:

.. list-table::
   :header-rows: 1

   * - script
     - figure
     - verdict
   * - flat timing, func and shift, ss and ff
     - setup +0.276 ns at ss and +2.392 ns at ff, hold +0.233 ns at ss and +0.057 ns at ff; across the
       boundaries worst setup +5.984 ns and hold +0.386 ns (ss) and +0.099 ns (ff), out of ``u_quadrant3``;
       0 drivers without parasitics
     - pass
   * - clock tree, ss and ff
     - insertion 6.257 ns and skew 0.829 ns at ss (top's own sinks 5.427 to 6.257 ns, placements' flops 5.666 to
       6.210 ns), 2.230 and 0.322 ns at ff
     - fail at ss
   * - placements
     - one cell placed four times at R0 in the GDS, one master at R0 in the database; clock pins at 3.896 to
       4.079 ns at ss (0.183 ns) and within 0.053 ns at ff
     - pass
   * - hold buffers
     - 1,248 buffers, 12,570.8 um2 of 739,090.1 um2, 1.70%
     - pass
   * - scan shift
     - partition 4,136 bits through 4 chains, top 34,163 bits through 25 chains, 0 mismatches, 0 unknown
     - pass
   * - reset simulation
     - 0 unknown outputs after the core, fabric and both resets
     - pass
   * - IR budget
     - top 0.321% and 0.311%, partition 0.008%, together 0.329% on VDD and 0.318% on VSS
     - pass

::

    clock tree: ss all 11407 sinks  insertion 6.257 ns (limit 6.0)  skew 0.829 ns (limit 0.8), late arrivals with derates
    clock tree: ss skew 0.829 ns over 0.8 ns, u_map_sram7/address1[7]$_DFF_P_/CLK to u_map_sequencer/gen_spine[2].output_code[4]$_DFF_P_/CLK
    clock tree: ff all 11407 sinks  insertion 2.230 ns (limit 6.0)  skew 0.322 ns (limit 0.8), late arrivals with derates

The split round's buffers moved the latest top sink by 3 ps and the earliest by -3 ps against C6 on T24.

Run C8, the flat clock tree on T28's detailed route (commit 07ef11d)
--------------------------------------------------------------------

``scripts/clock_tree_report.tcl`` ran by hand on T28's detailed route, before the ECO: the netlist written from
``6_3_route.odb``, the parasitics that the ECO stage's first extraction wrote from it, and P12's final netlist and
parasitics for each placement. No other script ran, since they need the final databases. The trunk and regions of
T28 meet both limits at both corners for the first time, with 43 ps of skew to spare at ss.

.. list-table::
   :header-rows: 1

   * - sinks, at ss
     - insertion (ns)
     - skew (ns)
   * - the top's 4,431 registers
     - 4.640 to 5.323
     - 0.684
   * - each partition's 1,740 flops (u_quadrant0 to u_quadrant3)
     - 5.028 to 5.397, 4.979 to 5.348, 4.941 to 5.310, 4.812 to 5.181
     - 0.369 each
   * - the SRAM clock pins, by SRAM
     - 4.671 to 5.066
     - 0.063 to 0.241
   * - all 11,407
     - 5.397 (limit 6.0)
     - 0.757 (limit 0.8)

::

    clock tree: ss all 11407 sinks  insertion 5.397 ns (limit 6.0)  skew 0.757 ns (limit 0.8), late arrivals with derates
    clock tree: ff all 11407 sinks  insertion 2.044 ns (limit 6.0)  skew 0.280 ns (limit 0.8), late arrivals with derates

The earliest sink at ss is ``u_map_sram7/address1[0]`` and the latest ``u_quadrant0/beat_data[81]``. Against C7 on
T27 the latest sink is 0.860 ns earlier and the skew 0.072 ns smaller. The top's own registers spread by 0.684 ns
routed against 0.391 ns on the global route's estimate, so the routed detours cost most of the margin; the ECO that
follows can move the figures again, and they count only on the final database.

Run C9, the project's scripts on T29's final databases (commit d87f96f)
-----------------------------------------------------------------------

``make signoff-scripts`` (CHECKS_THREADS=4) on T29's final top and P12's final partition, with T29's sign-off
report for the IR budget. Every script passes but antenna-runs, so the target ends with ``signoff scripts: FAIL:
antenna-runs``.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing, func and shift
     - pass: setup +0.292 ns at ss and +2.398 ns at ff, hold +0.248 ns at ss and +0.039 ns at ff, every driver
       annotated; across the partition boundary setup at least +6.616 ns at ss, hold at least +0.493 ns at ss and
       +0.083 ns at ff (out of ``u_quadrant2``)
   * - flat clock tree
     - pass: 5.425 ns and 0.789 ns at ss, 2.056 ns and 0.294 ns at ff (limits 6.0 and 0.8)
   * - four placements
     - pass: one cell placed four times at R0 in the GDS and the database, clock pins within 0.199 ns at ss and
       0.067 ns at ff
   * - hold buffers
     - pass: 549 at the top and 48 in the partition, 1.02% of both levels' standard-cell area (2.84% with the
       partition's other delay cells)
   * - scan shift
     - pass: 4,136 bits in the partition and 34,163 at the top, 0 mismatches, 0 unknown
   * - four-state reset simulation
     - pass: 0 unknown output samples after core, fabric and both resets
   * - IR budget
     - pass: partition 0.012% and 0.007%, top 0.318% and 0.305%, per rail 0.329% and 0.312% (limit 3%)
   * - antenna-runs
     - fail: 940 runs over 200 um, the longest 733.9 um of met3 (``u_frame_input/net8336``) and 792.2 um of met4
       (``net6067``)

The flat clock at ss, by group:

.. list-table::
   :header-rows: 1

   * - sinks, at ss
     - insertion (ns)
     - skew (ns)
   * - the top's 4,431 registers
     - 4.635 to 5.330
     - 0.695
   * - each partition's 1,740 flops (u_quadrant0 to u_quadrant3)
     - 5.056 to 5.425, 4.990 to 5.359, 4.956 to 5.324, 4.856 to 5.225
     - 0.369 each
   * - the SRAM clock pins, by SRAM
     - 4.667 to 5.097
     - 0.043 to 0.250
   * - all 11,407
     - 5.425 (limit 6.0)
     - 0.789 (limit 0.8)

::

    clock tree: ss all 11407 sinks  insertion 5.425 ns (limit 6.0)  skew 0.789 ns (limit 0.8), late arrivals with derates
    clock tree: ff all 11407 sinks  insertion 2.056 ns (limit 6.0)  skew 0.294 ns (limit 0.8), late arrivals with derates

Against C8 on T28's detailed route the ECO added 0.028 ns to the latest sink and 0.032 ns to the skew, most of it
in the first antenna round's diodes; 11 ps of skew are left. The latest sinks are u_quadrant0's flops (5.425 ns)
and the earliest are among the top's own registers (4.635 ns).

Run C10, the project's scripts on T31's final databases (commit 503148b)
------------------------------------------------------------------------

``make signoff-scripts`` (CHECKS_THREADS=3) in T31's checkout, with the partition's report of its ``--release`` run
there (P13) in place of a plain run's. Its IR budget first read the report of a ``--record --only`` run, which holds
no statement of the partitions' power, and failed on that, as it must; ``make check-ir-budget`` on the reports of
the two ``--release`` runs then passed. Every other script passes but antenna-runs.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing, func and shift
     - pass: setup +0.260 ns at ss and +2.386 ns at ff, hold +0.210 ns at ss and +0.039 ns at ff, every driver
       annotated; across the partition boundary setup at least +6.196 ns at ss (out of ``u_quadrant0``), hold at
       least +0.380 ns at ss and +0.048 ns at ff (out of ``u_quadrant3``)
   * - flat clock tree
     - pass: 5.473 ns and 0.718 ns at ss, 2.051 ns and 0.268 ns at ff (limits 6.0 and 0.8)
   * - four placements
     - pass: one cell placed four times at R0 in the GDS and the database, clock pins within 0.294 ns at ss and
       0.103 ns at ff
   * - hold buffers
     - pass: 1.08% of both levels' standard-cell area
   * - scan shift
     - pass: 4,136 bits in the partition and 34,163 at the top, 0 mismatches, 0 unknown
   * - four-state reset simulation
     - pass: 0 unknown output samples after core, fabric and both resets
   * - IR budget
     - pass on the release reports: partition 0.012% and 0.007%, top 0.317% and 0.304%, per rail 0.329% and
       0.311% (limit 3%)
   * - antenna-runs
     - fail: 956 runs over 200 um, the longest 646.1 um of met3 (``net1124``) and 743.2 um of met4 (``net7797``)

The flat clock at ss, by group:

.. list-table::
   :header-rows: 1

   * - sinks, at ss
     - insertion (ns)
     - skew (ns)
   * - the top's 4,431 registers
     - 4.783 to 5.473
     - 0.690
   * - each partition's 1,740 flops (u_quadrant0 to u_quadrant3)
     - 5.051 to 5.420, 4.985 to 5.353, 4.964 to 5.333, 4.756 to 5.125
     - 0.369 each
   * - the SRAM clock pins, by SRAM
     - 4.845 to 5.076
     - 0.024 to 0.176
   * - all 11,407
     - 5.473 (limit 6.0)
     - 0.718 (limit 0.8)

::

    clock tree: ss all 11407 sinks  insertion 5.473 ns (limit 6.0)  skew 0.718 ns (limit 0.8), late arrivals with derates
    clock tree: ff all 11407 sinks  insertion 2.051 ns (limit 6.0)  skew 0.268 ns (limit 0.8), late arrivals with derates

The earliest sink is ``u_quadrant3/u_class_counter/outer_partial[60]`` and the latest
``u_map_sequencer/gen_spine[2].output_code[30]``; 82 ps of skew are left.

Run C11, the project's scripts inside release 1.1's ``make signoff`` (commit 813ff3f)
-------------------------------------------------------------------------------------

``make signoff-scripts`` as the last step of T32's ``make signoff`` (which ended at 13:00), on T32's final databases and
the plain sign-off reports of P14 and T32. Every figure is C10's: the databases and parasitics they read are T31's
and P13's.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing, func and shift
     - pass: setup +0.260 ns at ss and +2.386 ns at ff, hold +0.210 ns at ss and +0.039 ns at ff
   * - flat clock tree
     - pass: 5.473 ns and 0.718 ns at ss, 2.051 ns and 0.268 ns at ff (limits 6.0 and 0.8)
   * - four placements
     - pass: one cell placed four times at R0 in the GDS and the database, clock pins within 0.294 ns at ss and
       0.103 ns at ff
   * - hold buffers
     - pass: 1.08% of both levels' standard-cell area (2.91% with the partition's input delay cells)
   * - scan shift
     - pass: 4,136 bits in the partition and 34,163 at the top, 0 mismatches, 0 unknown
   * - four-state reset simulation
     - pass: 108, 103 and 545 output samples after core, fabric and both resets, 0 unknown
   * - IR budget
     - pass: partition 0.012% and 0.007%, top 0.317% and 0.304%, per rail 0.329% and 0.311% (limit 3%)
   * - antenna-runs
     - fail: 956 runs over 200 um, the longest 743.2 um of met4 (``net7797``)

::

    clock tree: ss all 11407 sinks  insertion 5.473 ns (limit 6.0)  skew 0.718 ns (limit 0.8), late arrivals with derates
    antenna runs: FAIL 956 components over 200.0 um, the longest 743.2 um of met4 on net net7797
    signoff scripts: FAIL: antenna-runs

antenna-runs as a report, release 1.2 (commit 0d2f32c)
------------------------------------------------------

The plan's limit of about 200 um on the longest single-layer run is withdrawn at 1.2, so antenna-runs now measures
and reports, and fails only where a net can't be measured. With the detailed route's antenna report beside the
database it also counts the nets over the ratio that carry a run over 200 um. On the base's detailed route, in
T32's build and again in T39's rebuild:

::

    antenna runs: met3 longest 923.7 um on net u_boundary_merge/net8400 (677 components over 200.0 um)
    antenna runs: met4 longest 743.2 um on net net7797 (353 components over 200.0 um)
    antenna runs: 194 nets over the antenna ratio, 71 of them with a run over 200.0 um
    antenna runs: measured

``make bad-antenna-runs`` on the routed partition: the 800 um meander added to ``code_valid`` is reported as its
longest run (``antenna runs: met3 longest 804.7 um on net code_valid``), and with the net's wire taken away the
script fails (``antenna runs: FAIL 1 nets into a gate could not be decoded``).
