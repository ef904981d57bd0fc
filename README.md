# Detmold-TRG tracklet trigger

`tracklet_trigger` is the inner-outer pixel tracklet trigger of the heavy-ion fast-OR trigger processor, in sky130hd
at 80 MHz. It takes one 1,536-bit sample of the pixel barrel's fast-OR bits every eight core cycles, matches each of
the 512 inner chips against a window of outer chips through an 8-bit window code from one of sixteen map sets, counts
matched chips in four pseudorapidity classes, suppresses ghosts and evaluates eight programmable triggers. The top
level holds eight 256 x 32 map SRAMs and four placements of one hardened partition, `quadrant_matcher`, one per phi
quadrant. Control is a 32-bit AHB-Lite slave on the 50 MHz fabric clock.

![routed top](doc/images/top_routed.png)

The routed top (run T19, from a clean checkout): the west SRAM bank and the pair under the notch, the spine, and the
four placements of the partition along the south edge. The routed partition alone is in
[doc/images/partition_routed.png](doc/images/partition_routed.png); the placed top and partition are in
[doc/images/top_placed.png](doc/images/top_placed.png) and [doc/images/partition_placed.png](doc/images/partition_placed.png).

Status at commit 52f0974 (run T19, `make signoff` in a fresh clone; the partition's part ran at 07da1d2, whose
partition files are the same):

- The partition `quadrant_matcher` is signed off: `signoff run signoff/quadrant_matcher.toml` gives SIGNOFF PASS
  (run P8, and before it P6 and P7 on the same final database). Its release run gives SIGNOFF FAIL on one item:
  at a release only the design's own bench counts, and the top's bench catches 12 of the partition's 20 control
  mutants (60% against 70%); the partition's own bench, which counts as an extra bench in normal runs, catches 15.
- The top `tracklet_trigger` is not signed off. In T19 it is routed with 0 router violations, drc and lvs pass,
  setup meets (+0.301 ns at ss) and clock slew meets (121 ps at tt), but its `signoff run` leaves four items open:
  antenna (236 nets), slack (hold -0.364 ns at ss on 128 endpoints), electrical (254 slew pins at ss, on
  diode-loaded nets) and clocks (port skew 0.781 ns against 0.5 ns on 4 port registers); its release run fails on
  the same four. That run left out the ECO stage (`TOP_ECO=0` was the default at 52f0974).
