# Detmold-TRG tracklet trigger

`tracklet_trigger` is the inner-outer pixel tracklet trigger of the heavy-ion fast-OR trigger processor, in sky130hd
at 80 MHz. It takes one 1,536-bit sample of the pixel barrel's fast-OR bits every eight core cycles, matches each of
the 512 inner chips against a window of outer chips through an 8-bit window code from one of sixteen map sets, counts
matched chips in four pseudorapidity classes, suppresses ghosts and evaluates eight programmable triggers. The top
level holds eight 256 x 32 map SRAMs and four placements of one hardened partition, `quadrant_matcher`, one per phi
quadrant. Control is a 32-bit AHB-Lite slave on the 50 MHz fabric clock.

![routed top](doc/images/top_routed.png)

The routed top (run T24): the west SRAM bank and the pair under the notch, the spine, and the four placements of the
partition along the south edge. The routed partition alone is in
[doc/images/partition_routed.png](doc/images/partition_routed.png); the placed top and partition are in
[doc/images/top_placed.png](doc/images/top_placed.png) and [doc/images/partition_placed.png](doc/images/partition_placed.png).

Status at commit e5ff882. The design is not signed off: the partition is, and the top is not.

- The partition `quadrant_matcher` is signed off with its own bench as its design bench: `signoff run` gives
  SIGNOFF PASS with 28 checks, and `signoff run --release` SIGNOFF PASS with 29 (run P9, commit 5f3008e, clean
  checkout). Its control mutants read 15 of 20 at a release (P8: 12 of 20 by the top's bench).
- The top `tracklet_trigger` is not signed off. Its best database (run T24: T23's clean-checkout databases through
  the committed ECO rounds by hand) gives SIGNOFF FAIL with two items open, antenna (2 nets) and electrical (29 slew
  pins at ss on diode-loaded nets). Slack passes at every corner (setup +0.276 ns, hold +0.062 ns at ff), and so do
  clocks (port skew 0.465 ns, clock slew 122 ps), drc, lvs and levels. Its figures are in runs/signoff.csv.
- `make signoff` from a clean checkout (run T23) did not finish in this session: its ECO stage's first antenna round,
  with diodes placed by hand at all 243 failing gates, stalled its detailed route and was stopped. The antenna rounds
  now run the repair first (adf043d), as T24 did. No release run of the top was made.
- The global router has no met1 to met4 tracks in the partitions' columns (T22), so no clock net detours round a
  partition. The boundary merge's result clock had run 507 um outside the box of its pins, which made the top's
  hold misses and late port registers of T19.
- The project's scripts: on T24 (run C6) flat timing passes (setup +0.276 ns, hold +0.224 ns at ss and +0.057 ns at
  ff) and hold buffers take 1.70%; the flat clock tree misses at ss (insertion 6.254 ns, skew 0.823 ns; C4 on T20:
  6.924 and 1.614 ns) and meets at ff. IR, scan shift, reset simulation and the placement check pass on T23t (C5).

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
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with its own bench | P9, 5f3008e (also P6 to P8) | met |
| partition release | SIGNOFF PASS with --release | SIGNOFF PASS, 29 checks; control mutants 15 of 20 by its own bench (P8: 12 of 20 by the top's) | P9 release, 5f3008e | met |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: antenna (2 nets) and electrical (29 slew pins) open, every other item passes; `make signoff` from a clean checkout did not finish (T23) | T24, e5ff882 by hand | open |
| top release | SIGNOFF PASS with --release | not run at this commit (T19: SIGNOFF FAIL on antenna, slack, electrical, clocks) | T19, 52f0974 | open |
| top layout | routed, DRC and LVS clean | 0 router violations, sign-off drc, lvs and levels pass | T24, e5ff882 | met |
| partition setup at ss, extracted | no negative slack | +1.656 ns (ff +4.816 ns) | P9, 5f3008e | met |
| partition hold at ff, extracted | no negative slack | +0.057 ns (ss +0.327 ns) | P9, 5f3008e | met |
| top setup at ss, extracted | no negative slack | +0.276 ns (T19: +0.301 ns, T13: -0.575 ns) | T24, e5ff882 | met |
| top hold, extracted | no negative slack | +0.224 ns at ss, +0.098 ns at tt, +0.062 ns at ff (T19: -0.364 ns at ss on 128 endpoints) | T24, e5ff882 | met |
| top electrical | no slew or capacitance miss, buffered ports | 29 slew pins at ss (worst 1.33 ns, diodes of one net), 0 capacitance, every port buffered (T19: 254 and 0) | T24, e5ff882 | open |
| top antenna | 0 nets | 2 nets after three antenna rounds (243 after the timing round, T23t; T19: 236) | T24, e5ff882 | open |
| top clock slew at tt | 150 ps | 122 ps (T13: 826 ps) | T24, e5ff882 | met |
| top port skew at ss | 0.5 ns | 0.465 ns (T23t: 0.502 ns; T19: 0.781 ns on four late registers) | T24, e5ff882 | met |
| flat setup, extracted, func and shift | no negative slack | +0.276 ns at ss (C5 on T23t: +0.281 ns, +2.394 ns at ff) | C6 on T24 | met |
| flat hold, extracted, func and shift | no negative slack | +0.224 ns at ss, +0.057 ns at ff (C3 on T19: -0.338 and -0.205 ns) | C6 on T24 | met |
| paths across the partition boundary | no negative slack | setup met (worst +6.053 ns out of u_quadrant0), hold met (worst +0.441 ns out of u_quadrant0 into u_boundary_merge) | C5 on T23t | met |
| throughput | one sample per 8 cycles | 8.0 cycles per sample at the top and in the partition | T24, P9 | met |
| trigger latency | at most 20 cycles | 18 cycles (partition alone 11) | T24, P9 | met |
| mutants | 85% of all and 70% of control | top 90% and 95%; partition 100% and 75% by its own bench, also at a release | T24, P9 | met |
| coverage | 90% of lines and branches | top 100% and 98.3%, partition 100% and 100% | T24, P9 | met |
| partition size | about 16,000 cells | 11,999 cells at WINDOW_COLUMNS = 10 | S1, 1a76dec | nearest legal size, 25% short |
| top's own size | about 10,000 cells | 17,582 cells | S2, 586c4ab | 76% over, every flop serves the function |
| placed cells, both levels | about 74,000 | 63,191 | T19, 52f0974 | 15% short, follows the sizes above |
| die area | partition 196,604 um2, top 4,860,000 um2 (bounding box) | 196,604 and 4,860,000 um2 | P8, T19 | met |
| partition utilization | 50% at placement | 51.2% placed, 57.8% routed | P2 43d4940, P8 | met at placement |
| top utilization (specification's formula) | 45% | 44.7% placed | T2, 5aea723 | met |
| channels between partitions | at most 30 um | 29.90 um | T2, 5aea723 | met |
| flat core clock insertion delay | at most 6.0 ns | 6.254 ns at ss, 2.226 ns at ff (C5 on T23t: 6.283 ns; C4 on T20: 6.924 ns) | C6 on T24 | open |
| flat core clock skew | at most 0.8 ns | 0.823 ns at ss, 0.319 ns at ff (C5: 0.885 ns; C4: 1.614 ns) | C6 on T24 | open |
| hold buffers, both levels | under 8% of standard-cell area | 1.70% | C6 on T24 | met |
| static IR drop | 3% per rail (partition 1%, top 2%) | partition 0.007%, top 0.321%, 0.329% per rail together | P9, T24, C5 | met |
| scan chains | at most 600 flops | partition 4 x 435, top 8 x 553 to 554 and 1 x 96 | C1, 1879459 | met |
| scan shift through every chain, final netlists | no mismatch | 38,299 bits, 0 mismatches, 0 unknown | C5 on T23t | met |
| four-state reset simulation, final netlist | no unknown control output | 0 unknown | C5 on T23t | met |
| four placements identical | one partition cell at R0, one master | 4 placements at R0, one cell and one master; arrivals spread 0.176 ns at ss | C5 on T23t | met |

Flat clock figures at ss (C6 on T24): the flops of u_quadrant0 to u_quadrant3 start at 5.695, 5.774, 5.840 and
5.660 ns and spread by 0.360 ns each, and the top's own flops and SRAM pins arrive at 5.430 to 6.254 ns; the latest
are the spine's gated output-code registers (u_map_sequencer/gen_spine[2].output_code[4]) and the earliest the SRAM
input registers beside their pins (u_map_sram7/address1[7]). At ff every figure meets (2.226 ns, 0.319 ns). Before
the partitions' columns were closed to the global router, the boundary merge's leaves ran to 6.929 ns (C3).

## Open items

- `make signoff` from a clean checkout at one commit has not been completed. In run T23 the clean clone rebuilt the
  top to its detailed route (the same databases as T22); its ECO stage was restarted once at e56857f, and its first
  antenna round, with diodes placed by hand at all 243 failing gates, stalled its detailed route (2,358 violations
  after eight passes of up to seven minutes) and was stopped. The antenna rounds now run the repair first and place
  diodes by hand only where the repair passes over a net (adf043d, run T24 by hand), and diodes take free names
  (e5ff882). `make views` was not rerun on T24.
- Top antenna: 2 nets after three antenna rounds (T24), on met5 and met4 at u_boundary_merge/held_halo_low[1] and
  u_map_sequencer/place5813. The repair passes over nets that have diodes already (GRT-0243), and taking their
  diodes off and repairing again crashed it.
- Top electrical: 29 slew pins at ss (T24), the worst (1.33 ns) on the diodes of one net into
  u_boundary_merge/held_inner[18]. The resizer on extracted wires resizes and adds few buffers; a repair on the
  placement estimate in the ECO ended its round with a Tcl error after the route and was taken out.
- Flat clock insertion delay (6.254 ns) and skew (0.823 ns) miss at ss (C6 on T24; C4 on T20: 6.924 and 1.614 ns).
  Five methods were tried: placement estimate (T5), per-sink routed offsets (T11), mean routed offsets (T12), leaf
  padding with sized clock drivers (T19), and keeping the global router out of the partitions' columns (T22), which
  took the late tail from 6.92 to 6.25 ns. What limits it now is the partitions' own insertion (1.98 ns at ss) on
  top of their clock pins at 3.90 to 4.07 ns, which the tree pads to the top's leaves, and the gated spine branches
  that the tree pads by up to five buffers ahead of their gates.
- The top's release run was not made.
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
the top, `make top-gds` for the routed top (`TOP_ECO=1`, the default, takes the ECO stage in rounds; `TOP_ECO=0` leaves it out),
and `make qm-routed-picture top-routed-picture` for the layout pictures. A stage reruns when the content of an input changes (content stamps under build/stamps). `build/` is not
committed; it is usually a link to a folder under /var/cache.
