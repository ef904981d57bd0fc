Top back end
============

``make top-gds`` on eight threads with the partition's routed views: capture-register placement, scan chains,
clock tree, global route, detailed route with antenna rounds, final stage and GDS.

Run T3, capture registers and chains (commit 15cafc9)
-----------------------------------------------------

The worst path of T2 was an SRAM read (data after the falling edge) into a capture register placed about 1 mm
away. The 512 capture flops are now placed by script in the two rows beside each SRAM's data pins (port 0 south,
port 1 north) and held during global placement. The worst SRAM read at ss went from +1.53 to +5.02 ns.

The top's own flops form eight core chains of 553 to 554 flops on ``scan_in[23:16]`` and one hclk chain of 96 flops
on ``scan_in[24]``. The six synchronizer pairs stay together, so no chain ends on a first stage.

Run T4, clock tree (commit 6a92e16)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - arrivals at ss
     - skew
     - outcome
   * - builder with every gated net listed
     - 4.02 to 5.76 ns
     - 1.7 ns
     - dropped
   * - padding at the last buffers
     - setup -2.99 ns from 2,728 pads
     - n/a
     - dropped
   * - stock leaf trees under the scripted trunk
     - 2.99 to 4.66 ns
     - 1.67 ns
     - dropped
   * - trunk padded to q0, each clock gate and root leaf buffer padded, SRAM clocks on their capture trees,
       balanced against the partition's view
     - 4.63 to 5.15 ns
     - about 0.77 ns
     - kept

The partition pins see 2.84, 2.98, 2.99 and 2.84 ns for q0 to q3, and with the partition's own 1.54 to 2.05 ns
its flops arrive at 4.38 to 5.04 ns. Skew is within the 0.8 ns limit by little. q1 and q2 are padded 0.14 ns past
q0, and the leaves are balanced on the mean rather than the middle of the range, which together would give back
about 0.1 ns. These figures use placement parasitics.

Run T5, global route (commit bfb2b4b)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - layer adjustments
     - overflow
   * - 0.45, 0.35, 0.15, 0.15, 0.15
     - 48,165, mostly over the bottom SRAM row, where about 545 nets cross 310 um of channels
   * - 0.4, 0.1, 0.1, 0, 0, no non-default rules on the tree
     - 104, all at the corridor mouth beside SRAM 6 (``GRT-0116 Global routing finished with congestion``)
   * - as above, with soft blockages over the corridor and 40 um past each channel mouth
     - 0

After repair at global route, setup is +0.04 ns at ss and hold -0.05 ns at ff (TNS -0.29 ns) on scan-shift hops,
which the flow times at the functional period. Four antenna rounds with 6,753 diodes left 164 nets and 181 pins
failing. The top holds 1,726 hold buffers of 17,518 um2, 6.5% of its own cell area.

Run T6, detailed route (commit 3da232f)
---------------------------------------

Violations by iteration: 41,770, 23,728, 22,022, 8,136, 4,714, 2,826, 1,845, 1,378, 1,006, 655, then 346, 252,
214 and 105, where it stopped improving at 104 after 70 minutes. What is left is met1 and met2 shorts and spacing
at three dense spots of the spine just above the pin edges of q1, q2 and q3. met2 was left at an adjustment of
0.1 over the whole spine for the channels beside the SRAMs. The relief should be regional, over the channels
only, so that the spine above the partition pins keeps its met2 capacity.

Runs T7 to T11, placement and tree for detailed routing (commits 5c96d76 and 0c78882)
-------------------------------------------------------------------------------------

The density of T6's global-routed database, read as cell area over 40 x 10 um bins, was 90 to 128% in the first
four rows above every partition edge (y 470 to 510 um) and 50 to 80% further up. The placed database had been at
20 to 100% there: the placement stage's hold repair on ideal clocks had put in 1,000 buffers (worst hold -0.73 ns on
``u_boundary_merge/held_edge_low[49]``, whose partition view carries the partition's own insertion delay) and the
tree stage 827 more, most of them on the boundary paths beside the pins. Each partition edge carries 453 met2 pins
at 0.92 um, every other track, so their wires climb through those packed rows.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - T7
     - every other row blocked for 60 um above each partition edge
     - placement stops, ``[ERROR DPL-0033] detailed placement checks failed`` on 640 tap cells inside the
       blocked rows; the blockages now end at each tap
   * - T8
     - tree balance on a global route of the built tree, routed again incrementally after each round
     - stopped: the first incremental route after four pads ran over four minutes on one thread
   * - T9
     - each clock sink's routed offset (global-route estimate minus placement estimate, 0.34 to 1.16 ns) added to
       the placement estimate in every round
     - global route fails with 172 overflow (``GRT-0116``), all at the corner of SRAM 0 and the west edge, where
       repair buffers filled the corridor between the edge and the west bank; the tree's split step had also
       taken a data net driven by a repair ``clkbuf_4`` for a clock net. A global route of the same database with
       100 congestion iterations still ended at 159. Fixes: a soft blockage over the west corridor, and only
       flop clock pins on clock nets count as sinks
   * - T10
     - as T9 with the fixes
     - placement stops, ``[ERROR DPL-0036] Detailed placement failed`` on ``u_map_sram5/wdata0[5]``: the global
       placer had left 81 cells inside the notch. They are now moved 20 um past the nearer inner edge of the notch
   * - T11
     - as T10
     - dropped at the tree: the write registers of SRAM 6 read routed offsets of 1.32 ns on the global route of the
       unlegalized tree, the padding target went to 5.83 ns, and the top's leaves to 5.53 to 6.35 ns

