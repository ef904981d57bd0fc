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
alone is in [doc/images/partition_routed.png](doc/images/partition_routed.png); the placed top and partition are in
[doc/images/top_placed.png](doc/images/top_placed.png) and [doc/images/partition_placed.png](doc/images/partition_placed.png).

Status: release 1.1 stands on run T32, one `make signoff` from a clean checkout at commit 813ff3f with an empty build
folder, with the partition's sign-off run P14 and the project's scripts C11 in it. The checkout was moved to 4de0a55
before its sign-off runs; that commit changes only runs/signoff.csv and the pending list. Both levels reach SIGNOFF
PASS, `signoff run --release` passes at both levels, and every project script passes but antenna-runs. T32 rebuilt
P13's partition byte for byte and T31's top with the same DEF, netlist and SPEFs, so the records of T31, C10 and P13
give the release's figures. Release 1.0 stands on T27 and P10 at 91b7b6c. Thread counts are pinned: the
top's stages run at eight (`TOP_THREADS`), the partition's at six (`QM_THREADS`), and `THREADS`, 8 by default, sets
the rest; a run repeats exactly only at the thread count it ran at.

The flow after the release (commit 118e391 on) splits the long single-layer runs at the top's global route. T37 ran
it from T31's tree through the ECO to the GDS, but no `make signoff` from a clean checkout has run it, so it is in no
release, and a checkout of this commit builds a top that differs from release 1.1's. The refactoring of bff5e9d gives
byte-identical databases and views wherever it was run (runs/top_backend.rst).

- The partition has an antenna diode beside every input pin, and its abstract declares their diffusion area (P11,
  3c339e9); the ECO may widen registers (P12, 6a34084). P14 gives SIGNOFF PASS with 29 checks, and so does its
  `--release` run.
- The top's clock is built in two tiers (T28): a scripted trunk of clkbuf_16 repeaters with a double width and
  spacing rule, a tap for each partition, each SRAM port and 18 more regions, a local tree of equal depth behind each
  tap, and the balance set in the trunk by clkbuf_16 stages in front of the early taps.
- The ECO holds the trunk's double-width nets as fixed special wiring for each round's route (d87f96f), its
  incremental routes may leave congestion to the detailed route (503148b), and its first round balances the taps on
  the extracted tree, one clkbuf_16 stage in front of each tap whose earliest sink is more than 0.65 ns ahead of the
  latest (109500a). On T31 and T32 that round took the flat skew at ss from 0.799 to 0.651 ns.
- The record of the top's figures (runs/signoff.csv) comes from a `--record` run on T31's databases that followed
  the partition's plain run (T33); T31's earlier record runs had counted the partitions at no power.
- A core reset with every gated bank closed is checked at both levels, and the counter wraps have a bench of their
  own (B5, W1). No mutant survivor was killed; each stays with its reason in runs/bench.rst.
- antenna-runs measures the longest single-layer run of met3 or met4 on the routed top: the release has 956 runs
  over 200 um, the longest 743 um of met4, so the limit of the plan's section Antennas is not met. Three attempts of
  different kinds followed (T34, T36 and T37, T38); T37's flow, now the default, leaves 270 runs on its final top
  (runs/top_backend.rst).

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
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks (release 1.0: SIGNOFF OPEN, T27) | T32, 813ff3f | met |
| top release | SIGNOFF PASS with --release | SIGNOFF PASS, 31 checks (release 1.0: SIGNOFF FAIL on antenna and electrical, T27) | T32 release, 4de0a55 | met |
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
| longest single-layer run into a gate, top | about 200 um of met3 or met4 | 743 um of met4, 956 runs over 200 um on the final database; after the release 270 runs, 505 um at most, on T37's final top (118e391), and 239 after T38's detailed route | C11 on T32, 813ff3f | open |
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

