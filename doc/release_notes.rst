=============
Release notes
=============

1.2, in progress
================

Release 1.2 changes one function: bit 4 of TRIG_CONFIG_t is trigger t's source. With 0, the reset value, the
trigger sums mult_c = min(inner_c, outer_c) over its class mask, as in 1.1. With 1 it sums inner_c alone, the
matched inner chips without ghost suppression. The bit reads back and a core reset clears it. A write of
TRIG_CONFIG_t keeps its rules: it clears the prescaler counter, and a decision that meets it uses the old or the new
value whole. Thresholds, prescaler, rate counter, latency (18 cycles) and throughput are as in 1.1. In 1.1 bit 4 was
ignored on a write and read 0, so software that writes it as 0 sees no difference.

The change is made as an ECO on release 1.1's repaired routed top, and the frozen RTL, model, bench and flow still
build release 1.1: a ``make`` from a clean checkout of 0d2f32c (run T39) gave a base whose digests equal release
1.1's, and ``signoff run`` passed on it at both levels. The ECO's patch, its bench (B6) and the copy of the changed
cones are done, and since run E17 the ECO runs through its GDS: the patch repairs its changed nets at placement as
the top's placement stage does, the top's own rounds follow, and a slew round of the ECO's own splits the clock leaf
and the long wires that the rounds left over their limits. On E17's ECO'd top setup and hold are met at every
corner, but 48 clock pins of one leaf stay over 150 ps at tt (178.45 ps), and the ECO's own bounds on cells added
and nets rerouted are missed (runs/eco1.rst). So 1.2 is not handed off and release 1.1's views stand.

Other changes since 1.1:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Area
     - Change
     - Run
   * - flow
     - The global route's split passes of commit 118e391 are taken out again; the ECO stage keeps its own split
       round of 1.1
     - T39: the base equals release 1.1
   * - checks
     - antenna-runs reports the longest single-layer runs and, on the detailed route, the nets over the antenna
       ratio that carry a run over 200 um; its limit of about 200 um is withdrawn, since splitting the runs took
       them from 1,030 to 297 but left the nets over the ratio where they were (194 before, 203 to 208 after) for
       2,318 to 3,026 buffers
     - T32 and T39: 194 nets over the ratio, 71 of them with a run over 200 um
   * - specification
     - Section Resets says which gated banks a reset clears and which are loaded before they are read; section
       Triggers and the interface document describe the source bit
     - none
   * - base digests
     - ``eco/base.sha256`` holds 13 digests of release 1.1's top and partition, and ``make`` stops before the ECO
       when a rebuilt base differs; ``make bad-base-check`` shows it stopping on a base with one cell resized
     - T39: 13 of 13 equal
   * - specification and interface
     - Section Minimum reset length now bounds the core reset's request side through the request synchronizer's
       two stages without reset (85 ns, seven core cycles). The 200 ns minimum is unchanged. The documents also
       say when each counter counts, that run = 0 in STARTING's 16th cycle leads to PAUSED, that a broken sample
       may hold PAUSING until its edge 20, from which edge the frame port takes beats after a core reset, and what
       the partition's read buffer restarts with after an early ``frame_last``
     - none

1.1
===

