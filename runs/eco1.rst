ECO 1, multiplicity source
==========================

Release 1.2's change (TRIG_CONFIG_t bit 4 selects the registered inner counts in place of mult_c) is made on release
1.1's repaired routed top without fill (``6_4_eco.odb`` of T32). ``make eco1-source`` applies ``eco/`` to a copy of the
RTL, the model and the bench, ``make eco1-synth`` synthesizes the copy with the frozen settings, and
``flow/eco1/cone_patch.py`` compares the two synthesized netlists. ``flow/eco1/patch.tcl`` copies the result into the
start, and the top's own ECO rounds (timing, then antennas) follow on the extracted wires before fill and the GDS.

Run T39, release 1.1 rebuilt (commit 0d2f32c)
---------------------------------------------

A fresh clone of 0d2f32c, whose flow has the global route's split passes taken out again, ran ``make qm-gds qm-views
top-gds`` with an empty build folder (15:18 to 17:17). The digest check of ``eco/base.sha256`` then passed on it as
on T32's build; the SPEFs and the GDS are compared without their dates of writing, and the databases by the DEF
they give:

::

    base digests: tracklet_trigger/6_4_eco.odb matches release 1.1
    base digests: tracklet_trigger/6_final.def matches release 1.1
    base digests: tracklet_trigger/6_final.v matches release 1.1
    base digests: quadrant_matcher/6_final.def matches release 1.1
    ...
    base digests: PASS, 13 files

The rebuilt detailed route reads as T32's (1,030 runs over 200 um, 194 nets over the antenna ratio, 71 of them with
a run over 200 um). The checkout was then moved to 9539c7d and ran ``make signoff``: nothing of the base was rebuilt,
the digest check passed again, the partition and the base top gave SIGNOFF PASS (28 and 30 checks, lock not
applicable, since the checkout had no lock folder beside it; 146.71 mW at the top, as recorded), and its ECO was
stopped in the patch's route (E4's course). Run again with the lock folder in place, the partition gave SIGNOFF PASS
with 29 checks and the top with 31.

``make bad-base-check`` resizes one nand2 in a copy of the base's netlist, and the check stops:

::

    base digests: FAIL build/tracklet_trigger_eco1_bad_base/tracklet_trigger/6_final.v differs from release 1.1 (...)
    bad base check: the changed base stops the ECO

Runs E1 and E2, whole trigger cones copied (at 7044a1c and after it, uncommitted)
---------------------------------------------------------------------------------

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

Runs E3 and E4, the select in the top's wiring (E3 uncommitted after 7044a1c, E4 at f1e55a9)
--------------------------------------------------------------------------------------------

The patch now selects each trigger's count in the top (``gen_count``), in front of an unchanged trigger unit, so the
eight trigger units synthesize exactly as before. Four modules of the patched synthesis differ from the frozen one:
the top, ``control_registers``, ``multiplicity`` and ``boundary_merge``, the last by nine cells fewer and new names
throughout although its RTL is unchanged (the cause was not traced). Every
sink of ``boundary_merge`` compares equal by value, so none of its cells is patched. The generator compares the cells of modules whose synthesized netlist is
the same in both netlists by their drivers, and every other sink by the values of its cone over 8,192 patterns at
the leaves (a quarter each with ones at 50%, 90%, 10% and 50%), which sign-off's equiv and rtl checks then prove.
It reads a frozen gate instead of copying it only where the gate's values are neither nearly constant nor missing
from the start.

::

    cone patch: sinks rewired 346, gates copied 945, registers added 40, sinks gone 0, frozen gates unread 3
    patch: 40 registers, 945 gates, 1745 gate inputs, 298 sinks
    patch: 104 cells of the replaced cones removed

The 346 rewired pins are the 32 gates of each trigger unit that read a count (33 in ``u_trigger7``), the ``D`` pin of
``u_ahb_bridge/core_held_data[4]``, and the clock, reset and data pins of the 40 new registers. The 104 removed cells
are the three frozen gates of the old read-back, and the start's buffers and diodes on the counts' nets that fed only
rewired pins. Each new register takes the scan twin of a register of its bank (``sdfrbp`` for the source bits,
``sdfxtp`` for the inner counts) with that register's clock leaf, reset and scan enable, and goes into the chain of
its nearest chain flop, just ahead of it.

.. list-table::
   :header-rows: 1

   * - run
     - placement of the new gates
     - global route of the 1,084 nets
     - detailed route
   * - E3
     - mean place of all connected cells, bins under 70%
     - 8 minutes; a full global route of that placement read 11,536 of overflow
     - 77,585 violations after the first pass, 53,128 after the fourth, 35 minutes in; stopped
   * - E4
     - mean place of the cells each gate drives, bins under 60%
     - a full global route read 287 of overflow
     - see below

Placed between the counts' registers and the trigger units, E3's selects drew 512 connections from 64 registers
and 256 on to the triggers through the spine's channels, which the start's wires already fill (a capacity of 0 to
9 tracks a gcell edge there). At their loads, each trigger's selects sit by the gates that read them, and only the
64 counts run along the spine to the eight trigger units, as the 32 of mult_c did before. The detailed route of E4
took its violations from 19,732 after the first pass to 645 after the eleventh.

