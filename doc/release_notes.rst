=============
Release notes
=============

1.0
===

Release 1.0 hands off ``tracklet_trigger``, the top level with its eight map SRAMs and four placements
of the hardened partition ``quadrant_matcher``, built from the frozen RTL. The partition is signed
off and the top is not, so the release goes on from the top's best routed database. The verdicts and
figures of this entry are those of the ``make signoff`` run at commit <to be filled>.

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

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Verdict
     - Failing checks
   * - ``quadrant_matcher``
     - SIGNOFF PASS (P7)
     - none, 28 checks passed (P7)
   * - ``tracklet_trigger``
     - SIGNOFF FAIL (T13)
     - antenna, slack, electrical and clocks, with 25 checks passed (T13). The structure check failed
       in T13 on nine unlisted AHB-Lite inputs that the interface ignores, and passes since they are
       listed with their reason.

The project's scripts on both routed levels (C2) pass for the hold-buffer share (1.80%), the IR budget
(0.260% per rail), the scan shift through all 25 chains and the four-state reset simulation. They fail
for flat timing (setup -0.575 ns at ss, hold -0.022 ns at ff) and for the flat clock tree (insertion
6.535 ns and skew 1.236 ns at ss).

Open items
----------

Each open item stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Figure and cause
   * - ``tracklet_trigger:antenna``
     - 381 nets over the antenna ratio, worst ``core_clk`` on met3 at ``delaybuf_37_core_clk/A``,
       457 against 400 (T13). The ECO stage that puts in the diodes with every other cell locked
       stopped in its detailed route with DRT-1231, and routed from the guides it stood at 1,202
       violations after 11 passes when it was stopped, so the final database is the routed one
       without it.
   * - ``tracklet_trigger:slack``
     - Setup -0.575 ns at ss on one endpoint, ``u_ahb_bridge/request_address[5]`` to
       ``u_ahb_bridge/core_held_data[0]`` under the ``hclk`` to ``core_clk`` bound, and hold
       -0.022 ns at ff on one endpoint, ``trig_fire[7]`` to the scan input of
       ``u_frame_input/gen_feed[0].data_held[95]`` (T13). No repair on the extracted wires has run.
   * - ``tracklet_trigger:electrical``
     - 4,748 pins over the 1 ns slew limit at ss, worst 4.21 ns on ``u_map_sram0/address1[3]`` and
       its antenna diode, and 29 over capacitance, worst 416 fF at
       ``u_control_registers/place4715`` (T13). The global route's antenna repair added its diodes
       after the electrical repair. The same check also reports 63 ports that meet logic with no
       buffer between, ``ahb_hrdata`` among them (T13).
   * - ``tracklet_trigger:clocks``
     - Clock slew at tt up to 826 ps against 150 ps on 308 of the 4,527 top clock pins, worst
       ``u_frame_input/data_in[73]`` (T13).
   * - ``flat-timing``
     - Flat setup WNS -0.575 ns at ss and hold WNS -0.022 ns at ff in both modes, on the same two
       endpoints as the top's slack item (C2). Every path across a partition boundary meets.
   * - ``clock-skew``
     - Flat skew 1.236 ns against 0.8 ns and insertion delay 6.535 ns against 6.0 ns at ss, the top's
       leaves spreading from 5.30 to 6.54 ns (C2). Three balance methods were tried (runs T5, T11 and
       T12). The limit is the top's leaf nets, whose routed delays the placement estimate misses by
       0.3 to 1.3 ns.

Every SRAM-path figure, and the top's power and IR drop, rest on the SRAM's typical-only view and
are estimates, as listed in the Tracklet trigger integration notes, section Estimates.
