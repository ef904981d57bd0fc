# Detmold-TRG tracklet trigger

`tracklet_trigger` is the inner-outer pixel tracklet trigger of the heavy-ion fast-OR trigger processor, in sky130hd
at 80 MHz. It takes one 1,536-bit sample of the pixel barrel's fast-OR bits every eight core cycles, matches each of
the 512 inner chips against a window of outer chips through an 8-bit window code from one of sixteen map sets, counts
matched chips in four pseudorapidity classes, suppresses ghosts and evaluates eight programmable triggers. The top
level holds eight 256 x 32 map SRAMs and four placements of one hardened partition, `quadrant_matcher`, one per phi
quadrant. Control is a 32-bit AHB-Lite slave on the 50 MHz fabric clock.

![routed top](doc/images/top_routed.png)

The routed top of release 1.1 (run T32 at 813ff3f, the two-tier clock through the ECO): the west SRAM bank and the
pair under the notch, the spine, and the four placements of the partition along the south edge. The routed partition
alone is in [doc/images/partition_routed.png](doc/images/partition_routed.png), and the ECO'd top of release 1.2 as far as it
stands (run E19, written by `make eco1-picture` at 3212337, not from a release run) in
[doc/images/eco1_routed.png](doc/images/eco1_routed.png); the placed top and partition are in
[doc/images/top_placed.png](doc/images/top_placed.png) and [doc/images/partition_placed.png](doc/images/partition_placed.png).

Status: release 1.1 stands on run T32 (813ff3f), both levels SIGNOFF PASS with `--release`. Release 1.2 adds a
multiplicity source per trigger (TRIG_CONFIG_t bit 4) as an ECO on release 1.1's routed top; it is not out. Its base,
release 1.1 built again from the committed files, is exact in every run: the top's placement and tree stage mirror
cells in a fixed order (flow/top/mirroring.tcl: the installed `optimize_mirroring`'s pass, with nets of one length
taken by name), and `make signoff` from an empty build folder (run T41, at 0bd56c4 with its sign-off steps at bebba50)
gave a top and a partition whose 13 digests (`eco/base.sha256`: the repaired routed top without fill, the final DEF
and netlist, the partition's layout and views) equal release 1.1's; in that run the partition signs off with SIGNOFF
PASS (29 checks) and the top with SIGNOFF PASS (31 checks), setup +0.260 ns and hold +0.019 ns as at T32. The ECO runs
through its GDS since run E17 (runs/eco1.rst): the patch with the top's placement repair on its changed nets, the
top's timing, antenna and split rounds, and a slew round of the ECO's own. `tracklet_trigger_eco1`'s sign-off on E17
is SIGNOFF OPEN (see the table): every check passes but the clock slew of one leaf at tt, and the bounds on cells
added and nets rerouted that were set before the ECO ran are missed; so release 1.2 is not handed off yet. The
project's scripts pass on the ECO'd top (flat insertion 5.544 ns, skew 0.789 ns at ss; E17 scripts at 17c9167, runs/eco1.rst); `make views`
for release 1.2 and `--release` at the top and the ECO'd top have not run; the
partition's `--release` passed at 6351198 (SIGNOFF PASS, 29 checks, runs/runs.rst, P release 1.2). The clock slew
miss had its cause (all 32 new count registers on one leaf) and its fix since 6351198 (each on its own bit's leaf):
on run E18 every clock pin is under 150 ps at tt (worst 134.179 ps, the start's own), read by a diagnostic sign-off
of E18's slew round (runs/eco1.rst), so that pending row is gone. E18 itself did not reach a signed-off top: its
antenna round after the slew round stopped at 105 router violations (DRT-1231 on a start register's reset pin,
then the rip-up around it), and the slew round's incremental global route took two split nets round the triggers'
band (0.390 pF on a 113 um net), 1.513 ns of slew at ss against 1 ns. E19 (3212337, the split toward the farthest
load) left 1 antenna net in place of 4, and its antenna round stopped on the same pin at 11 violations. E19's
ECO'd top routes clean and its sign-off (002d229) fails only electrical (one split buffer's input at 1.368 ns
against 1 ns) with goals open. In T41 the ECO built again from the checked base gives the same figures as E19: `tracklet_trigger_eco1` reads
SIGNOFF OPEN (30 checks pass; open electrical, eco_split_54/A at 1.368 ns at ss against 1 ns, and goals, 503
cells added against 449 and 3,577 nets rerouted against 1,388), so the ECO is not signed off. Release 1.2 is therefore not out. The pending list (signoff/pending)
holds the ECO's electrical miss (E19's sign-off with it reads electrical OPEN), the goals miss and the two tree rows.
`make signoff` signs a level off only on a last line of SIGNOFF PASS from the command; a failing build, base check
or verdict stops only the steps that need its result, and the target ends by naming every level that is not
signed off, with the command's last line.
Thread counts are pinned: the top's stages run at eight (`TOP_THREADS`), the partition's at six
(`QM_THREADS`), and `THREADS`, 8 by default, sets the rest; a run repeats exactly only at the thread count it ran at.

- Release 1.2's base: the global route's split passes (118e391) are out of the flow again, since they took the runs
  over 200 um from 1,030 to 297 without moving the nets over the antenna ratio after the detailed route (194 before,
  203 to 208 after) and cost 2,318 to 3,026 buffers; the plan's run-length limit is withdrawn at 1.2. antenna-runs
  reports the longest runs without a limit, and on the base's detailed route the nets over the ratio that carry a
  run over 200 um: 194 nets, 71 of them (T32 and T39 alike).
- The specification's section Resets now says which gated banks a reset clears (configuration, counters, state,
  valid and strobe flags) and which are loaded before they are read (the data banks, the partition's result fields
  among them), as the frozen RTL does.
