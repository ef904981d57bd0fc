=============
Release notes
=============

1.0
===

Release 1.0 hands off ``tracklet_trigger``, the top level with its eight map SRAMs and four placements
of the hardened partition ``quadrant_matcher``, built from the frozen RTL. The partition is signed
off and the top is not, so the release goes on from the top's best routed database. The verdicts and
figures of this entry are those of the ``make signoff`` run from a clean checkout at commit 52f0974.
Its partition part ran at commit 07da1d2, whose partition files are the same.

Contents
--------

``make views`` writes the hand-off views of both levels from their final databases into
``build/views/quadrant_matcher`` and ``build/views/tracklet_trigger``, and checks that none is
missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - View
     - ``quadrant_matcher``
     - ``tracklet_trigger``
   * - GDS
     - ``quadrant_matcher.gds``
     - ``tracklet_trigger.gds``, with the layouts of the partition and the SRAM merged in
   * - LEF
     - ``quadrant_matcher.lef``, abstract with antenna areas
     - ``tracklet_trigger.lef``, abstract of the bounding box, in which the notch is an obstruction
       on every layer
   * - Liberty
     - ``quadrant_matcher_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``tracklet_trigger_ss.lib``, ``_ff.lib``
   * - netlist
     - ``quadrant_matcher.v``, and ``quadrant_matcher.pwr.v`` with supply pins
     - ``tracklet_trigger.v``, and ``tracklet_trigger.pwr.v`` with supply pins
   * - SPEF
     - ``quadrant_matcher_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``tracklet_trigger_ss.spef``, ``_tt.spef``, ``_ff.spef``, and the partition's parasitics once
       for each placement (``u_quadrant0_ss.spef`` to ``u_quadrant3_ff.spef``)
   * - SDC
     - ``quadrant_matcher.func.sdc``, ``quadrant_matcher.shift.sdc``
     - ``tracklet_trigger.func.sdc``, ``tracklet_trigger.shift.sdc``

The SDC views are the constraints of ``constraints/`` as read on the final layout at the slow corner.
The top's timing models carry the SRAM's own derate, because a derate applied to the model cannot
reach the typical-only view inside it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - Tracklet trigger specification
     - the plan: function, pipeline, resets, floorplan, clock tree, power and constraints
   * - Tracklet trigger interface
     - ports, registers, bus behaviour and the outcome of requests that meet
   * - Tracklet trigger integration notes
     - outline, pins, clocks, resets, partition budgets, power, scan, hold buffers, exceptions and
       estimates
   * - Design review
     - the failing cases found in the plan, their fixes and the tests that cover them
   * - Run records (``runs/``)
     - the table of runs and a record of each run that decided something
   * - README
     - the design, a layout picture and the targets against the measured results

Verdicts
--------

The design is not signed off. The partition passes its sign-off run but fails its release run, and
the top and the project's scripts fail.

The release's ``make signoff`` run left out the top's ECO stage, which was then off by default. Run by
hand on the same routed database with the committed scripts (run T20), the ECO stage closes setup and
hold at sign-off (+0.298 ns and +0.012 ns) and in flat timing (run C4: hold +0.114 ns at ss, +0.019 ns
at ff), and leaves 67 antenna nets, 180 slew pins and 1 capacitance pin at ss and the port skew
(0.787 ns) open. The ECO stage is on by default after this release's run, so the next ``make signoff``
takes it; that run is still to be made from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Verdict
     - Failing checks
   * - ``quadrant_matcher``
     - SIGNOFF PASS (P8)
     - none, 29 checks passed (P8)
   * - ``quadrant_matcher``, release run
     - SIGNOFF FAIL (P8)
     - mutants. A release counts only the design's own bench, which catches 12 of the 20 control
       mutants (60% against 70%).
   * - ``tracklet_trigger``
     - SIGNOFF FAIL (T19)
     - antenna (236 nets), slack (hold -0.364 ns at ss on 128 endpoints, while setup meets at
       +0.301 ns), electrical (254 slew pins at ss, with no capacitance miss and every port
       buffered) and clocks (port skew 0.781 ns against 0.5 ns, while clock slew meets at 121 ps).
       The plain run also failed its record item, because the record still held the figures of run
       T13. A run with ``--record`` then wrote those of T19.