Setup at ss on placement parasitics was +0.24 ns over the whole top and +1.43 to +1.72 ns on the ``candidate``
registers of the triggers, against -8.62 ns in E2.

Runs E5 to E9, the stalled detailed route
-----------------------------------------

E4's detailed route fell from 19,732 violations to about 600 in 13 passes and then hardly moved, four minutes a pass.
A diagnostic route of E4's placement stopped after three passes (4,308 violations) shows where they are:

.. list-table::
   :header-rows: 1

   * - where
     - violations
     - what
   * - spine, x 1,000 to 1,350 um, y 580 to 780 um
     - 1,983
     - met1 (1,352) and met2 (541) shorts and spacing between the new select gates' wires and the start's wires
       beside them
   * - over and at the south face of SRAM 6
     - about 650
     - count wires on met4 and met5 between the SRAM's supply stripes and the grid's straps (169 on the new
       ``inner_held[4]`` wire alone), and met3 and met4 at the SRAM's pin face
   * - elsewhere
     - the rest
     - shorts with VDD and VSS (135, 130 of them on met5)

.. list-table::
   :header-rows: 1

   * - run
     - change against E4
     - violations after passes 1 to 6, and the last read
   * - E5
     - bins under 45%, half the met2 to met4 tracks in a band of 15 um round every SRAM for the patch's global route
     - 20,881, 8,144, 7,462, 4,644, 3,296, 2,292; stopped
   * - E6 (fabff46)
     - no met4 or met5 tracks over the SRAMs for the patch's global route
     - 20,548, 7,620, 6,781, 4,058, 2,397, 1,698, then 622 after 14 passes; stopped
   * - E7
     - the first route stops after one pass, the 2,219 nets in violation lose their wires, and the route runs again
     - 20,548, 7,620, then 42,122 and 16,858: the second route kept the first one's limit of passes, since the
       router keeps its settings within a session, so it ended after two passes with 13,171 violations
   * - E9
     - a free site on each side of every new cell at legalization
     - 19,695, 7,464, 6,598, 3,682, 2,612, 1,847, then 1,016 after 9 passes; stopped

Keeping the count wires off the SRAMs gave E6 a slightly faster course, and the violations in the spine stayed.
Spreading the cells further (E5) or padding them (E9) gave the same course. What is left lies beside the new cells
among the start's wires there. Whether the router leaves those wires in place, or cannot find room for them
elsewhere, was not established. E7b repeated E7 with the second route's limit set back to 64 passes, so that the
2,219 nets in violation were laid out afresh together: that route went 42,122, 16,858, 15,322, 12,357, 10,994,
9,864, 9,212 and 8,842, slower than E6, and was stopped. A full detailed route of the base fell from 34,252 to 3,478
in its first four passes.

