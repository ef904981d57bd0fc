# Detmold-TRG tracklet trigger

`tracklet_trigger` is the inner-outer pixel tracklet trigger of the heavy-ion fast-OR trigger processor, in sky130hd
at 80 MHz. It takes one 1,536-bit sample of the pixel barrel's fast-OR bits every eight core cycles, matches each of
the 512 inner chips against a window of outer chips through an 8-bit window code from one of sixteen map sets, counts
matched chips in four pseudorapidity classes, suppresses ghosts and evaluates eight programmable triggers. The top
level holds eight 256 x 32 map SRAMs and four placements of one hardened partition, `quadrant_matcher`, one per phi
quadrant. Control is a 32-bit AHB-Lite slave on the 50 MHz fabric clock.

![routed top](doc/images/top_routed.png)

The routed top (run T13): the west SRAM bank and the pair under the notch, the spine, and the four placements of
the partition along the south edge. The routed partition alone is in
[doc/images/partition_routed.png](doc/images/partition_routed.png); the placed top and partition are in
[doc/images/top_placed.png](doc/images/top_placed.png) and [doc/images/partition_placed.png](doc/images/partition_placed.png).

The partition `quadrant_matcher` is signed off: `signoff run signoff/quadrant_matcher.toml` gives SIGNOFF PASS
(run P6, commit 5334357, and again as run P7 at a9a84a5 on the same final database). The top is not signed off:
it is routed with no violation and has its GDS, and its whole `signoff run` gives SIGNOFF FAIL (run T13, commit
e7b8fe8) with drc and lvs passing and antenna, slack, electrical and clock-slew items failing, because the repair on
its extracted wires (the ECO stage) does not finish yet. Those items stand in signoff/pending with their figures.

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
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | P6 5334357, P7 a9a84a5 | met |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: antenna, slack, electrical, clocks (structure fixed since) | T13, e7b8fe8 | open |
| top layout | routed, DRC and LVS clean | 0 router violations, sign-off drc and lvs pass | T13, e7b8fe8 | met |
| partition setup at ss, extracted | no negative slack | +1.656 ns (ff +4.816 ns) | P6, 5334357 | met |
| partition hold at ff, extracted | no negative slack | +0.057 ns (ss +0.327 ns) | P6, 5334357 | met |
| top setup at ss, extracted | no negative slack | -0.575 ns on one endpoint | T13, e7b8fe8 | open |
| top hold at ff, extracted | no negative slack | -0.022 ns on one endpoint | T13, e7b8fe8 | open |
| placed setup at ss, both levels | within 5% of 12.5 ns (WNS >= -0.63 ns) | partition +3.041 ns, top +1.53 ns, TNS 0 | P2 43d4940, T2 5aea723 | met |
| flat setup at ss, extracted | no negative slack | WNS -0.575 ns, TNS -0.575 ns (func and shift) | C2, e7b8fe8 | open |
| flat hold at ff, extracted | no negative slack | WNS -0.022 ns, TNS -0.022 ns (func and shift) | C2, e7b8fe8 | open |
| paths across the partition boundary | no negative slack | worst setup +5.096 ns at ss, worst hold +0.085 ns at ff | C2, e7b8fe8 | met |
| throughput | one sample per 8 cycles | 8.0 cycles per sample | B2 bf17077, T13 e7b8fe8 | met |
| trigger latency | at most 20 cycles | 18 cycles | B2 bf17077, T13 e7b8fe8 | met |
| mutants | 26 of 30 and 14 of 20 | top 27 and 19, partition 30 and 15 | M2, f2c29e3 | met |
| coverage | 90% of lines and branches | partition 100% and 100%, top 99.1% and 96.6% | P7 a9a84a5, T13 e7b8fe8 | met |
| partition size | about 16,000 cells | 11,999 cells at WINDOW_COLUMNS = 10 | S1, 1a76dec | nearest legal size, 25% short |
| top's own size | about 10,000 cells | 17,582 cells | S2, 586c4ab | 76% over, every flop serves the function |
| placed cells, both levels | about 74,000 | 63,191 | T13, e7b8fe8 | 15% short, follows the sizes above |
| partition utilization | 50% at placement | 51.2% placed, 57.7% routed | P2 43d4940, P6 5334357 | met at placement |
| top utilization (specification's formula) | 45% | 44.7% placed | T2, 5aea723 | met |
| channels between partitions | at most 30 um | 29.90 um | T2, 5aea723 | met |
| flat core clock insertion delay | at most 6.0 ns | 6.535 ns at ss, 2.324 ns at ff | C2, e7b8fe8 | open |
| flat core clock skew | at most 0.8 ns | 1.236 ns at ss, 0.426 ns at ff | C2, e7b8fe8 | open |
| hold buffers, both levels | under 8% of standard-cell area | 1.80% (3.62% with the input delay cells) | C2, e7b8fe8 | met |
| static IR drop | 3% per rail (partition 1%, top 2%) | partition 0.007%, top 0.252%, 0.260% per rail together | P7 a9a84a5, T13 and C2 e7b8fe8 | met |
| scan chains | at most 600 flops | partition 4 x 435, top 8 x 553 to 554 and 1 x 96 | C1, 1879459 | met |
| scan shift through every chain, final netlists | no mismatch | 38,299 bits, 0 mismatches, 0 unknown | C2, e7b8fe8 | met |
| four-state reset simulation, final netlist | no unknown control output | 0 unknown | C2, e7b8fe8 | met |

Flat clock figures per placement at ss (C2): the flops of u_quadrant0 to u_quadrant3 arrive at 5.864 to 6.224,
5.941 to 6.302, 5.954 to 6.314 and 5.828 to 6.188 ns, the top's own flops at 5.299 to 6.535 ns and the SRAM clock
pins at 5.744 to 6.343 ns.

## Open items

- The top's ECO stage (antenna diodes with every other cell locked, repair of slew, capacitance, setup and hold on
  the extracted wires, one detailed route) stops in its route with DRT-1231 on a pin beside the new cells, so the
  final stage reads the routed database (`TOP_ECO=0`). That leaves 381 antenna nets, 4,748 slew pins and 29
  capacitance pins over at ss, setup -0.575 ns on one bridge path and hold -0.022 ns on one scan path. The stage
  as committed now destroys every wire after the incremental global route and routes once from the guides; that
  route converged slowly (1,202 violations after 11 passes and 90 minutes) and was stopped unfinished (run T13).
  Fewer diodes (the global route's repair already added about 13,270) are the next thing to try.
- Clock slew at tt reaches 826 ps against 150 ps on 308 top clock pins.
- Flat clock insertion delay (6.535 ns) and skew (1.236 ns) miss at ss. Three balance methods were tried (runs T5,
  T11, T12); the limit is the top's leaf nets, whose routed delay the placement estimate misses by 0.3 to 1.3 ns.
- The locked planned sizes (`cells` in the sign-off limits) are 32,000 for the partition and 20,000 for the top,
  twice the specification's 16,000 and 10,000. The measured sizes are reported against the specification.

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

It checks the lock, runs the model tests, runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, takes the partition through global placement with the flow checks and the early sign-off run, and places
the top on views of the placed partition with the floorplan check and its early sign-off run.

`make signoff` rebuilds both levels to GDS, runs `signoff run` at each level and then the project's own scripts
(`make signoff-scripts`: flat timing, flat clock insertion delay and skew, hold-buffer share, scan shift and
four-state reset simulations, IR budget, and the check that the top holds one partition cell placed four times at
R0). `make check-scripts-fail` shows each script failing on a bad input. `make views` then writes the hand-off
views of both levels under build/views (GDS, LEF with antenna areas, Liberty at ss, tt and ff for the partition and
at ss and ff for the top, netlists with and without supply pins, SPEF per corner and per partition instance, SDC of
both modes), and fails on a missing or empty view (`make bad-views` shows it). The integration notes are in
doc/integration.rst and the release notes in doc/release_notes.rst.

Stage targets rebuild from committed files: `make qm-place qm-views` for the partition and `make top-place` for
the top, `make top-gds` for the routed top (`TOP_ECO=1` takes the ECO stage, whose route redoes the whole top, see the open items),
and `make qm-routed-picture top-routed-picture` for the layout pictures. A stage reruns when the content of an input changes (content stamps under build/stamps). `build/` is not
committed; it is usually a link to a folder under /var/cache.