Release 1.1 hands off the same block as 1.0, built from the same frozen RTL, with both levels signed off. Every
figure comes from one ``make signoff`` from a clean checkout at commit 813ff3f with an empty build folder (run T32,
with the partition's sign-off run P14 and the project's scripts C11), and from ``signoff run --release`` at both
levels and ``make views`` in the same checkout after it. The checkout was moved to 4de0a55 before its sign-off runs.
That commit changes only the record of the top's figures (runs/signoff.csv, written by run T33 on T31's databases)
and the pending list. T32 rebuilt P13's partition byte for byte and T31's top with the same DEF, netlist and SPEFs, so the
run records of T31 and C10 give the release's figures too. ``make views`` wrote the 35 hand-off views
listed under 1.0 from T32's final databases, and its check passed.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Area
     - Change
     - Run
   * - partition
     - An antenna diode beside every input pin, fixed in the nearest free sites of the top four rows
       (336 diodes, each within 12.7 um of its pin); the abstract declares 0.4347 um2 of diffusion on
       every input. The ECO may widen registers to ``sdfxtp_2``.
     - P14: SIGNOFF PASS, setup +1.088 ns, hold +0.030 ns (P12 byte for byte)
   * - top clock
     - Two tiers: a scripted trunk of ``clkbuf_16`` repeaters with double width and spacing, a tap for
       each partition, each SRAM port and 18 more regions, an equal-depth local tree behind each tap,
       gate copies for banks wider than 300 um, and the balance set by ``clkbuf_16`` stages in front of
       the early taps, on placement, on the global route and, in the ECO's first round, on the
       extracted tree
     - 5.473 ns and 0.718 ns flat at ss on the final database (C11; 1.0: 6.257 and 0.829 ns)
   * - top ECO
     - The trunk's double-width nets are held as fixed special wiring for each round's detailed route
       and get their wires back after it; the incremental routes may leave congestion to the
       detailed route
     - T32: 0 antenna nets, 0 slew and capacitance pins
   * - checks
     - antenna-runs, the longest single-layer run of met3 or met4 on the routed top against 200 um; the
       counter-wrap bench in ``make ci``; a core reset with every gated bank closed at both levels
     - C11 (743 um at most), W1, B5
   * - flow
     - Thread counts pinned: the top's stages at eight (``TOP_THREADS``), the partition's at six
       (``QM_THREADS``), the count of their recorded runs; ``THREADS`` is 8 by default
     - T32, P14

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Level
     - Verdict
     - Figures
   * - ``quadrant_matcher``
     - SIGNOFF PASS (P14)
     - 29 checks passed
   * - ``quadrant_matcher``, release run
     - SIGNOFF PASS (P14)
     - 29 checks passed
   * - ``tracklet_trigger``
     - SIGNOFF PASS (T32)
     - 31 checks passed; setup +0.260 ns at ss, hold +0.210, +0.082 and +0.019 ns at ss, tt and ff,
       port skew 0.231 ns, clock slew 134 ps, 0 antenna nets, 146.7 mW
   * - ``tracklet_trigger``, release run
     - SIGNOFF PASS (T32)
     - 31 checks passed

The project's scripts (C11 on T32) pass for flat timing in both modes (setup +0.260 ns at ss, hold +0.210 ns at ss
and +0.039 ns at ff), the flat clock (5.473 ns and 0.718 ns at ss, 2.051 ns and 0.268 ns at ff), the hold-buffer
share (1.08%), the IR budget (0.329% per rail), the scan shift through every chain (38,299 bits, 0 mismatches), the
four-state reset simulation (0 unknown outputs) and the check that the four placements are identical. They fail for
antenna-runs.

Open
----

These items stand in ``signoff/pending`` with their figures, each a target of the project's own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure and cause
   * - ``antenna-runs``
     - 956 single-layer runs over 200 um on the final top, the longest 743 um of met4 (C11). The antenna rule
       itself is met (0 nets). A wire limit of 200 um at placement packed the spine until the global route did not
       converge (T34). Splitting the long runs on the global route's guides took the detailed route from 1,030
       runs to 355 (T36) and, after the timing repair, to 297 (T37, 270 on its final top); blockages of the die's
       margin took it to 239 (T38). What is left is on clock nets (52 to 64) and on lanes past the SRAMs, where no
       buffer can be placed.
   * - ``tree-stage``
     - On the global route at ss the tree reads 5.236 ns, 0.543 ns of skew and 0.353 ns of worst tree slew
       against 5.0, 0.5 and 0.3 ns, and the flow goes on to the detailed route all the same. The flat figures on
       the final database meet their limits.
   * - ``partition-tree``
     - The partition's own tree is not shortened toward the top's target: three equal-depth trials gave no
       shorter latest arrival.
   * - ``reset-spec``
     - After an idle reset the partition's result fields, outer accumulator and inner counter keep their old
       values, while the specification, section Resets, says every gated bank is cleared. The RTL is frozen, so
       the sentence or the banks need a decision.

1.0
===