E10 took the wires off the nets of the 3,394 start cells within 3 um of a new cell as well (4,610 nets with the
new ones, nets of over 40 pins and the trunk's left alone) and gave them and the new nets one full global route
together, in place of the incremental one. The global route ended with congestion, and the detailed route went
36,153, 13,617, 12,797, 9,637, 7,913, 7,137, 6,795 and 6,578 in its first eight passes; stopped.

Runs E11 to E13, the select in mux2 cells
------------------------------------------

The patched synthesis now maps each trigger's count select to one ``mux2_1`` a bit before the generic passes
(``flow/eco1/select_cells.tcl``, the flow's canonicalize hook, with the map ``flow/eco1/select_mux2.v``; the step
stops unless it finds exactly the eight selects of ``gen_count`` and leaves 256 mux2 cells). Every other cell keeps
the frozen settings. The top module of the patched synthesis then has 284 cells in place of 924, and the patch:

::

    cone patch: sinks rewired 346, gates copied 305, registers added 40, sinks gone 0, frozen gates unread 3

(256 mux2 cells, 33 buffers and inverters, 16 gates of the read-back and 40 registers). The ECO's goals were set
again from this difference before the runs below: cells added at most 449, removed 349, moved 346, nets rerouted
1,388.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - detailed route of the patch
   * - E11
     - the select in mux2 cells, E6's placement and route otherwise
     - 11,299, 2,843, 2,462, 911, 359, 268, 197, 59, 58, 58, 11 and 9 violations after passes 0 to 11, then 9 or 10
       up to pass 46, each pass slower than the one before (about 5 minutes at the end); stopped
   * - E11b
     - the route stops after 16 passes, and the nets that it leaves in violation, with those of the cells within
       2 um of each violation, lose their wires and are routed again (``flow/eco1/route.tcl``)
     - 9 violations after 16 passes, all spacing on met1 between the trunk net ``clock_u_quadrant1_branch_out`` and
       the select net ``u_control_registers/eco1_3646__X``, 0.085 um apart, beside five mux2 cells whose pins lie
       under the trunk's met1 segments (y 621.89 to 622.17 and 623.59 to 623.87 um); the second route of 48 nets went
       1,983, 171, 122, 69 in slow passes; stopped
   * - E12
     - hard placement blockages over the trunk's met1 wires and vias while the new cells are legalized (433
       blockages; the trunk is held as fixed metal in every route of the ECO, so its shapes can't move)
     - clean: 32, 8, 8 and 0 violations after its last four passes (the earlier passes' log was overwritten by
       E13's), 74 antenna nets after the route; the timing round then stopped with RSZ-3006: the resizer inserts no
       buffer in front of a held load, and ``multiplicity[29]``, now driving eight mux2 inputs along the spine at a
       slew of up to 1.76 ns (the start's buffers on the counts were swept with the rewired pins), fed the held scan
       input of its chain successor
   * - E13
     - the patch's pins of the start found by their names in the block: a gate's key in the patch is its name in
       the patched synthesis, which two references of the start (``u_control_registers/_1801_`` and ``_2732_``)
       shared, so E12 had wired those two inputs to the new gates of the same name, and left 34 start cells of
       shared names out of the hold, the placement's neighbours and the bins' room; the start's cells on the new
       cells' signal nets (568) are left free for the repair rounds
     - 11,999, 3,172, 2,590, 1,129, 506, 268, 200, 76, 25, 25, 17, 17, 1, 1, 1, 1 and 0 violations in 16 passes:
       clean; 80 antenna nets after the route

E13's rounds (commits 427c00e to 42cd62f, with the start's cells held at first):

.. list-table::
   :header-rows: 1

   * - round
     - outcome
   * - timing, every start cell held (``set_dont_touch``)
     - stopped in the hold repair with RSZ-3009: the resizer inserts no buffer in front of a held load, and six
       endpoints of the start's own scan links (``u_boundary_merge/held_inner[71]`` into ``held_inner[19]``,
       0.048 ns against the margin of 0.06 ns) asked for one
   * - timing, nothing held (c558079)
     - before it, setup -3.32 ns at ss on ``u_trigger6/candidate`` from ``u_multiplicity/multiplicity[10]``, whose
       net drives 1.05 pF at a slew of 8.1 ns (the start's buffers on the counts went with the rewired pins); the
       round inserted 39 buffers in 67 nets and resized 42 cells for slew, resized 7 for setup (worst +0.043 ns
       after it), inserted 6 hold buffers (worst +0.060 ns), and its route of 193 nets ended clean; 97 antenna
       nets after it
   * - antenna 1 (c558079)
     - crashed in the kit's antenna repair (``dbInst::getBBox`` in the diodes' placement): its counter of diode
       names starts at the first free ``ANTENNA_<n>`` and takes each next number unchecked, and the patch's sweep
       had left 25 gaps among the start's 7,290 diode names
   * - antenna 1 (42cd62f)
     - the start's highest-numbered diodes take the gaps' names for the repair; 349 diodes and 2 by hand; the
       route of 153 nets went 8,724, 3,573, 3,206, 1,904, 1,243, 660, 360, 225, 148, 119 and 95 violations in
       its first eleven passes; stopped
   * - every round
     - the read-back of the extracted parasitics found none of the new cells and nets (STA-1648 and STA-1650,
       over 1,000 each): the start's database keeps the units' hierarchy, and the patch had created its cells in
       the top under names with a '/'. The slack and slew figures above rest on that partial annotation, and E13
       was stopped

Run E14 (66a2ea2): the new cells in their units' modules
--------------------------------------------------------

The patch now creates each new register in its sibling's module and each new gate in its unit's module, under the
start's form of names (brackets escaped), with plain names for the new nets. The rounds' read-back of the extracted
parasitics then finds every new cell and net (no STA-1648 or STA-1650). The patch's route went 10,665, 3,056, 2,549,
1,066, 462, 181, 95, 67, 57, 57, 16, 16 and 0 violations (clean after 13 passes), with 81 antenna nets after it.

On the patch's extracted wires, setup at ss is -7.82 ns (TNS -52.28 ns) and hold at ff +0.05 ns. The worst path
starts at the new ``u_control_registers/gen_trigger[3].source_held``: its output net reaches the select buffer of
trigger 3 at x 1,386 um and the read-back gate at x 97 um from the register at x 700 um (1.02 pF, a slew of 9.2 ns),
and the buffer drives the 32 select pins of that trigger. The timing round inserted 93 buffers in 106 nets and
resized 50 cells for slew and capacitance, resized 49 for setup and inserted 5 hold buffers; setup after its repair,
on the same extracted wires, was still -2.985 ns at ``u_trigger3/candidate`` (4 endpoints), hold +0.060 ns.

Run E15 (248b310, reverted in 05681a7): each new register beside the load that carries most of its fanout, so
the eight source registers by their select buffers. The patch's route ended clean after 15 passes (12,393 violations
after the first, 82 antenna nets), and on the patch's extracted wires hold at ff was -2.21 ns (TNS -3.17 ns) and setup at ss -8.12 ns, and after the timing round's repair (95
buffers, 50 cells resized, 12 cloned, 10 hold buffers) setup was -7.221 ns at ``u_trigger3/candidate``, worse than
E14's -2.985 ns. The registers keep their bank's clock leaf, which now reaches 690 um further; the failing hold
paths were not read before the run was stopped. The placement was reverted; E14's patch stands.