Run T12 (commit 0c78882) keeps two offsets only: the mean over the top's leaves (0.573 ns) and over the partitions'
clock pins (0.391 ns). Arrivals at the tree stage with these offsets: top leaves 5.286 to 5.965 ns, mean 5.668;
partition pins 3.864 to 4.018 ns, so their flops at about 5.66 to 5.81 ns with the view's 1.793 ns; SRAM clock pins
5.550 to 5.795 ns. The tree stage put in 890 hold buffers (3.39% of the top's cell area), against 1,827 in the
placement and tree stages of T5. Global route: 0 overflow, setup +0.75 ns at ss, hold -0.02 ns at ff (TNS
-0.02 ns), 90 nets and 97 pins failing the antenna rule after the repair rounds, against 164 in T5.

The density above the partition edges at global route: 30 to 60% in the 60 um band (every other row free), and 80
to 114% in the four rows just above it (y 530 to 550 um), where the cells pushed out of the band went.

Run T12, detailed route (commit 0c78882)
----------------------------------------

Violations by pass: 37,888, 19,467, 18,346, 4,155, 1,118, 452, 221, 171, 50, 4, 2, 2 and 0, in 26 minutes on eight
threads. The 104 shorts of T6 above the partition edges did not come back. ``check_antennas`` then found 381 nets
over the ratio (446 violations with the repair's 10% margin); the stage's antenna round put in 1,491 diodes with the cells free, and the router started over on
the whole top: 38,127, 15,840, 13,470, 6,198, 3,836, 2,152, 1,779, 1,278, 1,005, 821 and 262 after 40 more minutes.
The antenna repair moves to the ECO stage, where every other cell is locked while the diodes are legalized, and
shares one detailed route with the timing repair (run T13).

Run T13, ECO attempt, final stage, GDS and sign-off (commits bca99d1 and e7b8fe8)
---------------------------------------------------------------------------------

The detailed route without antenna rounds ran again on six threads and gave the same passes as T12, ending at 0
violations, with 381 antenna nets (416 pins). The ECO stage then read its extracted wires: setup -0.57 ns at ss on one
endpoint, hold -0.02 ns at ff, 550 slew pins over the limit with a 10% margin. It put in 1,491 diodes with every
other cell locked, resized 412 cells and added 121 buffers and 5 hold buffers, and rerouted 1,415 nets; the router
started over on the whole top (43,303 violations at its first pass) and stopped in its third pass with
``[ERROR DRT-1231] Pin u_trigger7/rate[9]$_DFFE_PN0P_/RESET_B does not have access point``, on a net the ECO had not
touched. Two further attempts that destroy every wire before the route were started on copies: the first, which
destroys them inside the incremental global route, spent over 25 minutes rerouting all 25,948 nets globally on one
thread and was stopped; the second destroys them after it (the stage as committed at 0ac62da) and routed from the guides: 46,899, 26,514,
25,518, 11,772, 7,037, 5,429, 4,512, 4,220, 3,057, 2,644 and 1,202 violations after 11 passes in 90 minutes on six
threads, against 0 after 13 passes and 26 minutes for the same top without the 1,491 diodes and 121 buffers. It was
stopped there for lack of time; where the violations sit was not read.

The final stage therefore reads the routed database (``TOP_ECO=0``): fill, DEF, netlist, SPEF per corner and GDS in
about three minutes. ``signoff run signoff/tracklet_trigger.toml`` (patience 4, nine jobs, 11 minutes) gives SIGNOFF
FAIL, 25 checks passed; drc (615 s), lvs (385 s), routing, ir, grid, placement, crossings, equiv, rtl, bench,
coverage, mutants and gatesim among them.

.. list-table::
   :header-rows: 1

   * - failing check
     - what fails
   * - antenna
     - 381 nets, worst ``core_clk`` on met3 at ``delaybuf_37_core_clk/A``, ratio 457 against 400
   * - slack
     - setup -0.575 ns at ss, 1 of 10,919 endpoints (``u_ahb_bridge/request_address[5]`` to
       ``u_ahb_bridge/core_held_data[0]``); hold -0.022 ns at ff and -0.016 ns at tt, 1 and 2 of 10,259 endpoints
   * - electrical
     - 4,748 pins over the 1 ns slew limit at ss (395 at tt, 124 at ff), worst 4.213 ns on
       ``u_map_sram0/address1[3]`` and its diode; 29 pins over capacitance at ss, worst 416 fF
   * - clocks
     - clock slew at tt up to 826 ps against 150 ps on 308 of 4,527 pins (``u_frame_input/data_in[73]``)
   * - structure
     - 9 unread AHB-Lite inputs not listed; they are now listed under ``[[allow]]`` with the interface's reason, and
       ``--only structure`` passes (commit 51fb554)

The global route's antenna repair put in about 13,270 diodes in five rounds after its electrical repair, which is
where most of the slew misses come from; the ECO stage's repair is meant to take them.

Figures: die 2,250 x 2,160 um bounding box (sign-off reads 4,860,000 um2 and a core of 2,229.62 x 2,137.92 um,
4,766,749 um2, both as rectangles); the L itself has a die area of 4,082,400 um2 with the 900 x 864 um notch, and a
core area of about 3,989,000 um2 (the core rectangle less the 900 x 864 um notch). 38,214 placed cells, 312,969 um2 of standard cells, 63,191 cells over both levels, 127.8
mW (93.3 mW in the macros), IR drop 0.252% (4.5 mV), sign-off clock latency 5.73 ns and skew 1.18 ns at ss on the
top's own sinks.

The stage scripts' shared constraint and report lines moved into two procedures of the libraries script at commit
2a96ba2. Placement, tree and global route were run again from the databases of T13 with the new scripts (three
threads each): the same slack at every stage (placement +2.00 and -0.72 ns, tree +0.94 and +0.05 ns, global route
+0.75 and -0.02 ns, 0 overflow), and the ECO stage reads the same -0.57 and -0.02 ns and 381 antenna nets.

Runs T14 to T19, electrical repair ahead of the diodes, tree slew and leaf padding (commits 19d3a3d to 0cfd9ba)
---------------------------------------------------------------------------------------------------------------

Run T13's misses were read from its sign-off reports and a timer session on its final database at tt. The 321
clock pins over 150 ps sat on four kinds of net: a flop buffer split from a root-tree net that was left beside its
parent while its one flop lay 1.2 mm away (826 ps), leaf nets of the builder 400 to 1,200 um long along rows of
flops (boundary-merge results, the map-sequencer spine, the SRAM write registers, up to 643 ps), and the pads in
front of the SRAM capture gates, which also drive the SRAM clock driver 220 um away (156 to 199 ps). The routed
typical slew of these nets came out at 0.64 to 2.1 times their slow placement estimate. The 4.2 ns data slew was
on ``port1_address[3]``, a net that a tie cell drives through one buffer to the address flops of all eight SRAMs:
repair skips a net that never switches, so it stayed 2 mm long. The setup miss crossed a buffer of 416 fF (2 ns).

Changes, each judged at the tree or the global route:

* SRAM input registers (440) start beside their pins before global placement, outside the capture rows.
* Ports get buffers (241 inputs, 68 outputs), and the placement repair breaks nets at 800 um (599 buffers).
* The buffer behind the tie cell goes, and every load gets its own tie (17 cells).
* The tree stage sizes each clock driver whose worst sink is over 120 ps at ss on placement, and splits a net
  whose driver is already a clkbuf_16; the split flop buffers sit at the middle of their flops; every leaf driver
  is padded until its latest flop meets the latest leaf; the builder spaces repeaters 600 um apart.
* The global route repairs with slew and capacitance margins of 50%, sizes clock drivers over 200 ps at ss on its
  estimate, and, once the diodes are in, routes again and repairs slew, capacitance, setup and hold once more.
* The top reads the partition's abstract with the gate and diffusion areas of the cells behind each pin
  (0.126 um2 on 333 of its inputs) in place of 0.06 um2.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree estimate at ss (top leaves, partition flops)
     - global route
   * - T13
     - as landed
     - 5.286 to 5.965 ns, 5.676 to 5.831 ns
     - 13,274 diodes
   * - T14
     - registers, port buffers, wire length, tree slew repair
     - 4.790 to 5.708 ns, 5.272 to 5.421 ns
     - stopped with EST-0104 on the estimate after the antenna repair; 13,283 diodes
   * - T15
     - leaf padding
     - 5.661 to 6.234 ns, 5.853 to 6.003 ns (each round's rounding raised the next target)
     - not run
   * - T16
     - pads rounded down, repeaters 600 um apart, 50% margins
     - 5.431 to 5.861 ns, 5.435 to 5.578 ns
     - 0 overflow, 11,327 diodes, 2,059 slew pins; detailed route stalled at 202 violations after 16 passes, among
       the diodes above u_quadrant2's pins, and was stopped
   * - T17
     - tie cells
     - 5.407 to 5.821 ns, 5.437 to 5.587 ns
     - 11,140 diodes, 2,473 slew pins, on the partition input nets, up to 26 diodes each
   * - T18
     - the partition's antenna areas
     - as T17
     - 7,100 diodes (1,535 on partition inputs), 150 slew pins (worst 1.24 ns), setup +0.27 ns, hold -0.18 ns

The clock figures include the mean routed offsets that the tree stage measures (0.58 to 0.64 ns for the top's
leaves). The estimated skew fell from 0.92 ns (T14) to 0.41 ns (T17), but the latest leaf stays at 5.82 ns, over
the 5.6 ns aimed at for this stage: the gated branches and the builder's levels set it, and the routed offset is
most of the margin.

The ECO stage was tried on T13's routed database with the new form (only the nets of changed cells lose their
wires). It put in 121 buffers and 5 hold buffers, resized 412 cells and 20 clock drivers, and rerouted 1,448 nets,
but the router again started over on the whole top (31,774 violations at its first pass). It was stopped, and the
repair after the diodes moved into the global route (run T19).

Run T19, the whole sign-off from a clean checkout (commit 52f0974, partition from 07da1d2)
------------------------------------------------------------------------------------------

A fresh clone of the repository built both levels. The partition was built first, at commit 19d3a3d, with
``make qm-gds qm-views``; its final database is byte for byte that of P6 and P7. ``make signoff`` at 07da1d2 then
gave the partition SIGNOFF PASS (run P8). Its first attempt at b43a865 had failed in the global route, where the
repair after the diodes stopped with ``[ERROR EST-0104] inconsistent parasitics state`` (also with the antennas
checked first, at 05966f2); at 52f0974 that repair reads the placement estimate, and ``make top-gds``,
``signoff run signoff/tracklet_trigger.toml`` and ``make signoff-scripts`` ran in the same clone, which is the rest
of ``make signoff``.

Stage figures: placement +1.81 ns (hold -0.73 ns on ideal clocks, not repaired), tree +0.35 and +0.06 ns with 522
hold buffers, global route 0 overflow, +0.27 and -0.18 ns, 7,100 diodes, 98 slew pins at ss on its estimate (worst
1.24 ns). The detailed route reached 0 violations at its 30th pass in 25 minutes on eight threads (31,939, 17,972,
16,461, 4,409, 1,214, 571, 397, 317, 136, 125, 47, 31, 25, 18, 18, 18, 9, 9, 8, 8, 6, 5, 5, 5, 5, 5, 5, 4, 4, 0);
the last violations sat 50 to 150 um above u_quadrant2's pin edge. ``check_antennas`` then found 236 nets (T13: 381).
The final stage's extracted timing: setup +0.30 ns at ss (T13: -0.575 ns), hold -0.36 ns at ff, TNS -24.31 ns,
on scan hops into ``u_boundary_merge`` with scan_en free.

``signoff run signoff/tracklet_trigger.toml`` (six jobs, 12 minutes) gives SIGNOFF FAIL with 26 checks passed, drc,
lvs, routing, crossings, equiv, gatesim, ir, power, coverage and mutants among them, and four items open on the
pending list:

.. list-table::
   :header-rows: 1

   * - item
     - T13
     - T19
   * - antenna
     - 381 nets
     - 236 nets, worst ratio 1,343 on met3 at ``u_boundary_merge/held_edge_high[5]``
   * - setup at ss
     - -0.575 ns
     - +0.301 ns
   * - hold
     - -0.022 ns at ff, 1 endpoint
     - -0.364 ns at ss, -0.205 ns at ff, 128 to 172 endpoints, into ``u_boundary_merge``
   * - slew at ss
     - 4,748 pins, worst 4.21 ns
     - 254 pins, worst 2.12 ns on one net's diodes
   * - capacitance at ss
     - 29 pins
     - 0
   * - ports without a buffer
     - 63
     - 0
   * - clock slew at tt
     - 826 ps on 308 pins
     - 121 ps, met
   * - port skew at ss
     - met
     - 0.781 ns on 4 of 218 port registers (0.5 ns allowed)

Its ``record`` item failed as well, since runs/signoff.csv still held T13's figures; a run with ``--record`` wrote
T19's. Setup, clock slew, capacitance and the port buffers close. The hold misses and the port skew come from the
boundary-merge registers above the partitions: their clock leaves came out up to 1.3 ns later routed than the tree
stage's estimate (flat insertion 6.929 ns at ``u_boundary_merge/held_inner[5]``), so paths out of the partitions
into them miss hold. The global route repaired hold on its estimate (-0.18 ns left there); no repair ran on the
extracted wires.

The ECO stage was run by hand on T19's routed database (run T20, below): it put in diodes on the 236 antenna nets,
resized 41 cells and added 212 hold buffers, and rerouted 776 nets; its detailed route started at 10,928 violations.

Run T20, the ECO stage on T19's routed database (scripts of 52f0974, by hand)
-----------------------------------------------------------------------------

The extraction and ECO scripts ran as ``make top-eco`` runs them, in a folder of their own, on T19's
``6_3_route.odb``; the final stage and GDS followed from ``6_4_eco.odb``, and ``signoff run`` read them through a
copy of the configuration that points at that folder. Before the repair: setup +0.30 ns, hold -0.36 ns, 236 antenna
nets. The stage put in diodes on the antenna nets, resized 41 cells and added 212 hold buffers with every other
cell locked, and rerouted the 776 nets of 974 new, resized or moved cells. The detailed route passed through 10,928,
3,199, 2,768, 907, 521, 387, 365, 309, 208, 154, 72, 43, 43, 1, 1, 1 and 0 violations, without a DRT-1231 stop,
and 67 antenna nets remained.

.. list-table::
   :header-rows: 1

   * - item
     - T19
     - T20
   * - setup at ss
     - +0.301 ns
     - +0.298 ns
   * - hold (worst corner)
     - -0.364 ns, 128 endpoints
     - +0.012 ns
   * - antenna
     - 236 nets
     - 67 nets, worst 4,061 at the ECO's hold buffer ``u_boundary_merge/hold10685``
   * - slew / capacitance at ss
     - 254 / 0 pins
     - 180 / 1 pins, worst 2.48 ns at ``u_boundary_merge/held_edge_high[5]``
   * - port skew at ss
     - 0.781 ns
     - 0.787 ns
   * - drc, lvs, router violations
     - pass, pass, 0
     - pass, pass, 0

Sign-off reads SIGNOFF FAIL with antenna, electrical and clocks open; its slack item fails only because the
pending row for slack had nothing left under it, and the row is gone. The ECO's diodes go in before its hold
buffers, so the buffers' new nets are left unprotected, and its electrical repair runs before them too; a second
round would take both. The ECO stage is the default from here on (``TOP_ECO=1``).

Release runs on T19 and P8 in the clean checkout: the top's gives SIGNOFF FAIL on antenna, slack, clocks and
electrical, since at a release pending items count as failures, and the partition's on its control mutants alone
(12 of 20 by the design's own bench).

Run T21, the ECO in rounds on T19's routed database (scripts of 03a4981, by hand)
---------------------------------------------------------------------------------

The ECO now runs as rounds, each an openroad session of its own that reads the parasitics extracted from the round
before: a timing round (slew, capacitance, setup, hold, clock slew), then antenna rounds. On T19's ``6_3_route.odb``
the timing round found 232 hold endpoints, added 210 hold buffers, resized 41 cells and rerouted 502 nets; the
antenna nets went from 236 to 247. One antenna round then added 737 diodes and rerouted 310 nets, and 27 nets were
left. Each round's detailed route ended at 0 violations.

.. list-table::
   :header-rows: 1

   * - item
     - T20 (one ECO pass)
     - T21 (timing and one antenna round)
   * - setup at ss
     - +0.298 ns
     - +0.297 ns
   * - hold
     - +0.012 ns
     - -0.024 ns at tt on one endpoint (``u_quadrant0/inner_count[14]`` into ``u_boundary_merge/held_inner[14]``), met at ss and ff
   * - antenna
     - 67 nets
     - 27 nets
   * - slew at ss
     - 180 pins
     - 103 pins, worst 1.84 ns on the eleven diodes of one scan hop
   * - port skew at ss
     - 0.787 ns
     - 0.762 ns

Three findings came from this run. The repair passes over every net that has a diode already (``GRT-0243 Unable to
repair antennas on net with diodes``), and 20 of the 27 nets left were such nets; the ECO now puts diodes by hand
beside the failing gates of such nets, two where the ratio is over twice its limit. Taking the old diodes off and
repairing again crashed the repair twice, in ``RepairAntennas::setDiodeLoc``, whether the diodes came off in its
session or in one before it. The flow times ss and ff only, and tt missed hold by 0.024 ns with a margin of 0.03 ns.
The worst slew is a scan hop of 665 um, ``u_boundary_merge/wire8346`` to ``held_inner[55]``, loaded by eleven diodes
of the global route.

The sign-off run of this folder also failed lvs, levels and record, and read 101 mW, since no sign-off of the
partition's own had judged its GDS at that moment (the partition's bench was being changed in the same tree); those
items say nothing about T21's layout.

Run T22, routing resources round the partitions (T19's placement, scripts of 03a4981 to e56857f)
-------------------------------------------------------------------------------------------------

The worst clock net of T19 is ``clknet_0_u_boundary_merge/result_clock``, which drives the two halves of the
boundary merge's gated tree. Its global route ran down the channel between ``u_quadrant1`` and ``u_quadrant2``, along
the strip under ``u_quadrant2`` on met1 (y = 13.8 um) and up the next channel, 507 um outside the box of its pins,
with 538 um of met1 and 983 um of met2. At ss it added 0.43 ns of wire delay and raised the slew at
``clkbuf_1_0__f_u_boundary_merge/result_clock`` to 0.94 ns, and the four port registers beyond it came 0.78 ns after
the mean. The global router routed it through the partitions' edge rings although the clock layers are met3 to met5.
Rerouting the detoured clock nets in the ECO gave the same wires, because a net whose wires are destroyed but whose
pins are unchanged keeps its old guide.

The global router now gets no met1 to met4 tracks in each partition's column, from the die's edge to one routing
cell below its pin edge and one cell inside its sides. With the full width, the scan ports of the die's lower edge in
the channels beside the partitions lost their tracks, and the last incremental route of the global-route stage
stopped with ``GRT-0116 Global routing finished with congestion``. From T19's ``5_place.odb``:

.. list-table::
   :header-rows: 1

   * - item
     - T19
     - T22
   * - clock nets more than 20 um outside their pins' box
     - 26, worst 507 um
     - 0
   * - global route overflow, diodes
     - 0, 6,963
     - 0, 6,954
   * - detailed route
     - 0 violations after 30 passes
     - 0 violations after 13 passes, 21 minutes
   * - setup / hold at ss and ff before the ECO, extracted
     - +0.30 / -0.36 ns, 128 endpoints
     - +0.28 / -0.01 ns, 3 endpoints
   * - top clock sinks at ss, routed, with derates
     - 5.35 to 6.92 ns
     - 5.39 to 6.29 ns

The ECO of T22 ran three times and none finished. At 9e69b90 the round read no constraints, because an edit had
dropped the lines that read the wire values and the SDC (worst slack INF, then ``RSZ-0089`` in the timing repair);
0f3d6fe put them back. With a hold margin of 0.08 ns (312b035) the timing round added 35 hold buffers to the boundary
merge, and its detailed route went from 7,206 to 898 violations in ten passes of up to six minutes each and was
stopped. At 0f3d6fe, with a margin of 0.03 ns and a repair on the placement estimate after the timing repair (3 hold
buffers), the route finished, and the round then ended with ``invalid command name "timing:"`` in the lines after the
route, which the same lines without the route and the estimate did not repeat; the repair on the placement estimate
was taken out (e56857f), and the margin set to 0.06 ns. The figures after the ECO are those of run T23, whose stages
up to the detailed route repeat T22's exactly (setup +0.28 ns, hold -0.01 ns, 233 antenna nets, 60 slew pins before
it).

Run T23, ``make signoff`` in a clean checkout (commits 312b035 and e56857f), stopped in the ECO
------------------------------------------------------------------------------------------------

A fresh clone built the partition at 5f60444 (its inputs have not changed since) and recorded it there (run P9).
At 312b035 ``make signoff`` rebuilt the top from synthesis: floorplan to placement in 2.5 minutes, the tree in 3,
the global route in 19 and the detailed route in 22 (0 violations after 13 passes), the same databases as T22. Its
ECO stage was stopped before the timing round had finished, because e56857f changed the ECO script, and ``make
signoff`` was started again in the same clone at e56857f, where it went on from the ECO stage. The timing round
found 10 hold endpoints under the margin of 0.06 ns, added 10 hold buffers and 2 buffers, resized 46 cells and
rerouted 116 nets; its route passed through 4,690, 1,953, 1,662, 895, 688, 574, 485, 395, 297, 287, 119, 103, 10, 9,
9, 9, 3, 3, 3, 2, 2 and 0 violations in 35 minutes. The first antenna round then put diodes by hand beside all
243 failing gates (343 new, resized or moved cells), and its route passed through 15,952, 6,840, 6,129, 3,748,
2,956, 2,654, 2,523 and 2,358 violations in 35 minutes, at up to seven minutes a pass; the run was stopped there, and
``make signoff`` did not finish at any commit of this session.

The timing round's database, taken through the final stage and GDS in a folder of its own and signed off there
(run T23t, by hand), gives the top's figures with the new routing resources and without antenna repair:

.. list-table::
   :header-rows: 1

   * - item
     - T19
     - T23t
   * - setup at ss
     - +0.301 ns
     - +0.281 ns
   * - hold at ss, tt, ff
     - -0.364 ns at ss, 128 endpoints
     - +0.161, +0.082, +0.058 ns
   * - clock slew at tt
     - 121 ps
     - 122 ps
   * - port skew at ss
     - 0.781 ns, 4 registers late
     - 0.502 ns against 0.5 ns, one register early (``u_frame_input/data_in[173]`` at 5.147 ns against the mean 5.649 ns)
   * - antenna
     - 236 nets
     - 243 nets (no antenna round)
   * - slew / capacitance at ss
     - 254 / 0 pins
     - 32 / 0 pins, worst 1.33 ns on the diodes of ``u_boundary_merge/held_inner[18]``
   * - power, IR drop
     - 129.8 mW, 0.257%
     - 146.9 mW (each placement at its own run's 11.40 mW), 0.321%
   * - drc, lvs, levels, router violations
     - pass, pass, pass, 0
     - pass, pass, pass, 0

Sign-off reads SIGNOFF FAIL with antenna, clocks and electrical open and record failing, since the record holds T19's
figures (hold -0.364 ns, 129.8 mW). Every other item passes, slack among them at all three corners.

Run T24, T23's timing round through the antenna rounds (scripts of adf043d and e5ff882, by hand)
-------------------------------------------------------------------------------------------------

The antenna rounds of adf043d, run on T23's ``6_4_eco_timing.odb`` in a folder of their own as ``make top-eco`` runs
them, then the final stage, GDS and ``signoff run --record``. The first round put in 655 diodes by the repair and
diodes by hand at 38 gates of nets that had diodes already, and rerouted 282 nets (7,520 violations at its first
pass, 0 after 22 passes, 26 minutes); 27 nets were left. The second stopped at once on the name of a diode of the
first (e5ff882 gives the diodes free names) and, run again, put diodes by hand at 31 gates (32 nets, 0 violations
after 17 passes) and left 6; the third left 2.

.. list-table::
   :header-rows: 1

   * - item
     - T19
     - T23t (timing round)
     - T24 (three antenna rounds)
   * - setup at ss
     - +0.301 ns
     - +0.281 ns
     - +0.276 ns
   * - hold at ss, tt, ff
     - -0.364 ns at ss
     - +0.161, +0.082, +0.058 ns
     - +0.224, +0.098, +0.062 ns
   * - antenna
     - 236 nets
     - 243 nets
     - 2 nets (``u_boundary_merge/net6993`` on met5, 3,214 against 2,956; ``u_map_sequencer/net8211`` on met4, 6,274 against 5,060)
   * - slew / capacitance at ss
     - 254 / 0 pins
     - 32 / 0 pins
     - 29 / 0 pins, worst 1.33 ns on the diodes of ``u_boundary_merge/held_inner[18]``
   * - port skew at ss
     - 0.781 ns
     - 0.502 ns
     - 0.465 ns (``u_frame_input/data_in[173]`` at 5.178 ns against the mean 5.642 ns)
   * - clock slew at tt
     - 121 ps
     - 122 ps
     - 122 ps
   * - drc, lvs, levels, router violations
     - pass, pass, pass, 0
     - pass, pass, pass, 0
     - pass, pass, pass, 0
   * - standard-cell area, power, IR drop
     - 317,069 um2, 129.8 mW, 0.257%
     - 317,244 um2, 146.9 mW, 0.321%
     - 319,112 um2, 146.9 mW, 0.321%

Sign-off reads SIGNOFF FAIL: antenna and electrical are open, and clocks and record fail only on their pending rows,
since nothing fails under them any more; both rows are gone. The run wrote T24's figures to runs/signoff.csv. The
resizer in each antenna round found 13 or 14 slew misses on the extracted wires and resized one cell, so the slew
misses on diode-loaded nets stay.

Run T25, a split round on T24's database (scripts of 91b7b6c, by hand)
-----------------------------------------------------------------------

T24's last antenna round left 29 pins over the 1 ns slew limit at ss. Read on its extraction, they sit on eleven data
nets of 500 to 1,100 um, whose drivers the resizer had already sized to ``buf_12`` or ``clkbuf_8`` (0.25 to 0.43 pF of
wire each; ``u_boundary_merge/net6974``, 587 um between pins, seven diodes, 1.33 ns), and on four clock nets of the
tree builder's upper levels, driven by ``clkbuf_16`` (``clknet_3_0_0_core_clk_regs``: nine leaf buffers over
550 x 724 um, 0.54 pF, 1.29 ns). A wire of that length is slow through its own resistance, so no driver size
reaches 1 ns. The split round puts a buffer at the free point nearest the middle of the line from the driver to the
worst pin, and moves to it every load nearer that pin than the driver; it treats the nets still over the antenna
ratio the same way.

Both variants ran on T24's ``6_4_eco_antenna3.odb`` and its extraction.

.. list-table::
   :header-rows: 1

   * - item
     - T24
     - T25a (data and clock nets split)
     - T25b (data nets only, as committed)
   * - nets split
     - n/a
     - 17 (13 data, 4 clock)
     - 13
   * - pins over 1 ns at ss on the next extraction
     - 29
     - 9, all on clock nets
     - 15, all on the four clock nets
   * - hold, worst of ss and ff
     - +0.06 ns
     - -0.54 ns: leaves under the split clock nets moved by -0.36 to +0.73 ns
     - unchanged (data nets only)
   * - antenna nets after the round
     - 2
     - 15 (the route disturbed neighbours)
     - 9, then a fourth antenna round (diodes by hand at 11 gates)
   * - route of the round
     - n/a
     - 34 nets, 0 violations after 10 optimization iterations
     - 26 nets, 0 violations after 19 optimization iterations (54 minutes at 6 threads, beside two other runs)

Splitting clock nets after the hold repair moves whole subtrees, so the round splits data nets only. The four clock
nets stay over the limit; their cause is in the tree stage (run T26). T25b went on in its folder through the two later
antenna rounds (6 and then 2 nets), the final stage, GDS and a sign-off run: SIGNOFF OPEN, with antenna (2 nets)
and electrical (20 pins, 15 of them on the four clock nets) open. T27 then made the same ECO database byte for byte
from a clean checkout.

Run T26, repeaters on the tree builder's upper levels (tree stage only, not committed)
--------------------------------------------------------------------------------------

On T23's placement, the tree stage with one more repair after the builder: each clock net whose loads are clock
buffers rather than flops, and whose slew at those loads is over a limit on the placement estimate (the four nets of
T25 read 0.55 to 0.62 ns there, and 1.0 to 1.29 ns once routed), gets its loads halved behind two buffers when they
spread over 300 um, or one buffer halfway otherwise. The rest of the stage (trunk, padding, balance) ran unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - T23 (as committed)
     - T26a (0.35 ns, up to six rounds)
     - T26b (0.45 ns, one round)
   * - nets given repeaters
     - 0
     - 15, then 4 to 6 a round
     - 9
   * - routed offset of the top's leaves
     - 0.620 ns
     - not read
     - 0.728 ns
   * - latest group at the first group padding
     - 5.382 ns
     - not read
     - 6.478 ns
   * - top leaves at the leaf balance
     - 5.585 ns
     - 6.856 ns
     - 6.756 ns

T26a did not converge: on the boundary merge's result-clock nets the slew stayed at 0.388 and 0.373 ns whatever was
split, and each round added one more repeater to their chains. T26b put every group about 1.1 ns later on the
estimate, and the padding then moved every other leaf and the partitions with it. Neither went on to routing. A
repair here has to keep the levels of the builder's tree equal, which neither variant does.

Run T27, ``make signoff`` from a clean checkout (commit 91b7b6c)
----------------------------------------------------------------

A fresh clone with an empty build folder ran ``make THREADS=8 qm-gds qm-views top-route`` at e6da348 (08:22 to
09:27): the partition's final database is P9's byte for byte, and the top's databases up to the detailed route are
T23's byte for byte. The clone then moved to 91b7b6c, whose only change to the flow is the ECO's split round and its
two later antenna rounds, and ran ``make THREADS=8 signoff``; make rebuilt nothing before the ECO stage, since no
input of those stages had changed. The ECO rounds, each with its extraction before it:

.. list-table::
   :header-rows: 1

   * - round
     - ended
     - cells new, resized or moved
     - nets routed again
     - optimization iterations
     - antenna nets after
   * - timing
     - 10:07
     - 58
     - 116
     - 14
     - 243
   * - antenna 1 (repair, and diodes by hand at 38 gates)
     - 10:38
     - 701
     - 282
     - 12
     - 27
   * - antenna 2 (diodes by hand at 31 gates)
     - 11:00
     - 36
     - 32
     - 9
     - 6
   * - antenna 3 (7 gates)
     - 11:03
     - 10
     - 6
     - 3
     - 2
   * - split (13 data nets)
     - 12:07
     - 13
     - 26
     - 19
     - 9
   * - antenna 4 (11 gates)
     - 12:20
     - 15
     - 11
     - 6
     - 6
   * - antenna 5 (7 gates)
     - 12:25
     - 9
     - 6
     - 4
     - 2

The ECO's database is T25b's byte for byte. The rounds up to the third antenna round repeat T23 and T24, and the
split round took an hour of the stage: its route's violation count went from 3,966 to 0 over 33 reports, and held
at 193 three times and at 4 five times on the way.

The final stage, GDS and the sign-off runs followed in the same checkout. ``signoff run`` (from ``make signoff``)
reads SIGNOFF OPEN with 29 checks passed: all that fails, antenna and electrical, is on the pending list.
``signoff run --record`` gives the same (28 passed, record not applicable) and wrote these figures to
runs/signoff.csv; ``signoff run --release`` gives SIGNOFF FAIL on antenna and electrical, with the same 29 checks
passed. Every figure equals T25b's.

.. list-table::
   :header-rows: 1

   * - item
     - T24
     - T27
   * - setup at ss
     - +0.276 ns
     - +0.276 ns
   * - hold at ss, tt, ff
     - +0.224, +0.098, +0.062 ns
     - +0.233, +0.097, +0.061 ns
   * - antenna
     - 2 nets
     - 2 nets (``outer_count[54]`` on met3 at ``u_boundary_merge/held_outer[54]``, 2,062 against 400;
       ``net6079`` on met3 at ``u_quadrant2/map_code[39]``, 578 against 400)
   * - slew / capacitance at ss
     - 29 / 0 pins
     - 20 / 0 pins: 15 on four clock nets (worst ``clkbuf_leaf_6_core_clk_regs_padgroup0.0/A``, 1.29 ns), 5 on
       the net into ``u_quadrant2/map_code[9]`` (1.05 ns)
   * - port skew at ss, clock slew at tt
     - 0.465 ns, 122 ps
     - 0.463 ns (``u_frame_input/data_in[173]`` at 5.175 ns against the mean 5.637 ns), 122 ps
   * - drc, lvs, levels, router violations
     - pass, pass, pass, 0
     - pass, pass, pass, 0
   * - standard-cell area, power, IR drop
     - 319,112 um2, 146.9 mW, 0.321%
     - 319,368 um2, 146.9 mW, 0.321%

``make views`` in the same checkout wrote 35 views under build/views and its check passed; ``make
top-routed-picture`` drew doc/images/top_routed.png from T27's final DEF. The project's scripts that ``make
signoff`` runs last are run C7; the clock tree fails there, so ``make signoff`` ends with ``signoff: FAIL:
scripts``.

Run T28, a clock in two tiers (commits 724c4fe to 07ef11d)
----------------------------------------------------------

The six attempts of release 1.0 all built one tree across the L and padded every sink to its latest leaf, so the
latest natural leaf set the insertion, and the builder's long upper-level nets set that leaf and the clock slew misses.
T28 builds the distribution of the plan's section Clock tree instead, in the main build folder from the floorplan on,
with the partition of run P11 up to placement and of run P12 from the tree stage on (the two abstracts are the same).

The tree stage:

- Sinks leave the clock net: 4 partitions, 16 SRAM pins, 94 clock gates and 449 free registers.
- Gated banks wider than 300 um are split, each part with a copy of its gate on the same enables: 31 copies, among
  them the boundary merge's result bank (1,352 um across) and the spine's map stage of q2 (1,194 um).
- Regions: each SRAM port with its wrapper's registers within 300 um of its pin (16), and 19 more, each at most
  400 um across by the centroids of its gates and registers.
- A tap at each region's centroid, and behind it a tree of equal depth: the tap drives every gate of the region and
  one buffer in the place of a gate for the free sinks, and each drives branch buffers beside it, which drive leaf
  buffers over clusters of at most 30 sinks within 100 um.
- The trunk: clkbuf_16 repeaters at most 450 um apart with double width and spacing, from the root at the notch's
  inner corner along the strip, down the corridor and both ways along the spine, with chains along both notch edges.
  Every tap hangs from the repeater that gives it the shortest path, the branch counted one and a half times, through
  a driver of its own. Each partition's branch ends in a driver above its clock pin.
- Balance: groups inside a region are padded at their inputs to the region's latest group (three rounds, the widest
  spread of group means 0.200 ns after the last), and then every tap is matched to the latest, q0, by clkbuf_16 stages
  in front of it (298 stages).
- The fabric clock's tree is the builder's, with the nets behind its three gates named to it.

.. list-table::
   :header-rows: 1

   * - figure, at ss
     - tree stage, placement
     - global route, before the routed balance
     - global route, after repair
     - aim of the tree stage
   * - insertion over the top's registers, SRAM pins and partition flops by the view (ns)
     - 4.403 to 4.775
     - 4.641 to 5.179
     - 4.749 to 5.141
     - 5.0
   * - skew (ns)
     - 0.372
     - 0.538
     - 0.391
     - 0.5
   * - tap means (ns)
     - 4.499 to 4.717
     - 4.678 to 5.085
     - 4.868 to 5.075
     -
   * - worst slew on a tree pin (ns)
     - 0.291
     - 0.367
     - 0.362
     - 0.3
   * - setup and hold slack, estimate (ns)
     - +0.35, +0.09
     -
     - +0.27, +0.02
     -

The builder's tree of T27 read 5.43 to 6.26 ns flat at ss on the extracted top. The partitions' flops count here at
their clock pins' arrival plus the view's insertion of 1.834 ns, so the spread inside each partition (0.35 ns) is not
in the skew above. The tap table (reports/6_1_cts_taps.txt):

.. list-table::
   :header-rows: 1

   * - taps
     - sinks
     - span (um)
     - local insertion (ns)
     - arrival before matching (ns)
   * - 16 SRAM ports
     - 35 to 80
     - 358 to 434
     - 1.096 to 1.225
     - 2.219 to 3.867
   * - 19 regions
     - 1 to 562
     - 0 to 501
     - 0.842 to 1.678
     - 2.014 to 4.219
   * - 4 partitions
     - 1
     - 0
     - 2.099 to 2.113 (driver and view)
     - 3.976 to 4.739

The routed balance put 9 stages in front of the taps that the route had made early. Three runs of the global route
stage failed before this one: the first read the database before it was set (script error), the second crashed in
detailed placement in the router's callback on the matching stages made before the incremental route was opened, and
the third stopped with GRT-0116 at the last incremental route, after a first route with no overflow (also with an
antenna margin of 50%). With that route allowed to leave congestion to the detailed route, the stage passed: 6,745
diodes and 1,545 jumpers from the antenna repair, 14 nets over the ratio on the global route's estimate, and 80 pins
over the slew or capacitance limit on that estimate before the ECO.

The detailed route ended with no violation (33,617 at its first pass) and 178 nets over the antenna ratio, 206 pins.
The new check of the longest single-layer runs read it: 995 runs over 200 um, the longest 733.9 um of met3
(``u_frame_input/net8336``) and 792.2 um of met4 (``net6067``), so the plan's limit of about 200 um is far from met.
On that route, extracted, the flat clock script meets both limits at both corners (run C8 in
runs/project_scripts.rst: 5.397 ns and 0.757 ns at ss).

The ECO's timing round took 6 minutes (26 cells, 51 nets routed again, 4 hold buffers, no clock driver upsized)
and left 180 antenna nets. On its extraction the flat clock script stops, as it must on an incomplete annotation:
38 drivers are partially annotated, every one on a trunk or branch net with the double-width rule. The round
routed 69 of the 78 nets with that rule again, though their cells did not move, and on ``clock_corridor_1_out`` the
load ``clock_corridor_2/A`` is cut off from the driver in the extracted network, where after the detailed route it
was joined. Whether the route is open there or the extraction misses a joint is not settled; the final database's
LVS and its flat clock run will tell, and the ECO's reroute of those nets is a lead to follow.

The ECO's first antenna round (33 failing gates given diodes by hand, 652 cells new, resized or moved, 222 nets
routed again) stopped after 40 minutes of routing with DRT-0206, the router's own connectivity check, which names 20
nets, all trunk, branch and repeater nets with the double-width rule (``clock_corridor_2_out``,
``clock_spine_east_0_out``, ``clock_sram1_port0_branch_out`` and the like). So the breaks are in the route, and the
ECO's reroute of the rule's nets is the cause to mend; T28 ends there, without a final database.