Release 1.0 hands off ``tracklet_trigger``, the top level with its eight map SRAMs and four placements
of the hardened partition ``quadrant_matcher``, built from the frozen RTL. The partition is signed
off and the top is not, so the release goes out from the top's routed database with its open items
named below. Every figure comes from one ``make signoff`` from a clean checkout at commit 91b7b6c
(run T27, with the partition's run P10 and the project's scripts C7), and from ``make views``,
``signoff run --record`` and ``signoff run --release`` at both levels in the same checkout after
it. In that checkout make had built both levels up to the top's detailed route at e6da348, whose
inputs to those stages 91b7b6c does not change, so ``make signoff`` rebuilt nothing before the top's
ECO stage. The commits after 91b7b6c change only documents and records.

Contents
--------

``make views`` writes the hand-off views of both levels from their final databases into
``build/views/quadrant_matcher`` and ``build/views/tracklet_trigger``, and checks that none is
missing or empty. It ran after T27's ``make signoff`` in the same checkout.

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

The design is not signed off. The partition passes its sign-off and release runs. The top's
sign-off run reads SIGNOFF OPEN, since all that fails is on the pending list, and its release run
fails on those items.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Verdict
     - Failing checks
   * - ``quadrant_matcher``
     - SIGNOFF PASS (P10)
     - none, 29 checks passed, with its own bench as the design bench
   * - ``quadrant_matcher``, release run
     - SIGNOFF PASS (P10)
     - none, 29 checks passed; control mutants 15 of 20
   * - ``tracklet_trigger``
     - SIGNOFF OPEN (T27)
     - antenna (2 nets) and electrical (20 slew pins at ss, 15 of them on clock nets of the tree
       builder's upper levels), both on the pending list. Slack passes at ss, tt and ff (setup
       +0.276 ns, hold +0.061 ns), and so do clocks (port skew 0.463 ns, clock slew 122 ps), drc,
       lvs and levels. The record holds this run's figures.
   * - ``tracklet_trigger``, release run
     - SIGNOFF FAIL (T27)
     - antenna and electrical, the two open items

The project's scripts (run C7 on T27) pass for flat timing in both modes (setup +0.276 ns at ss,
hold +0.233 ns at ss and +0.057 ns at ff), the hold-buffer share (1.70%), the IR budget (0.329%
per rail), the scan shift through every chain (38,299 bits, 0 mismatches), the four-state reset
simulation (0 unknown outputs) and the check that the four placements are identical. They fail for
the flat clock tree, whose insertion delay of 6.257 ns and skew of 0.829 ns miss at ss while ff
meets.

Open items
----------

The top's antenna and electrical items stand in ``signoff/pending`` with their figures, and so
does the flat clock tree.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Figure and cause
   * - ``tracklet_trigger:antenna``
     - 2 nets after the ECO's rounds (T27), both on met3, at ``u_boundary_merge/held_outer[54]``
       and ``u_quadrant2/map_code[39]``. Each round's route disturbs neighbouring nets, a few of
       which the next round finds over the ratio (243, 27, 6, 2, then 9, 6 and 2).
   * - ``tracklet_trigger:electrical``
     - 20 pins over the 1 ns slew limit at ss (T27): 15 on four clock nets of the tree builder's
       upper levels, worst 1.29 ns, and 5 on one data net that the last antenna rounds gave diodes
       (1.05 ns). Splitting those clock nets after the hold repair moved leaves by up to 0.7 ns
       (T25a), and repeaters at the tree stage made every group later (T26).
   * - ``clock-skew``
     - Flat insertion delay 6.257 ns against 6.0 ns and skew 0.829 ns against 0.8 ns at ss (C7). Six
       methods were tried (runs T5, T11, T12, T19, T22 and T26). The top's leaves set the target to
       which the partitions are padded, and the gated spine branches are the latest.
   * - Top release run
     - SIGNOFF FAIL on the two open items above.
   * - Counter wraps
     - The 32-bit wraps of ``SAMPLE_COUNT`` and ``TRIG_RATE`` are not simulated (2^32 events
       each).

Every SRAM-path figure, and the top's power and IR drop, rest on the SRAM's typical-only view and
are estimates, as listed in the Tracklet trigger integration notes, section Estimates.