Run E16 (ccf41e9, reverted in the next commit): each source register by the start register of its bank nearest
the load that carries most of its fanout (its select buffer), and on that register's clock. Release 1.1's flow copied
the configuration clock gates of triggers 2, 3, 6 and 7 (``u_config_gate/u_cell_copy1`` and ``_copy2``) where their
mask registers sit by the triggers (trigger 3's at x 1,150 um), and a register on a copy is the bank's as much as
one on the first gate; so the source registers came to 19 to 286 um from their select buffers (140 to 800 um in
E14), with the clock of a neighbour 5 to 30 um away. On the placement's estimated wires, setup was +0.41 ns on the
source path of trigger 6 before any repair, and no path failed after ``repair_design`` (scratch run, not part of the
flow). The patch's route went 12,028, 3,312, 2,690 and 1,188 violations, stopped with DRT-1231 on a reset pin of
``gen_trigger[7].prescale_held[13]`` (no new cell within 3 um; its reset net was one of those routed again), routed
the nets around it again and went 12,566, 3,196, ... 1,005, 938 and 934 over 16 passes, with 748 shorts and 184
spacing violations on met1 and met2 in the band y 600 to 700 um, x 1,050 to 1,450 um by the triggers. Against E14,
the new registers' reset and scan-enable pins joined six reset and four scan-enable nets of 100 to 316 um span and
15 to 44 pins (three and two in E14), each routed again whole, two of them (41 and 44 pins) across that band. The
reroute of the 1,289 nets in and around the violations was stopped, and the placement reverted.

The same scratch estimate on E14's placement: the source paths meet setup by 1.80 ns once the changed nets are
repaired as the top's placement stage repairs its nets (79 buffers on the 378 changed nets), where the extracted
wires of E14's route had left the resizer unable to buffer them. That repair is now part of the patch, ahead of its
route (run E17).

Run E17 (8dcf252): E14's placement, with the top's placement repair on the 448 changed signal nets ahead of the
patch's route (slew and capacitance margins of 20%, wires of at most 800 um, on wires estimated from the
placement): 86 buffers and 35 resized cells more than E14, 466 new, resized or moved cells and 600 nets routed
again. The route went 11,827, 3,256, 2,697, 1,087, 724, 519, 389, 228, 156, 72, 16, 15, 15 and 0 violations (clean
after 15 passes), with 91 antenna nets.

On the patch's extracted wires setup at ss was -9.23 ns (TNS -52.72 ns) and hold at ff +0.05 ns. The worst path
starts at ``u_multiplicity/inner_held[7]``, whose net of 10 pins in a box of 740 by 56 um was routed over 8,125 um
(1.47 pF); 50 signal nets of the patch were routed over three times their pins' half perimeter plus 200 um (2 in
the start), and their global-route guides were as long (9,972 um for that net), so the global route, not the
detailed route, took them round. A global route of the whole patched top from scratch (scratch run, wires of all
signal and clock nets removed) reached no overflow only after 50 and 21 congestion iterations (17 min 48 s, against
13 iterations and 1 min 7 s for the start), for 3,830 mm of wire against 3,602 mm, with the overflow of its first
iterations in x 1,150 to 1,400 um, y 600 to 800 um, by the triggers, on edges of 0 to 6 tracks.

The rounds (flow/eco1.mk, unchanged):

.. list-table::
   :header-rows: 1

   * - round
     - what it did
     - after it
   * - timing
     - 14 buffers and 24 cells resized for slew and capacitance, 65 resized for setup (RSZ-0075 on
       ``multiplicity[18]``), 8 hold buffers; 95 cells changed, 244 nets routed again, clean route
     - setup -4.18 ns at ss on its extracted wires (TNS -21.51 ns, every trigger's ``candidate``; the source
       path of trigger 3 -1.847 ns), 95 antenna nets
   * - antenna 1
     - 250 diodes by the kit's repair, 1 gate given a diode by hand, 11 cells resized; 122 nets routed again
     - 23 antenna nets
   * - antenna 2
     - diodes at the failing gates; clean route after two passes
     - 3 antenna nets
   * - antenna 3
     - 6 failing gates given diodes by hand
     - 2 antenna nets
   * - split
     - 26 nets over the slew limit or the antenna ratio, 25 split by a buffer halfway along the wire
     - 6 antenna nets
   * - antenna 4, 5
     - diodes at the failing gates
     - 3, then 0 antenna nets; every route clean

On the extracted wires of the rounds' result (7_eco, scratch extraction by the flow's script) setup at ss is
+0.28 ns (the path-delay group; core_clk +0.98 ns at ``u_trigger3/candidate``), TNS 0, and hold at ff +0.06 ns:
the split round's buffers halfway along the long count nets repaired what the timing round's resizer could not.
The ECO's final stage (fill, extraction and reports, flow/top/final.tcl) gives +0.28 ns and +0.06 ns in the
functional mode and +0.28 ns and +0.02 ns in shift.