The project's scripts on both routed levels (C3) pass for the hold-buffer share (1.60%), the IR
budget (0.264% per rail), the scan shift through every chain (38,299 bits, 0 mismatches), the
four-state reset simulation (0 unknown outputs) and the check that the four placements are
identical. They fail for flat timing, where setup meets (+0.301 ns at ss) but hold misses
(-0.338 ns at ss, -0.205 ns at ff), and for the flat clock tree, whose insertion delay of 6.929 ns
and skew of 1.604 ns miss at ss while ff meets.

The misses are the top's antenna, hold, slew and port skew, the flat hold, the flat clock insertion
delay and skew, and the partition's control mutants at a release.

Open items
----------

The first six items stand in ``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Figure and cause
   * - ``tracklet_trigger:slack``
     - Hold -0.364 ns at ss, -0.262 ns at tt and -0.205 ns at ff on 128 to 172 of 10,259
       endpoints, worst ``u_quadrant0/inner_count[4]`` to ``u_boundary_merge/held_inner[4]`` (T19).
       The misses are paths out of the partitions and scan hops into the boundary-merge registers,
       whose clock leaves are the latest of the top. The global route's hold repair worked on its
       estimate, and nothing repaired hold on the extracted wires.
   * - ``tracklet_trigger:antenna``
     - 236 nets over the antenna ratio, worst ``edge_high[5]`` on met3 at
       ``u_boundary_merge/held_edge_high[5]``, 1,343 against 400 (T19). The global route's repair
       leaves nets that the detailed route takes along long met3 runs.
   * - ``tracklet_trigger:electrical``
     - 254 pins over the 1 ns slew limit at ss (35 at tt, 12 at ff), worst 2.12 ns on the diodes of
       one net (``ANTENNA_3661``) (T19). The repair after the diodes reads the placement estimate,
       because on the global route's estimate the resizer stopped with EST-0104.
   * - ``tracklet_trigger:clocks``
     - Port skew 0.781 ns against 0.5 ns at ss on 4 of 218 port registers, worst
       ``u_boundary_merge/held_inner[49]`` at 6.437 ns against the mean 5.655 ns (T19).
   * - ``flat-timing``
     - Flat hold WNS -0.338 ns (TNS -22.9 ns) at ss and -0.205 ns (TNS -12.5 ns) at ff in both
       modes, the same misses as the top's slack item (C3).
   * - ``clock-skew``
     - Flat insertion delay 6.929 ns against 6.0 ns and skew 1.604 ns against 0.8 ns at ss, the
       top's leaves spreading from 5.325 to 6.929 ns (C3). Four balance methods were tried (runs
       T5, T11, T12 and T19), and the best skew was 1.236 ns (C2). The limit is the routed delay of
       the boundary-merge leaves above the partitions, which the tree stage's estimate misses by up
       to 1.3 ns.
   * - ECO stage
     - The ECO stage (``TOP_ECO=1``) repairs antenna, hold and slew on the extracted wires with
       every other cell locked and routes only the nets it touched. Its detailed route then works
       over a large part of the top again (10,928 violations at its first pass on T19's database),
       so it is left out of ``make signoff`` for its run time.
   * - ``quadrant_matcher`` release
     - 12 of 20 control mutants (60%) by the design's own bench (P8). The eight survivors cannot be
       reached from the top's ports (clock-gate enables whose extra loads are overwritten before
       use, and partition resets shorter than the top can give). The partition's own bench catches
       three of them but fails at gate level on the stitched ``scan_out``, so it stays an extra
       bench, which a release does not count.
   * - Counter wraps
     - The 32-bit wraps of ``SAMPLE_COUNT`` and ``TRIG_RATE`` are not simulated (2^32 events
       each).

Every SRAM-path figure, and the top's power and IR drop, rest on the SRAM's typical-only view and
are estimates, as listed in the Tracklet trigger integration notes, section Estimates.
