ECO 1, multiplicity source
==========================

Release 1.2's change (TRIG_CONFIG_t bit 4 selects the registered inner counts in place of mult_c) is made on release
1.1's repaired routed top without fill (``6_4_eco.odb`` of T32). ``make eco1-source`` applies ``eco/`` to a copy of the
RTL, the model and the bench, ``make eco1-synth`` synthesizes the copy with the frozen settings, and
``flow/eco1/cone_patch.py`` compares the two synthesized netlists. ``flow/eco1/patch.tcl`` copies the result into the
start, and the top's own ECO rounds (timing, then antennas) follow on the extracted wires before fill and the GDS.

Runs E1 and E2, whole trigger cones copied (commit 7044a1c)
-----------------------------------------------------------

The first form of the patch selected the count inside each trigger unit. The patched synthesis then mapped every
trigger unit afresh, so that every register of those units compared unequal by structure, and by value only the
``candidate`` registers differed. Their cones are the masked sum and both compares, so the patch copied 6,418 gates
and 40 registers and swept 5,005 cells of the start (4,805 frozen gates, with their repair buffers and diodes).

.. list-table::
   :header-rows: 1

   * - run
     - placement of the new cells
     - outcome
   * - E1
     - at the mean place of their connected cells, then legalized
     - bins of 50 um along the spine at 95 to 100%; the incremental global route had not ended after 25 minutes,
       stopped
   * - E2
     - the same places, then each cell into the nearest bin of 20 um under 70% with the start's cells counted
     - new cells in bins of 60 to 79%; setup at ss on placement parasitics -8.62 ns on ``u_trigger0/candidate``
       (33 gates, wires of up to 0.07 pF), stopped

E2's copied cones spread over 870 um of the spine, each gate of the sum far from the next. The repair rounds could
not mend 8.6 ns there, and the copy undid placement and repair that the start's trigger units had already closed.

Run E3, the select in the top's wiring (commit 0000000)
-------------------------------------------------------

The patch now selects each trigger's count in the top (``gen_count``), in front of an unchanged trigger unit, so the
eight trigger units synthesize exactly as before. The generator compares the cells of modules whose synthesized
netlist is the same in both by their drivers, and the other sinks by the values of their cones over 8,192 random
patterns, with both comparisons proved afterwards by sign-off's equiv and rtl checks.