Sign-off of E17's ECO'd top (``signoff run signoff/tracklet_trigger_eco1.toml`` at c300c08, 07:40 to 08:04,
SIGNOFF FAIL): every check that the pending list held open for want of an ECO'd top now passes (gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, corners, parasitics, slack, sdc,
constrained, exceptions; each failed only on its pending row, which names nothing that fails), with setup
+0.261 ns and hold +0.022 ns, 101.11 mW and 3.154 m of wire. What fails:

* frozen: 73 names of the exception list match no change. [frozen] placement counts removed and moved cells, but
  neither antenna diodes (27 of the 104 removed cells) nor a cell resized in its place (46 of the 87 resized); the
  generator now lists the 77 other removed cells and the 41 moved ones (46af20b).
* electrical: 6 data pins over 1 ns at ss, worst 1.811 ns at ``wire10081/A`` and the select cell of trigger 7's
  bit 23 on the same net, the far half of ``multiplicity[23]`` that the split round had halved once.
* clocks: 48 of 4,567 clock pins over 150 ps at tt, worst 193.16 ps at ``u_multiplicity/inner_held[22]/CLK``:
  the patch put the 32 new count registers on the leaf of the register that the patch names for their bank
  (``multiplicity[0]``), 48 sinks where it had 16; the timing round's clock slew repair found 7 clock nets over
  220 ps at ss and, allowed no split, changed none.
* lvs and levels: the partition's GDS was written again in the dev build by a make that ran the partition's last
  stages (the same DEF, views and layout digests as release 1.1, but a GDS file of a new date inside), so the
  partition's own sign-off report no longer names this GDS; its sign-off runs again.
* goals: cells added 477 (bound 449) and nets rerouted 3,489 (bound 1,388), both set before the ECO ran; cells
  removed and moved are within theirs.
* record: no row for the ECO in runs/signoff.csv yet.

Run E17's slew round (flow/eco1/slew.tcl, 46af20b) on the rounds' result: the top's clock slew repair, allowed to
split, split 5 of the 7 clock nets over 220 ps at ss (the multiplicity leaf into two clkbuf_8 halves of 24 sinks)
and left 2; the split of long wires took 4 of the 5 nets over 0.9 ns; then 3 hold buffers, 17 cells changed, 29
nets routed again (clean), 2 antenna nets, and one antenna round more to 0. The rounds' new diodes that had taken
two swept start names were renamed (flow/eco1/names.tcl), and fill, extraction and GDS followed (final stage:
setup +0.28 ns, hold +0.02 ns functional, +0.01 ns in shift).

The partition's sign-off ran again in the dev build (46af20b, SIGNOFF PASS, 29 checks), since its GDS had been
written again (its digests, against release 1.1: equal).

Sign-off of the ECO'd top with its slew round, ``signoff run signoff/tracklet_trigger_eco1.toml --record`` at
2805548 (08:33 to 08:57): SIGNOFF OPEN, 29 checks passed, open clocks and goals. Setup +0.261 ns, hold
+0.002 ns, 146.94 mW, 3.149 m of wire, cell area 313,350 um2; its figures are runs/signoff.csv's row for the ECO.

* clocks: 48 clock pins still over 150 ps at tt, 178.45 ps at ``u_multiplicity/inner_held[22]/CLK``: the leaf's
  two halves, clkbuf_8 each over 24 sinks in 89 by 54 um. Next: put each new count register on the leaf of its own
  bit's register, or size the halves' drivers up.
* goals: cells added 494 (bound 449), nets rerouted 3,557 (bound 1,388); cells removed 77 (349), moved 41 (346).

The ECO's figures before and after, at the flow's and sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - start (release 1.1, T32)
     - E17's ECO'd top
   * - cells added, removed, moved (sign-off's count)
     - n/a
     - 494, 77, 41 (bounds 449, 349, 346)
   * - nets rerouted
     - n/a
     - 3,557 (bound 1,388)
   * - setup at ss, sign-off
     - met (T32)
     - +0.261 ns
   * - hold at ff, sign-off
     - met (T32)
     - +0.002 ns
   * - antenna rounds
     - n/a
     - 91 nets after the patch, 95 after the timing round; 23, 3, 2 after rounds 1 to 3, 6 after the split, 3 and
       0 after rounds 4 and 5; 2 after the slew round and 0 after round 6
   * - flat insertion and skew
     - ss: 5.473 ns latest top register (C11 on T32), flat skew 0.718 ns
     - ss: insertion 5.544 ns (limit 6.0), skew 0.789 ns (limit 0.8); ff: 2.055 ns, 0.271 ns; each SRAM's
       skew 0.019 to 0.205 ns at ss, each placement's 0.369 ns

The project's scripts on the ECO'd top (``make eco1-signoff-scripts`` at 17c9167, on the sign-off run's parasitics
and report): signoff scripts PASS. Flat setup and hold at ss and ff in both modes pass; the clock tree figures are
those of the table; 606 hold buffers at the top and 48 in the partition, 1.09% of both levels' cell area (limit
8%); scan shift through the partition's 4 chains and the top's 25 chains of 96 to 590 flops (the 40 new registers
among them); the four-state reset simulation shows 0 unknown outputs after each of the three resets; the
four-placement check (the four placements of the partition in the GDS and database), the IR budget (worst rail 0.329% against 3%) and antenna-runs pass. The partition's databases and views are unchanged: their digests equal release
1.1's (``flow/eco1/base_digests.sh check``, 13 of 13).