A diagnostic run, T28e1 (not committed), repeated the timing round on T28's detailed route with the rule taken off
every net first. The round then routed 7 of the clock nets again instead of 69, each one losing part of its wire,
and the flat clock script still stopped on 6 partially annotated drivers (``clock_corridor_2/X`` to
``clock_spine_east_0/A``, and five branch nets into a repeater, a matching stage or a diode). The wide wires that the
detailed route left are what the ECO's route breaks, with or without the rule.

A second diagnostic run, T28e2 (not committed), built T28's tree again from its placement with no rule on the trunk,
through the global route, the detailed route and the ECO's timing round, with the flow of 07ef11d otherwise. The
flat clock script ran on both extractions, fully annotated:

.. list-table::
   :header-rows: 1

   * - figure, at ss
     - T28, with the rule
     - T28e2, without it
   * - global route after repair: insertion (ns), skew (ns)
     - 4.749 to 5.141, 0.391
     - 4.720 to 5.169, 0.448
   * - detailed route, flat: insertion (ns), skew (ns)
     - 5.397, 0.757 (C8)
     - 5.557, 0.864
   * - detailed route, flat at ff: insertion (ns), skew (ns)
     - 2.044, 0.280
     - 2.094, 0.310
   * - antenna nets after the detailed route
     - 178
     - 203
   * - clock nets that the ECO's timing round routed again
     - 69 of the rule's 78
     - 0
   * - drivers partially annotated after the timing round
     - 38
     - 0

Without the rule the ECO leaves the tree alone, but the routed skew at ss is 0.864 ns, over the limit, with the
spine's gated output-code registers of q2 again the latest top sinks. The rule is worth 0.16 ns of insertion and
0.11 ns of skew on the routed tree, so the fix to look for keeps the trunk's wide wires out of the ECO's reroute
rather than dropping them.