- The change (`eco/multiplicity_source.patch`, applied by `make eco1-source` to a copy under build/): each trigger's
  count is selected in the top's wiring between mult_c and the inner counts, which a new register bank beside the
  multiplicity register holds, so the eight trigger units synthesize exactly as before; the source bits sit in
  TRIG_CONFIG_t on its clock gate, and read back. The bench of the patched copy passes with coverage 100% and 98.3%
  and mutants 27 of 30 and 19 of 20 (B6).
- The ECO (`flow/eco1/`): the patched synthesis maps each trigger's count select to one mux2 cell a bit
  (`select_cells.tcl`, the flow's canonicalize hook; every other cell keeps the frozen settings); `cone_patch.py`
  compares the frozen and the patched synthesis, cells of unchanged modules by their drivers and other sinks by
  value, and lists 346 pins to rewire, 305 gates and 40 registers to copy, and 3 frozen gates left unread;
  `patch.tcl` copies them into the start in their units' modules, sweeps 104 cells that nothing reads any more,
  places the new gates at the cells they drive in bins under 60%, keeps them off the trunk's double-width met1,
  stitches each new register into its nearest chain and routes; the top's own ECO round script follows
  (`round.tcl`), with the ECO's route (16 passes, then the nets left in violation routed again), legalization and
  antenna repair (`route.tcl`), then fill and the GDS.

The RTL is frozen at commit ef6d436. From here on an RTL change needs a reason from a report, a review or a failing
test. The outlines are fixed from the measured areas:

| level | die | core |
|---|---|---|
| partition | 443.44 x 443.36 um, 196,604 um2 | 432.40 x 432.48 um, 187,004 um2 (50% placed with every flop at its scan twin's area) |
| top | L of 2,250 x 2,160 um with a 900 x 864 um notch at the northeast, 4,082,400 um2 | 10 um inside the die, 2,229.62 x 2,137.92 um less the notch, about 3,989,000 um2 (44.7% by the specification's formula) |

## Targets and results

Each figure names the run of the run table in runs/ and the commit that made it. Figures of runs C1 and T3 to T5 use
estimated wires, and every SRAM path figure rests on the SRAM's typical-only view, so both are estimates.

| target | limit | result | run, commit | status |
|---|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with the input diodes (release 1.0: 29 checks, P10) | P14, 813ff3f | met |
| partition release | SIGNOFF PASS with --release | SIGNOFF PASS, 29 checks (release 1.0: 29 checks, P10) | P14 release, 4de0a55 | met |
| partition release at 1.2 | SIGNOFF PASS with --release | SIGNOFF PASS, 29 checks, record 16 of 16 (the partition of release 1.1, unchanged) | P release 1.2, 6351198 | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (release 1.0: SIGNOFF OPEN, T27) | T32, 813ff3f | met |
| top release | SIGNOFF PASS with --release | SIGNOFF PASS, 31 checks (release 1.0: SIGNOFF FAIL on antenna and electrical, T27) | T32 release, 4de0a55 | met |
| release 1.1 rebuilt at main | the rebuilt base equals release 1.1 | 13 of 13 digests equal (top's routed database without fill, final DEF and netlist; partition's DEF, GDS, LEF, netlist, Liberty and SPEF), with the mirroring in a fixed order; a base with one cell resized stops the ECO | T41 (`make signoff`), 0bd56c4 | met |
| base sign-off in the rebuild | SIGNOFF PASS | partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 31 checks (setup +0.260 ns at ss, hold +0.019 ns at ff, as T32) | T41 (`make signoff`), bebba50 | met |
| ECO bench, patched RTL | SIGNOFF PASS of design and bench, mutants 85% and 70%, coverage 90% | 12 runs pass, 27 of 30 and 19 of 20 mutants, 100% lines and 98.3% branches | B6, 9539c7d | met |
| ECO sign-off (tracklet_trigger_eco1) | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (setup +0.261 ns, hold +0.002 ns, DRC, LVS, equivalence, frozen, antenna, IR); open are clocks, 48 pins of the multiplicity leaf at 178.45 ps at tt against 150, and goals, cells added 494 against 449 and nets rerouted 3,557 against 1,388 (cells removed 77 and moved 41 within theirs) | E17 sign-off, 2805548; runs/eco1.rst | open |
| ECO clock slew at tt (tracklet_trigger_eco1 clocks) | 150 ps | 134.179 ps, the start's own worst; every check item passes (E17: 178.45 ps on the multiplicity leaf) | E18 diagnostic sign-off (slew round's result without its last antenna rounds), 911be8b; runs/eco1.rst | met on a diagnostic build, not on a finished ECO'd top |
| ECO sign-off on E19 (tracklet_trigger_eco1) | SIGNOFF PASS | SIGNOFF FAIL: 29 checks pass (setup +0.261 ns, hold +0.0015 ns, drc, lvs, antenna, clocks at 134.169 ps, frozen, equivalence, IR, 146.95 mW); failed electrical, eco_split_54/A at 1.368 ns at ss against 1 ns (a split net of 98 um detoured to 0.368 pF); open goals, cells added 503 against 449, nets rerouted 3,577 against 1,388 | E19 sign-off, 002d229; runs/eco1.rst | open |
| ECO'd top E18, the rest | every check | route of the antenna round after the slew round stopped at 105 router violations; on the slew round's result: antenna 4 nets, electrical 2 pins over 1 ns at ss (1.513 ns at eco_split_53/A), goals 503 and 3,444; setup +0.261 ns, hold +0.002 ns, drc, equiv, frozen pass | E18, 911be8b; E19 (3212337): 1 antenna net, 11 router violations | open |
| `make signoff` from an empty build folder | every level SIGNOFF PASS | digest check passed, partition SIGNOFF PASS (29 checks), top SIGNOFF PASS (31 checks); `tracklet_trigger_eco1` SIGNOFF OPEN, 30 checks pass, open electrical (eco_split_54/A 1.368 ns at ss against 1 ns) and goals (503 cells added against 449, 3,577 nets rerouted against 1,388); the project's scripts on the ECO'd top PASS (hold buffers 1.09%, rail drop 0.329%, flat insertion 5.533 ns and skew 0.777 ns at ss, 2.056 ns and 0.272 ns at ff); the target exits with its failure, naming the ECO's OPEN line | T41, bebba50 | open |
| ECO'd top E19, project scripts | every script passes; insertion at most 6.0 ns, skew at most 0.8 ns | signoff scripts PASS: insertion 5.533 ns, skew 0.777 ns at ss (2.056 ns, 0.272 ns at ff), worst rail drop 0.329% | E19 scripts (make eco1-signoff-scripts), 002d229 | met on E19's build, not at a release |
| ECO'd top, project scripts | every script passes; insertion at most 6.0 ns, skew at most 0.8 ns | signoff scripts PASS: insertion 5.544 ns, skew 0.789 ns at ss (2.055 ns, 0.271 ns at ff), hold buffers 1.09%, scan shift through 25 top chains, reset simulation 0 unknown, worst rail drop 0.329% | E17 scripts, 17c9167 | met on the dev build, not at a release |
| top layout | routed, DRC and LVS clean | 0 router violations, sign-off drc, lvs (187,278 instances) and levels pass | T32, 813ff3f | met |
| partition setup at ss, extracted | no negative slack | +1.088 ns, as P12 (P10: +1.656 ns) | P14, 813ff3f | met |
| partition hold at ff, extracted | no negative slack | +0.030 ns, as P12 (P10: +0.057 ns) | P14, 813ff3f | met |
| partition input diodes | a diode beside every input pin, declared in the abstract | 336 diodes, each within 12.7 um of its pin, 0.4347 um2 of diffusion a pin | P12, 6a34084 | met |
| top setup at ss, extracted | no negative slack | +0.260 ns (T29: +0.292 ns, T27: +0.276 ns) | T32, 813ff3f | met |
| top hold, extracted | no negative slack | +0.210 ns at ss, +0.082 ns at tt, +0.019 ns at ff (T29: +0.340, +0.164, +0.063 ns) | T32, 813ff3f | met |
| top electrical | no slew or capacitance miss, buffered ports | 0 slew and 0 capacitance pins at every corner (worst slew 0.554 ns at ss), every port buffered (T27: 20 slew pins) | T32, 813ff3f | met |
| top antenna | 0 nets | 0 nets after the ECO's last antenna round (194 after the detailed route, then 194, 195, 16, 4, 1, 1 and 0 after the rounds; T27: 2) | T32, 813ff3f | met |
| top clock slew at tt | 150 ps | 134 ps (T27: 122 ps) | T32, 813ff3f | met |
| top port skew at ss | 0.5 ns | 0.231 ns (T27: 0.463 ns) | T32, 813ff3f | met |
| flat setup, extracted, func and shift | no negative slack | +0.260 ns at ss, +2.386 ns at ff | C11 on T32, 813ff3f | met |
| flat hold, extracted, func and shift | no negative slack | +0.210 ns at ss, +0.039 ns at ff | C11 on T32, 813ff3f | met |
| paths across the partition boundary | no negative slack | setup met (worst +6.196 ns at ss out of u_quadrant0), hold met (worst +0.380 ns at ss and +0.048 ns at ff, out of u_quadrant3) | C11 on T32, 813ff3f | met |
| throughput | one sample per 8 cycles | 8 cycles per sample at the top and in the partition | T32, P14 | met |
| trigger latency | at most 20 cycles | 18 cycles (partition alone 11) | T32, P14 | met |
| mutants | 85% of all and 70% of control | top 90% and 95%; partition 100% and 75% by its own bench, also at a release | T32, P14 | met |
| coverage | 90% of lines and branches | top 100% and 98.3%, partition 100% and 100% | T32, P14 | met |
| partition size | about 16,000 cells | 11,999 cells at WINDOW_COLUMNS = 10 | S1, 1a76dec | nearest legal size, 25% short |
| top's own size | about 10,000 cells | 17,582 cells | S2, 586c4ab | 76% over, every flop serves the function |
| placed cells, both levels | about 74,000 | 63,191 | T19, 52f0974 | 15% short, follows the sizes above |
| die area | partition 196,604 um2, top 4,860,000 um2 (bounding box) | 196,604 and 4,860,000 um2 | P8, T19 | met |
| partition utilization | 50% at placement | 51.2% placed, 57.8% routed | P2 43d4940, P8 | met at placement |
| top utilization (specification's formula) | 45% | 44.7% placed | T2, 5aea723 | met |
| channels between partitions | at most 30 um | 29.90 um | T2, 5aea723 | met |
| flat core clock insertion delay | at most 6.0 ns | final database: 5.473 ns at ss, 2.051 ns at ff (T29: 5.425 ns; C7 on T27: 6.257 ns) | C11 on T32, 813ff3f | met |
| flat core clock skew | at most 0.8 ns | final database: 0.718 ns at ss, 0.268 ns at ff (T29: 0.789 ns; C7 on T27: 0.829 ns) | C11 on T32, 813ff3f | met |
| tree stage, on the global route at ss | insertion at most 5.0 ns, skew at most 0.5 ns, every tree pin under 0.3 ns of slew | 5.236 ns, 0.543 ns, worst slew 0.353 ns; with the split passes after the release 5.207 ns, 0.491 ns, 0.346 ns (T37, 118e391) | T32, 813ff3f | open |
| longest single-layer run into a gate, top | reported, no limit since release 1.2 | 743 um of met4, 956 runs over 200 um on the final top; after the detailed route 1,030 runs, and 71 of the 194 nets over the antenna ratio carry one | C11 on T32; T39, 0d2f32c | reported |
| counter wraps | SAMPLE_COUNT and TRIG_RATE wrap exactly | exact after a preset near the wrap, own bench | W1, 7710c79 | met |
| hold buffers, both levels | under 8% of standard-cell area | 1.08% (T29: 1.02%) | C11 on T32, 813ff3f | met |
| static IR drop | 3% per rail (partition 1%, top 2%) | partition 0.012%, top 0.317%, 0.329% per rail together | C11 on T32, 813ff3f | met |
| scan chains | at most 600 flops | partition 4 x 435, top 8 x 553 to 554 and 1 x 96 | C1, 1879459 | met |
| scan shift through every chain, final netlists | no mismatch | 38,299 bits (partition alone 4,136, top 34,163), 0 mismatches, 0 unknown | C11 on T32, 813ff3f | met |
| four-state reset simulation, final netlist | no unknown control output | 0 unknown | C11 on T32, 813ff3f | met |
| four placements identical | one partition cell at R0, one master | 4 placements at R0, one cell and one master; clock pins within 0.294 ns at ss | C11 on T32, 813ff3f | met |

Flat clock figures at ss (C11 on T32, equal to C10 on T31): the flops of u_quadrant0 to u_quadrant3 start at 5.051, 4.985, 4.964 and
4.756 ns and spread by 0.369 ns each, the top's own registers arrive at 4.783 to 5.473 ns and the SRAM clock pins at
4.845 to 5.076 ns. The earliest sink is a flop of u_quadrant3 and the latest the spine's gated output-code register
``u_map_sequencer/gen_spine[2].output_code[30]``. The ECO's balance round took the routed skew of 0.799 ns to
0.651 ns, and the later rounds added 0.067 ns. T29 read 0.789 ns and release 1.0's builder tree 0.829 ns (C7 on T27).

## Open items

- Release 1.2's ECO: run E17 (runs/eco1.rst) is the first ECO'd top with every stage through the GDS. Its path
  there: with the select in three nand2 cells a bit the patch's route stalled (E1 to E10); with one mux2 cell a bit
  and new cells kept off the trunk's double-width met1 it closes (E11 to E13); the new cells belong in their units'
  modules for the extracted wires to be read back (E14); E14's timing round left setup at -2.985 ns on the source
  registers' nets, which the resizer could not buffer on extracted wires; moving those registers (E15 beside their
  select buffers, E16 by their bank's registers near the triggers) failed on hold or stalled the route; E17 repairs
  the changed nets at placement, as the top's placement stage does, ahead of the patch's route. Its global route
  takes the count nets round the congested band by the triggers (guides of up to 10 mm for 800 um of pins), the
  timing round leaves -4.18 ns, and the split round's buffers halfway along the long wires close it (+0.28 ns after
  the rounds). A slew round then splits the multiplicity leaf, which the 32 new count registers had taken from 16
  to 48 sinks (193 ps at tt against 150), and the long wires still over 0.9 ns (1.811 ns against 1). The bounds on
  cells added (449) and nets rerouted (1,388), set from the synthesized difference before the ECO ran, are missed
  (494 and 3,557 on E17 with its slew round) and stay as misses. See the table for the ECO's sign-off. E17's clock miss came from the
  patch's choice of sibling (one frozen register for the whole bank); since 6351198 each new count register takes
  its own bit's register, and on E18 the clock class passes (134.179 ps at tt, diagnostic sign-off of the slew
  round's result). The flow's extraction reads these leaves' slew at about half of sign-off's (92 against 178 ps
  on E17's halves), so the slew round's target cannot judge them on its own.
- What held the ECO up on E18 and E19 (runs/eco1.rst): (1) the antenna round after the slew round stops with DRT-1231
  on the reset pin of ``u_control_registers/gen_trigger[7].high_held[0]``, whose neighbourhood no round changed; the
  top's response, routing the 35 to 37 nets within 5 um again, leaves 105 (E18) or 11 (E19) router violations;
  on E19 the next antenna round routed clean, so the ECO'd top was finished, but the cause stays open.
  The router's pin access stage alone (`pin_access` on E19's slew round result, with and without the trunk's
  double-width wires held as fixed metal, as the rounds hold them) finds access for every pin, so the access is
  lost inside the route's passes, and a scratch round 6 with the trunk left unheld stops on the same pin; the
  cause is not established. (2) Nets that the slew round routes again through the triggers' band
  take long detours (0.390 pF on a two-pin net of 113 um), so its split buffers' inputs miss the 1 ns slew limit at
  sign-off; on E19 this is the one failing check (1.368 ns at eco_split_54/A). Next: route the slew round's nets with the detour measured after the route, before the antenna rounds.
- The fixed-order mirroring (flow/top/mirroring.tcl) repeats the installed `optimize_mirroring`'s pass in Tcl and
  depends on that pass staying as OpenROAD 26Q2 has it: it was compared with it on the partition's placement (the
  same 734 cells mirrored), the top's placement (the same 9,201) and the top's tree stage (the same 10,145, where
  the installed pass flipped the two stacked buffers `clock_match26` and `clock_match27` in 2 of 4 runs on T41's
  placement and the fixed order gave release 1.1's S and N twice), all on one machine (runs/eco1.rst, T41).
- Tree stage: the release's global route misses the aims of 5.0 ns (5.236 ns), 0.5 ns of skew (0.543 ns) and 0.3 ns
  of slew on every tree pin (0.353 ns), and the flow goes on to the detailed route all the same; the ECO's balance
  round then mends the skew on the extracted tree. With the split passes T37 read 5.207 ns, 0.491 ns and 0.346 ns.
  The partition's own spread of 0.369 ns sets the earliest sink.
- The partition's tree was not shortened: every equal-depth version left the read buffer's and the accumulator's
  banks as late as the builder's tree and spread the flops wider (runs/partition_backend.rst).
- Mutant survivors: top 16, 17, 25, 98 and partition 90, 91, 95, 100, 110 stay, each with the reason it shows at no
  port under the specification's inputs (runs/bench.rst, B5).
- The counter-wrap bench models the kit's clock gate itself and names the counters by their RTL paths.
- `duplicates` on the whole tree (run on 84fdf55) lists 77 pairs, against 82 before the folding of bff5e9d (the
  partition's antenna rounds, the extraction at both corners, the views' constraints and the top stages' database
  read), each folded stage run again and found byte-identical. Pairs in rtl/ stay, since the RTL is frozen; pairs
  in tb/ and between the benches stay, since folding would change the benches that the sign-off runs judged; the
  hold-buffer counts of the partition's reports and the top's tree stage (D26) count different cells, and the
  stage-target lists of partition.mk and top.mk (D16) name different stages. Run again on 66a2ea2 it lists 78 pairs; the one
  that release 1.2's code adds (D45) is the ECO's rounds in flow/eco1.mk, which repeat the shape of the top's ECO
  recipe in flow/top.mk, and that recipe stays as release 1.1 built it; the repeated lookup of the router report's
  nets and cells in flow/eco1/route.tcl was folded. The other flow pairs are D16 and D26 as before. Run again after the ECO's slew round (on the tree of this README's commit) it lists 78 pairs; the two that the slew round brought (the reading of the top's ECO procedures in patch.tcl and slew.tcl, the antenna-round loop twice in eco1.mk) were folded into flow/eco1/top_procedures.tcl and the make function eco1_antenna_passes, after E17 ran, with make's expanded commands unchanged; the flow pairs left are D16, D26 and D57 (the ECO's rounds against the top's ECO recipe, D45 before). Run again on the tree of this README's last commit (after E19) it lists the same 78 pairs; E18's and E19's changes add none.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking top-level testbench with frame and AHB-Lite checkers |
| model/ | Python reference model |
| tests/ | model tests, the vector generator and the vectors it writes (tests/cases/) |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis configurations and the own OpenROAD stages, by level |
| scripts/ | floorplan, flow and project sign-off checks |
| designs/, signoff/ | design descriptions and sign-off configurations with the locked limits |
| doc/ | specification, interface, design review |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest, and the
sky130A kit with the sky130 SRAM macros in `$PDK_ROOT`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the lock, runs the model tests and the counter-wrap bench (and sees it fail on a bad expectation), runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, applies the ECO's patch to a copy under build/
and runs `signoff run --only lock,design,bench` on the ECO's configuration, takes the partition through global
placement with the flow checks and the early sign-off run, and places the top on views of the placed partition with
the floorplan check and its early sign-off run. The ECO configuration's coverage and mutants would take CI further
past its aim of 20 minutes, so they run in `make signoff` and at `--release` only.

`make signoff` rebuilds both levels to GDS, checks the rebuilt base against release 1.1's digests and stops there if
it differs, then runs `signoff run` on the partition, on the base top beside the ECO, and on the ECO'd top, and the
project's own scripts on the ECO'd top, each step even when an earlier verdict failed, and fails at the end if any
did (`make signoff-scripts`: flat timing, flat clock insertion delay and skew, hold-buffer share, scan shift and
four-state reset simulations, IR budget, the check that the top holds one partition cell placed four times at R0,
and the report of the longest single-layer runs of met3 and met4 on the routed top). Up to the ECO, T39 took 1 h 59
min from an empty build folder (15:18 to 17:17 for both levels to GDS), and the partition's and the base top's
sign-off runs 10 and 11 minutes; in the
dev build the ECO's stages took, on E17, about 30 min for the patch, 1 h 15 min for the top's rounds, 15 min for
the slew round and its antenna round, 8 min for fill and GDS, 24 min for its sign-off and 8 min for the scripts; a
whole `make signoff` from a clean checkout has not run with the ECO (runs/eco1.rst). `make check-scripts-fail` shows each script failing on a bad
input, and `make bad-base-check` shows the digest check stopping on a base with one cell resized. `make views` writes
the hand-off views under build/views (GDS, LEF with antenna areas, Liberty at ss, tt and ff for the partition and
at ss and ff for the top, netlists with and without supply pins, SPEF per corner and per partition instance, SDC of
both modes), the top's from the ECO'd top, and fails on a missing or empty view (`make bad-views` shows it). The
integration notes are in doc/integration.rst and the release notes in doc/release_notes.rst.

The ECO's stages: `make eco1-source` (the patched copy), `eco1-synth` (its synthesis), `eco1-base-check` (the
digests), `eco1-patch` (the cone copy, placement and route on release 1.1's routed top without fill), `eco1-eco`
(the top's ECO rounds on it), `eco1-gds` (fill, extraction and GDS) and `eco1-except-check` (the start's cells that
the ECO changed against the exceptions that its sign-off names).

Stage targets rebuild from committed files: `make qm-place qm-views` for the partition and `make top-place` for
the top, `make top-gds` for the routed top (`TOP_ECO=1`, the default, takes the ECO stage in rounds; `TOP_ECO=0` leaves it out; `TOP_ECO_BALANCE=0` leaves out its first round, the balance on the extracted tree),
and `make qm-routed-picture top-routed-picture` for the layout pictures. A stage reruns when the content of an input changes (content stamps under build/stamps). `build/` is not
committed; it is usually a link to a folder under /var/cache.