The pending list against a full run: ``signoff run signoff/tracklet_trigger_eco1.toml`` at f4aec4d, with no ECO'd
top in the build, gave SIGNOFF OPEN. Each of the 26 ``tracklet_trigger_eco1`` rows reads OPEN under its check; lock,
size, design, bench, coverage and mutants passed, rebuilt and faults had nothing to judge, and no check failed
outside the list.

Run E18 (6351198): each new register on its own bit's leaf
------------------------------------------------------------

Cause of E17's open clock class, read on E17's ECO'd top: ``cone_patch.py`` gave every new register the first frozen
flop of the same type on the same clock as sibling, so all 32 new count registers took
``u_multiplicity/multiplicity[0]``'s leaf (clkbuf_16, 16 sinks before) and its place. The flow's extraction
(OpenRCX, nominal rules, scratch STA at tt) reads the slew at that leaf's sinks as 108 ps after E17's patch (48
sinks) and at the slew round's two halves as 92 ps, where sign-off's own parasitics read 178.45 and 154.94 ps
(the 16-sink leaf: 52 against 73 ps). The slew round's target of 220 ps at ss on the flow's extraction therefore
did not see the halves.

Change (6351198): among the frozen flops of the same type, clock and reset, each new register takes the first of its
own unit with the same indices, so that ``inner_held[b]`` joins ``multiplicity[b]``'s leaf and starts at its place.
The source registers keep their siblings (``enable_held`` of their trigger); only the 32 ``register`` lines of the
patch changed.

E18's patch (``make eco1-patch`` in a clone of 6351198 whose base was built at 0d2f32c, 15:03 to 15:34, 8 threads):
the two leaves of the multiplicity register carry 32 sinks each; the scratch STA above reads 80 ps at their sinks
(E17's patch: 108 ps on the 48-sink leaf, 52 ps on the other). The placement repair took 445 changed nets (459 new,
resized or moved cells after it); the route was clean after 16 passes (11,718 violations after the first); cells
added 345, removed 104, moved or resized 114 by the patch's own count; 85 antenna nets; the patch's closing report
reads setup +0.24 ns and hold -0.05 ns on its estimate. The scratch STA's figures are not sign-off's and read the
same slew at every sink of a leaf, which points to a lumped load in that extraction, so they compare runs and do not
predict sign-off.

E18's rounds (``make eco1-gds eco1-picture`` in the same clone at 911be8b, whose flow equals 6351198's; 16:20 to
19:18, 8 threads), each figure at ss on the flow's extraction of the round's input, and the antenna nets after it:

.. list-table::
   :header-rows: 1

   * - round
     - setup before it
     - what it did
     - antenna nets after it
   * - timing
     - -6.81 ns (TNS -31.65 ns)
     - 12 buffers and 20 cells resized for slew and capacitance, 40 resized for setup (RSZ-0075 on
       ``multiplicity[9]``), 7 hold buffers; 67 cells changed, 146 nets routed again, clean route
     - 88
   * - antenna 1
     - -8.81 ns
     - 185 diodes by the kit's repair, 1 gate given a diode by hand; 197 cells, 111 nets; clean
     - 22
   * - antenna 2
     - -3.16 ns
     - 37 gates given diodes by hand; 51 cells, 24 nets; clean
     - 4
   * - antenna 3
     - -3.19 ns
     - 5 gates given diodes by hand; clean
     - 2
   * - split
     - -3.19 ns
     - 35 nets over the slew limit or the antenna ratio, 34 split; 68 nets; clean
     - 14
   * - antenna 4, 5
     - -0.53 ns, then -0.04 ns
     - 16, then 7 gates given diodes by hand; clean
     - 6, then 1
   * - slew
     - +0.28 ns (hold +0.06 ns)
     - the clock slew repair split 4 of 6 clock nets over 220 ps at ss; 8 of 9 data nets over 0.9 ns split (one
       had no free point); 3 hold buffers; 19 cells, 34 nets; clean
     - 4
   * - antenna 6
     - +0.28 ns (hold +0.01 ns)
     - 6 gates given diodes by hand; the route stopped with DRT-1231 on
       ``u_control_registers/gen_trigger[7].high_held[0]``'s ``RESET_B``, routed the 35 nets within 5 um of that
       register again, and then stayed at 105 router violations through four routes (68 on
       ``eco_split_50_net``, most of them shorts on met1 among the control registers at x 1,290 um, y 684 um)
     - 13; stopped there