- antenna-runs (the plan's section Antennas, review item R21): 956 single-layer runs over 200 um on the release's
  final top, the longest 743 um of met4 and 646 um of met3 (C11). The antenna rule itself is met after the ECO's
  rounds (0 nets), but the detailed route leaves 194 nets over the ratio for them to mend, against the plan's aim
  of 0 or a handful. Attempts after the release, each on T31's tree: a 200 um wire limit at placement put 7,803
  buffers into the spine and the global route did not converge (T34); four passes that split the long runs on the
  global route's guides left 355 runs after the detailed route (T36), and 297 when they follow the timing repair
  (T37, 118e391, now the flow's default), with 203 antenna nets; through the ECO T37's final top has 270 runs, 0
  antenna nets, and meets the flat clock (5.422 and 0.658 ns at ss) and flat timing; a plain sign-off run of its top
  passed 28 checks (drc, antenna, slack at +0.273 ns) and could not judge lvs, levels and record, since the
  partition's report in its build came from another checkout. Blockages of the die's margin
  on top of that (T38, not in the flow) left 239 after the detailed route. The rest are clock nets (52 to 64) and
  lanes past the SRAMs, which stand flush with the core's edge, where no buffer can be placed.
- The flow at this commit (118e391 on) has not run through `make signoff`; the next step is one `make signoff` from
  a clean checkout with the split passes, then `--record` and `--release`.
- Tree stage: the release's global route misses the aims of 5.0 ns (5.236 ns), 0.5 ns of skew (0.543 ns) and 0.3 ns
  of slew on every tree pin (0.353 ns), and the flow goes on to the detailed route all the same; the ECO's balance
  round then mends the skew on the extracted tree. With the split passes T37 read 5.207 ns, 0.491 ns and 0.346 ns.
  The partition's own spread of 0.369 ns sets the earliest sink.
- The partition's tree was not shortened: every equal-depth version left the read buffer's and the accumulator's
  banks as late as the builder's tree and spread the flops wider (runs/partition_backend.rst).
- After an idle reset the partition's result fields, outer accumulator and inner counter keep their old values, since
  those gated banks have no reset value, while the specification, section Resets, says every gated bank is cleared;
  the sentence or the banks need a decision (found by B5, not checked by any bench).
- Mutant survivors: top 16, 17, 25, 98 and partition 90, 91, 95, 100, 110 stay, each with the reason it shows at no
  port under the specification's inputs (runs/bench.rst, B5).
- The counter-wrap bench models the kit's clock gate itself and names the counters by their RTL paths.
- `duplicates` on the whole tree (run on 84fdf55) lists 77 pairs, against 82 before the folding of bff5e9d (the
  partition's antenna rounds, the extraction at both corners, the views' constraints and the top stages' database
  read), each folded stage run again and found byte-identical. Pairs in rtl/ stay, since the RTL is frozen; pairs
  in tb/ and between the benches stay, since folding would change the benches that the sign-off runs judged; the
  hold-buffer counts of the partition's reports and the top's tree stage (D26) count different cells, and the
  stage-target lists of partition.mk and top.mk (D16) name different stages.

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
`signoff run --only lock,design,bench,coverage,mutants` at both
levels, takes the partition through global placement with the flow checks and the early sign-off run, and places
the top on views of the placed partition with the floorplan check and its early sign-off run.

`make signoff` rebuilds both levels to GDS, runs `signoff run` at each level and then the project's own scripts,
each step even when an earlier verdict failed, and fails at the end if any did
(`make signoff-scripts`: flat timing, flat clock insertion delay and skew, hold-buffer share, scan shift and
four-state reset simulations, IR budget, the check that the top holds one partition cell placed four times at
R0, and the longest single-layer run of met3 or met4 on the routed top). `make check-scripts-fail` shows each script failing on a bad input. `make views` then writes the hand-off
views of both levels under build/views (GDS, LEF with antenna areas, Liberty at ss, tt and ff for the partition and
at ss and ff for the top, netlists with and without supply pins, SPEF per corner and per partition instance, SDC of
both modes), and fails on a missing or empty view (`make bad-views` shows it). The integration notes are in
doc/integration.rst and the release notes in doc/release_notes.rst.

Stage targets rebuild from committed files: `make qm-place qm-views` for the partition and `make top-place` for
the top, `make top-gds` for the routed top (`TOP_ECO=1`, the default, takes the ECO stage in rounds; `TOP_ECO=0` leaves it out; `TOP_ECO_BALANCE=0` leaves out its first round, the balance on the extracted tree),
and `make qm-routed-picture top-routed-picture` for the layout pictures. A stage reruns when the content of an input changes (content stamps under build/stamps). `build/` is not
committed; it is usually a link to a folder under /var/cache.