- The ECO stage, run by hand with the committed scripts on T19's routed database (run T20, about 25 minutes for its
  route), closes slack: setup +0.298 ns and hold +0.012 ns at sign-off, 0 router violations, drc and lvs pass. It
  leaves antenna (67 nets), electrical (180 slew pins and 1 capacitance pin at ss) and clocks (port skew 0.787 ns)
  open. `TOP_ECO=1` is now the default, so `make signoff` at the current commit takes that path; it has not yet
  been run again from a clean checkout. signoff/pending holds T20's figures.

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
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | P8, 07da1d2 (also P6, P7) | met |
| partition release | SIGNOFF PASS with --release | SIGNOFF FAIL: control mutants 12 of 20 by the design's own bench (70% wanted) | P8 release, 07da1d2 | open |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: antenna, slack (hold), electrical, clocks (port skew) open; release run fails on the same | T19, 52f0974 | open |
| top sign-off with the ECO stage | SIGNOFF PASS | SIGNOFF FAIL: antenna (67 nets), electrical (180 slew pins, 1 capacitance pin), clocks (port skew 0.787 ns) open; slack met | T20, scripts of 52f0974 by hand | open |
| top layout | routed, DRC and LVS clean | 0 router violations after 30 passes, sign-off drc and lvs pass | T19, 52f0974 | met |
| partition setup at ss, extracted | no negative slack | +1.656 ns (ff +4.816 ns) | P8, 07da1d2 | met |
| partition hold at ff, extracted | no negative slack | +0.057 ns (ss +0.327 ns) | P8, 07da1d2 | met |
| top setup at ss, extracted | no negative slack | +0.301 ns (T13: -0.575 ns) | T19, 52f0974 | met |
| top hold, extracted | no negative slack | -0.364 ns at ss, -0.205 ns at ff, 128 to 172 endpoints (T13: -0.022 ns); +0.012 ns with the ECO stage | T19 52f0974, T20 | met with the ECO stage |
| top electrical | no slew or capacitance miss, buffered ports | 254 slew pins at ss (worst 2.12 ns, diodes), 0 capacitance, every port buffered (T13: 4,748 and 29, 63 ports); 180 and 1 with the ECO stage | T19 52f0974, T20 | open |
| top antenna | 0 nets | 236 nets (T13: 381); 67 with the ECO stage | T19 52f0974, T20 | open |
| top clock slew at tt | 150 ps | 121 ps (T13: 826 ps) | T19, 52f0974 | met |
| top port skew at ss | 0.5 ns | 0.781 ns on 4 of 218 port registers | T19, 52f0974 | open |
| flat setup, extracted, func and shift | no negative slack | +0.301 ns at ss, +2.402 ns at ff | C3, 52f0974 | met |
| flat hold, extracted, func and shift | no negative slack | -0.338 ns (TNS -22.9 ns) at ss, -0.205 ns (TNS -12.5 ns) at ff; with the ECO stage +0.114 ns at ss and +0.019 ns at ff, setup +0.298 ns | C3 52f0974, C4 on T20 | met with the ECO stage |
| paths across the partition boundary | no negative slack | setup met (worst +6.064 ns into the top); hold -0.338 ns out of u_quadrant0 into u_boundary_merge, met with the ECO stage | C3 52f0974, C4 | met with the ECO stage |
| throughput | one sample per 8 cycles | 8.0 cycles per sample | P8, T19 | met |
| trigger latency | at most 20 cycles | 18 cycles | P8, T19 | met |
| mutants | 85% of all and 70% of control | top 90% and 95%; partition 100% and 75% with its extra bench, 60% control at a release | T19, P8 | partition release open |
| coverage | 90% of lines and branches | top 100% and 98.3%, partition 100% and 100% | T19, P8 | met |
| partition size | about 16,000 cells | 11,999 cells at WINDOW_COLUMNS = 10 | S1, 1a76dec | nearest legal size, 25% short |
| top's own size | about 10,000 cells | 17,582 cells | S2, 586c4ab | 76% over, every flop serves the function |
| placed cells, both levels | about 74,000 | 63,191 | T19, 52f0974 | 15% short, follows the sizes above |
| die area | partition 196,604 um2, top 4,860,000 um2 (bounding box) | 196,604 and 4,860,000 um2 | P8, T19 | met |
| partition utilization | 50% at placement | 51.2% placed, 57.8% routed | P2 43d4940, P8 | met at placement |
| top utilization (specification's formula) | 45% | 44.7% placed | T2, 5aea723 | met |
| channels between partitions | at most 30 um | 29.90 um | T2, 5aea723 | met |
| flat core clock insertion delay | at most 6.0 ns | 6.929 ns at ss, 2.445 ns at ff (C4: 6.924 and 2.442 ns) | C3 52f0974, C4 | open |
| flat core clock skew | at most 0.8 ns | 1.604 ns at ss, 0.547 ns at ff (C4: 1.614 and 0.552 ns; best so far 1.236 ns, C2) | C3 52f0974, C4 | open |
| hold buffers, both levels | under 8% of standard-cell area | 1.60% (3.41% with the input delay cells); 1.88% with the ECO stage | C3 52f0974, C4 | met |
| static IR drop | 3% per rail (partition 1%, top 2%) | partition 0.007%, top 0.257%, 0.264% per rail together | P8, T19, C3 | met |
| scan chains | at most 600 flops | partition 4 x 435, top 8 x 553 to 554 and 1 x 96 | C1, 1879459 | met |
| scan shift through every chain, final netlists | no mismatch | 38,299 bits, 0 mismatches, 0 unknown | C3, 52f0974 | met |
| four-state reset simulation, final netlist | no unknown control output | 0 unknown | C3, 52f0974 | met |
| four placements identical | one partition cell at R0, one master | 4 placements at R0, one cell and one master; arrivals spread 0.159 ns at ss | C3, 52f0974 | met |

Flat clock figures at ss (C3): the flops of u_quadrant0 to u_quadrant3 arrive at 5.699 to 6.060, 5.759 to 6.120,
5.778 to 6.138 and 5.619 to 5.979 ns, the SRAM clock pins at 5.448 to 6.070 ns, and the top's own flops at 5.325 to
6.929 ns; the latest are the boundary-merge registers above the partitions (u_boundary_merge/held_inner[5]), whose
routed leaves came out up to 1.3 ns later than the tree stage's estimate. At ff every figure meets (2.445 ns, 0.547 ns).

## Open items

- Top hold: -0.364 ns at ss on 128 endpoints without the ECO stage (T19), on paths out of the partitions and scan
  hops into the boundary-merge registers, whose clock leaves are the latest of the top. With the ECO stage (T20)
  hold meets at sign-off (+0.012 ns) and in flat timing (C4: +0.114 ns at ss, +0.019 ns at ff).
- Top antenna (236 nets) and slew (254 pins at ss, on diode-loaded nets): the repair after the diodes reads the
  placement estimate, because on the global-route estimate the resizer stopped with EST-0104.
- The ECO stage repairs these on the extracted wires with every other cell locked and routes only the nets it
  touched; the detailed route still works over a large part of the top (T19's database: 10,928 violations at its
  first pass, 0 after 17 passes). On T19 it closed hold (run T20) and left 67 antenna nets, where its own hold
  buffers' new nets route long, and 180 slew pins. It is now the default; a clean-checkout run with it is still to
  be made.
- Flat clock insertion delay (6.929 ns) and skew (1.604 ns) miss at ss, and port skew (0.781 ns) misses in
  sign-off. Four balance methods were tried (T5 placement estimate, T11 per-sink routed offsets, T12 mean routed
  offsets with the best skew, 1.236 ns in C2, and T19 leaf padding with sized clock drivers). What limits them is the
  routed delay of the leaves above the partitions, which the tree stage's estimate misses by up to 1.3 ns.
- The partition's control mutants at a release read 12 of 20 (60%): the eight survivors cannot be reached from the
  top's ports (clock-gate enables whose extra loads are overwritten before use, and partition resets shorter than
  the top can give). The partition's own bench catches three of them but fails at gate level on the stitched
  scan_out, so it stays an extra bench, which a release does not count.
- The 32-bit wraps of SAMPLE_COUNT and TRIG_RATE are not simulated (2^32 events each).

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

`make signoff` rebuilds both levels to GDS, runs `signoff run` at each level and then the project's own scripts,
each step even when an earlier verdict failed, and fails at the end if any did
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