A route that ends in violations fails sign-off's drc, so E18's ECO'd top was not signed off. To read every other
check on it, the slew round's result was taken through names, fill and GDS without the antenna rounds after it
(a diagnostic build, not the flow's result) and ``signoff run signoff/tracklet_trigger_eco1.toml --out
build/signoff/e18_diag`` ran on it (19:27 to 19:40, exceptions regenerated for it, not recorded): SIGNOFF FAIL.

* clocks: every clock pin under 150 ps at tt, worst 134.179 ps, which is the start's own worst (T32: 134 ps); the
  only item that fails is the pending row, which sign-off asks to remove. The fix of 6351198 closes the class.
* setup +0.261 ns at ss, hold +0.002 ns at ff, 101.22 mW; drc, equiv, rtl, frozen, gatesim, routing, ir pass.
* antenna: the 4 nets that the antenna rounds after the slew round were to repair.
* electrical: 2 pins over 1 ns at ss, ``eco_split_53/A`` at 1.513 ns and ``eco_split_55/A`` at 1.236 ns, the inputs
  of two of the slew round's split buffers. ``eco_split_53`` halves a net of 228 um from ``eco_split_32`` to
  ``u_boundary_merge/_3535_``; the near half spans 113 um between two buf_8 cells, yet sign-off's parasitics give
  it 0.390 pF, the load of some 2 mm of wire: the slew round's incremental global route took it round the
  triggers' band, as E17's patch route took the count nets round it.
* goals: cells added 503 (bound 449), nets rerouted 3,444 (bound 1,388); cells removed 77 and moved 23 within
  theirs.
* lvs and levels: the clone's partition had no sign-off run of its own (its layout equals release 1.1's by the
  digests); record: the run was not recorded.

Run E19 (3212337): the slew round's split toward the farthest load
--------------------------------------------------------------------

E18's slew round split ``net10093`` (0.940 ns at ``eco1count_select_18_select_bit_0__select_cell/A0``) halfway
between its driver and that pin, which lay nearer the driver than all four loads, so the new buffer took every
load and the net that it drove spanned 210 um, failed the antenna ratio at three gates, and was the net of round
6's stall. Since 3212337 the slew round splits toward the load farthest from the driver.

