=============
Release notes
=============

Since 1.0 (not released)
========================

Release 1.1 is not out. Its candidate T31 comes from a clean checkout (the partition rebuilt byte
for byte, P13); its ``make signoff`` was stopped after the GDS and the sign-off runs were made by
hand without the partition's plain run first, and its ``--release`` run passes every check but
record (the record runs counted the partitions at no power). The figures here name their runs in
the run records.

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
     - P11, P12: ``signoff run --record`` gives SIGNOFF PASS, setup +1.088 ns, hold +0.030 ns; P13 from
       a clean checkout is P12 byte for byte
   * - top clock
     - Two tiers: a scripted trunk of ``clkbuf_16`` repeaters with double width and spacing, a tap for
       each partition, each SRAM port and 19 more regions, an equal-depth local tree behind each tap,
       gate copies for banks wider than 300 um, and the balance set by ``clkbuf_16`` stages in front of
       the early taps, on placement, on the global route and, in the ECO's first round, on the
       extracted tree
     - T31: 5.473 ns and 0.718 ns flat at ss on the final database (C10; 1.0: 6.257 and 0.829 ns)
   * - top ECO
     - The trunk's double-width nets are held as fixed special wiring for each round's detailed route
       and get their wires back after it; the incremental routes may leave congestion to the
       detailed route
     - T29 and T31: 0 antenna nets, 0 slew and capacitance pins
   * - checks
     - antenna-runs, the longest single-layer run of met3 or met4 on the routed top against 200 um; the
       counter-wrap bench in ``make ci``; a core reset with every gated bank closed at both levels
     - C10 (743 um at most), W1, B5
   * - flow
     - Thread counts pinned: the top's stages at eight (``TOP_THREADS``), the partition's at six
       (``QM_THREADS``), the count of their recorded runs; ``THREADS`` is 8 by default
     - P13

Open
----

One ``make signoff`` from a clean checkout with both levels at SIGNOFF PASS is not done: T31's
sign-off runs were made by hand, and its release run failed record. The limit of about 200 um on
single-layer runs is not met (956 runs over it on T31), and the detailed route leaves 194 nets over
the antenna ratio for the ECO's rounds. The tree stage misses its aims on the global route (T30:
5.236 ns, 0.543 ns, 0.353 ns of slew), and the partition's tree was not shortened. After an idle
reset the partition's result fields keep their old values while the specification says every gated
bank is cleared.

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
