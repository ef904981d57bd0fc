=============
Release notes
=============

1.0
===

Release 1.0 hands off ``tracklet_trigger``, the top level with its eight map SRAMs and four placements
of the hardened partition ``quadrant_matcher``, built from the frozen RTL. The partition is signed
off and the top is not, so the release goes on from the top's best routed database. A ``make
signoff`` from a clean checkout did not finish at the release commit (run T23): its ECO stage was
stopped in its first antenna round. The partition's figures are those of its sign-off and release
runs in that clean checkout (run P9, commit 5f3008e), and the top's are those of T23's databases
taken on by hand with the committed scripts of e5ff882 (run T24, its scripts C6, and C5 on T23t).

Contents
--------

``make views`` writes the hand-off views of both levels from their final databases into
``build/views/quadrant_matcher`` and ``build/views/tracklet_trigger``, and checks that none is
missing or empty. It last ran on T19's top and P8's partition (whose database P9 repeats byte for
byte); the top's views have not been written from T23's databases.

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

The design is not signed off. The partition passes its sign-off and release runs, and the top fails
its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Verdict
     - Failing checks
   * - ``quadrant_matcher``
     - SIGNOFF PASS (P9)
     - none, 28 checks passed, with its own bench as the design bench
   * - ``quadrant_matcher``, release run
     - SIGNOFF PASS (P9)
     - none, 29 checks passed; control mutants 15 of 20
   * - ``tracklet_trigger``
     - SIGNOFF FAIL (T24)
     - antenna (2 nets) and electrical (29 slew pins at ss, worst 1.33 ns on diodes). Slack passes
       at ss, tt and ff (setup +0.276 ns, hold +0.062 ns), and so do clocks (port skew 0.465 ns,
       clock slew 122 ps), drc, lvs and levels. The run wrote its figures to the record.
   * - ``tracklet_trigger``, release run
     - not run
     - the normal run fails, and no release run was made at this commit

The project's scripts pass for flat timing in both modes (run C6 on T24: setup +0.276 ns at ss,
hold +0.224 ns at ss and +0.057 ns at ff) and the hold-buffer share (1.70%), and on T23t (run C5)
for the IR budget (0.329% per rail), the scan shift through every chain (38,299 bits, 0
mismatches), the four-state reset simulation (0 unknown outputs) and the check that the four
placements are identical. They fail for the flat clock tree, whose insertion delay of 6.254 ns and
skew of 0.823 ns miss at ss while ff meets (C6).

Open items
----------

The top's antenna and electrical items stand in ``signoff/pending`` with their figures, and so
does the flat clock tree.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Figure and cause
   * - Clean-checkout run
     - ``make signoff`` from a clean checkout at one commit has not been completed (T23). The ECO
       stage's first antenna round, with diodes by hand at all 243 failing gates, stalled its route
       at about 2,400 violations. The antenna rounds now run the repair first and place diodes by
       hand only where it passes over a net (adf043d), as run T24 did by hand.
   * - ``tracklet_trigger:antenna``
     - 2 nets after three antenna rounds (T24), on met5 and met4. The repair passes over a net that
       has diodes already (GRT-0243), and taking the diodes off and repairing again crashed it.
   * - ``tracklet_trigger:electrical``
     - 29 pins over the 1 ns slew limit at ss, worst 1.33 ns on the diodes of one net into
       ``u_boundary_merge/held_inner[18]`` (T24). The resizer on extracted wires mostly resizes.
   * - ``clock-skew``
     - Flat insertion delay 6.254 ns against 6.0 ns and skew 0.823 ns against 0.8 ns at ss (C6). Five
       methods were tried (runs T5, T11, T12, T19 and T22). The partitions' own insertion of 1.98 ns
       on top of their clock pins at 3.90 to 4.07 ns, and the padded gated spine branches, set the
       latest arrivals.
   * - Top release run
     - Not run at this commit.
   * - Counter wraps
     - The 32-bit wraps of ``SAMPLE_COUNT`` and ``TRIG_RATE`` are not simulated (2^32 events
       each).

Every SRAM-path figure, and the top's power and IR drop, rest on the SRAM's typical-only view and
are estimates, as listed in the Tracklet trigger integration notes, section Estimates.