E19 (a copy of E18's build up to the rounds, 3212337, from 19:26): the same clock split; ``net10093`` split at
(1,295.0, 678.8) um with 2 of its loads moved; 1 antenna net after the slew round (E18: 4),
``u_map_sequencer/net9149``, a start net far west of the ECO. Round 6 gave it one diode by hand and stopped on the
same DRT-1231 at ``gen_trigger[7].high_held[0]``'s ``RESET_B``, routed the 37 nets around it again and stayed at 11
router violations, 9 of them shorts of ``net9149`` with start nets, with 3 antenna nets. The next antenna round
(round 7) gave those 3 nets' gates diodes by hand and routed the 3 nets again: 0 router violations and 0 antenna
nets. Names, fill, extraction and GDS followed (``make eco1-gds eco1-picture``, done 20:12; final stage setup
+0.28 ns and hold +0.01 ns on the flow's extraction); the picture in doc/images/eco1_routed.png is this run's.

Sign-off of E19's ECO'd top, ``signoff run signoff/tracklet_trigger_eco1.toml --record`` in that build at 002d229
(exceptions regenerated for E19), after the partition's own run there (SIGNOFF PASS, 29 checks): SIGNOFF FAIL, 29
checks pass, failed electrical, open goals (21:38 to 21:52; its figures are runs/signoff.csv's row for the ECO).
Setup +0.261 ns at ss, hold +0.0015 ns at ff, 146.95 mW, cell area 313,278 um2, 3.150 m of wire; drc, lvs,
antenna, clocks (worst 134.169 ps at tt), frozen, equiv, rtl, gatesim, ir pass.

* electrical: 1 pin over 1 ns at ss, ``eco_split_54/A`` at 1.368 ns, the input of a slew-round split buffer 98 um
  from its driver (buf_12) whose net reads 0.368 pF: the same detour through the triggers' band as E18's.
* goals: cells added 503 (bound 449), nets rerouted 3,577 (bound 1,388); removed 77 and moved 23 within theirs.

A first sign-off of E19 started before the partition's run had written its report: levels failed and the power
left out the four partitions (101.22 mW), which the project's IR-budget script caught ("does not say that each
quadrant_matcher counts with its own run's power"); levels alone then passed, and the run above repeats the whole
sign-off in order. E17's recorded 146.94 mW and its first run's 101.11 mW differ for the same reason.

The project's scripts on E19's ECO'd top (``make eco1-signoff-scripts`` after that sign-off, 21:52 to 21:56):
signoff scripts PASS; flat insertion 5.533 ns and skew 0.777 ns at ss (2.056 ns and 0.272 ns at ff), worst rail
drop 0.329%.

That register's reset pin loses its access in both runs, while no cell near it changed in round 6 (only
``wire10055``, a timing-round buffer two rows above, differs from the start). The router's pin access stage run
alone on E19's slew round result (``pin_access``, 3 threads, a scratch run) finds access for every pin, both as
the database is and with the trunk's double-width wires held as fixed metal as the rounds hold them, so the access
is lost inside the route's passes. Round 6 of E19 run again in a scratch build reproduces the stop exactly; with
the trunk's wires left unheld it stops on the same pin too (and 1,117 violations after the first pass, the
trunk's own), so the held trunk is not the cause. The cause was not established. What follows from it: an ECO route whose first
pass leaves a violation near that register rips up its reset net (``net4996``, 24 pins) and stops.

Run T40, a clean checkout of 911be8b: the base differs
------------------------------------------------------

``make signoff`` from a clean clone of 911be8b with an empty build folder (16:20 on, beside E18's rounds) rebuilt
the partition and the top and stopped at the digest check: ``6_4_eco.odb`` differs from release 1.1's. The
partition's files, the top's synthesis and its chains were equal. Each stage's database, compared by its DEF with
E18's base (built from 0d2f32c, digests equal), is equal up to the placement and differs from the tree stage on:
two cells, ``clock_match26`` and ``clock_match27`` (clkbuf_16, stacked in adjacent rows at x 1,455 um), are
mirrored the other way (FS and FN against S and N). Those orientations come from ``optimize_mirroring`` at the end of
the tree stage. Run again from T40's placement at 8 threads (flow/top/cts.tcl alone), three times as it is and
three times with address randomization off (``setarch -R``), the tree stage gave release 1.1's S and N twice and
FS and FN once in each set. OpenROAD's change "dpl: make
optimize_mirroring deterministic" describes the cause: the mirroring pass orders net boxes by wirelength alone,
with ties in heap-address order. The installed OpenROAD (26Q2) behaves so here. A rebuild of release 1.1's base
therefore equals it only when that tie falls as it fell at T32: T39 and E18's base did, T40 did not. The digest
check stopped the ECO as it is meant to.

Run T41 (0bd56c4, sign-off steps at bebba50): the base rebuilt with the mirroring in a fixed order
----------------------------------------------------------------------------------------------------

The top's placement and tree stage call ``fixed_order_mirroring`` (flow/top/mirroring.tcl) in place of
``optimize_mirroring``: the same pass (the nets' pin boxes longest first, each movable core cell with a pin on a box's
edge taken once, mirrored when its nets' summed half perimeter is no longer, nets of power, ground, special nets and
nets of over 100 pins left out), with the nets of one length taken in the order of their names. Compared with the
installed pass on one machine, each from the same database:

- the partition's placement (``5_place.odb``): both mirror the same 734 of 12,290 candidates, every orientation equal;
- the top's placement, the stage run once with each pass at 8 threads from T41's ``5_2_scan_chains.odb``: both mirror
  9,201 cells, all 39,929 instances equal in orientation and place;
- the top's tree stage from T41's placement at 8 threads: the fixed order mirrored 10,145 cells, with
  ``clock_match26`` S and ``clock_match27`` N, as release 1.1, in both of its runs (the stage's and a scratch rerun,
  every instance equal); the installed pass, run four times in a scratch folder, mirrored 10,145 cells too and gave FS
  and FN for those two cells twice and release 1.1's S and N twice, every other instance equal.

``make signoff`` then ran in the dev build with an empty top build folder (the partition's stages had run first at
5844243, whose partition flow is the same). The digest check passed, 13 of 13 files equal to release 1.1's
(17:18). The partition's sign-off gave SIGNOFF PASS with 29 checks (setup +1.088 ns at ss, hold +0.030 ns at ff) and
the top's SIGNOFF PASS with 31 checks (setup +0.260 ns at ss, hold +0.210 ns at ss, +0.082 ns at tt and +0.019 ns at
ff), the record check within 2% of runs/signoff.csv at both. The ECO then ran on that base
(patch at 17:18, GDS at 20:19): antenna nets after the rounds 88, 22, 4, 2, then 6 and 1, 14 after the split, 1
after the slew round, 3 after round 6 (which stopped once with DRT-1231 on the same reset pin as E18 and E19 and
routed the 37 nets around it again) and 0 after round 7; the exceptions check passed. Its sign-off reads SIGNOFF OPEN:
30 checks pass (setup +0.261 ns, hold +0.0015 ns, drc, lvs, antenna, clocks, frozen, equivalence, IR, record), open
are electrical (eco_split_54/A at 1.368 ns at ss against 1 ns) and goals (503 cells added against 449, 3,577 nets
rerouted against 1,388), the figures of E19. The project's scripts on the ECO'd top then passed (``signoff scripts: PASS``: hold
buffers 1.09% of both levels' cell area, worst rail drop 0.329%, flat insertion 5.533 ns and skew 0.777 ns at ss, 2.056 ns and 0.272 ns at ff),
and ``make signoff`` ended with ``signoff: FAIL`` naming the ECO's SIGNOFF OPEN line, the one level not signed off.
