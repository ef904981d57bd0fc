# Detmold-TRG tracklet trigger

`tracklet_trigger` is the inner-outer pixel tracklet trigger of the heavy-ion fast-OR trigger processor, in sky130hd
at 80 MHz. It takes one 1,536-bit sample of the pixel barrel's fast-OR bits every eight core cycles, matches each of
the 512 inner chips against a window of outer chips through an 8-bit window code from one of sixteen map sets, counts
matched chips in four pseudorapidity classes, suppresses ghosts and evaluates eight programmable triggers. The top
level holds eight 256 x 32 map SRAMs and four placements of one hardened partition, `quadrant_matcher`, one per phi
quadrant. Control is a 32-bit AHB-Lite slave on the 50 MHz fabric clock.

![routed top](doc/images/top_routed.png)

The routed top (run T27, `make signoff` from a clean checkout at 91b7b6c): the west SRAM bank and the pair under the
notch, the spine, and the four placements of the partition along the south edge. The routed partition alone is in
[doc/images/partition_routed.png](doc/images/partition_routed.png); the placed top and partition are in
[doc/images/top_placed.png](doc/images/top_placed.png) and [doc/images/partition_placed.png](doc/images/partition_placed.png).

Status: every figure below comes from run T27, one `make signoff` from a clean checkout at commit 91b7b6c, and the
runs after it in the same checkout (`make views`, `signoff run --record` and `signoff run --release` at both
levels), unless another run is named. Later commits change only documents and records. The design is not signed off:
the partition is, and the top is not.

- The partition `quadrant_matcher` is signed off: `signoff run` gives SIGNOFF PASS with 29 checks (run P10, in T27),
  and `signoff run --release` SIGNOFF PASS with 29. Its database is P9's byte for byte.
- The top `tracklet_trigger` gives SIGNOFF OPEN: every check passes except antenna (2 nets) and electrical (20 slew
  pins at ss, 15 of them on four clock nets of the tree builder's upper levels), both on the pending list. Slack
  passes at every corner (setup +0.276 ns, hold +0.061 ns at ff), and so do clocks (port skew 0.463 ns, clock slew
  122 ps), drc, lvs and levels. Its release run fails on those two items, as a release must while an item is open.
- The ECO stage now ends with a split round (91b7b6c): a buffer halfway along each long data wire still over 0.9 ns
  of slew, which took the data pins over the limit from 14 to 0 before two more antenna rounds added 5 (T25, T27).
- The project's scripts (run C7 on T27): flat timing passes (setup +0.276 ns, hold +0.233 ns at ss and +0.057 ns at
  ff), hold buffers take 1.70%, IR, scan shift, the reset simulation and the placement check pass, and the flat
  clock tree misses at ss (insertion 6.257 ns, skew 0.829 ns) and meets at ff.
- In T27's checkout, make built both levels up to the top's detailed route at e6da348 (08:22 to 09:27 UTC); 91b7b6c
  changes none of those stages' inputs, and `make signoff` there ran every later step to the end (09:32 to 13:06)
  and ends with `signoff: FAIL: scripts`, the flat clock tree being the one failing script. `make views` then wrote
  35 views and its check passed.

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
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, with its own bench | P10 in T27, 91b7b6c (also P6 to P9) | met |
| partition release | SIGNOFF PASS with --release | SIGNOFF PASS, 29 checks; control mutants 15 of 20 by its own bench (P8: 12 of 20 by the top's) | P10 release, 91b7b6c | met |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: antenna (2 nets) and electrical (20 slew pins) open and pending, every other check passes | T27, 91b7b6c | open |
| top release | SIGNOFF PASS with --release | SIGNOFF FAIL on antenna and electrical, the two open items | T27 release, 91b7b6c | open |
| top layout | routed, DRC and LVS clean | 0 router violations, sign-off drc, lvs and levels pass | T27, 91b7b6c | met |
| partition setup at ss, extracted | no negative slack | +1.656 ns (ff +4.816 ns) | P10 in T27, 91b7b6c | met |
| partition hold at ff, extracted | no negative slack | +0.057 ns (ss +0.327 ns) | P10 in T27, 91b7b6c | met |
| top setup at ss, extracted | no negative slack | +0.276 ns (T19: +0.301 ns, T13: -0.575 ns) | T27, 91b7b6c | met |
| top hold, extracted | no negative slack | +0.233 ns at ss, +0.097 ns at tt, +0.061 ns at ff (T19: -0.364 ns at ss on 128 endpoints) | T27, 91b7b6c | met |
| top electrical | no slew or capacitance miss, buffered ports | 20 slew pins at ss: 15 on four clock nets of the tree builder (worst 1.29 ns) and 5 on one data net with diodes (1.05 ns); 0 capacitance; every port buffered (T24: 29; T19: 254) | T27, 91b7b6c | open |
| top antenna | 0 nets | 2 nets after the ECO's antenna and split rounds (243 after the timing round; T24: 2; T19: 236) | T27, 91b7b6c | open |
| top clock slew at tt | 150 ps | 122 ps (T13: 826 ps) | T27, 91b7b6c | met |
| top port skew at ss | 0.5 ns | 0.463 ns (T24: 0.465 ns; T19: 0.781 ns on four late registers) | T27, 91b7b6c | met |
| flat setup, extracted, func and shift | no negative slack | +0.276 ns at ss, +2.392 ns at ff | C7 on T27 | met |
| flat hold, extracted, func and shift | no negative slack | +0.233 ns at ss, +0.057 ns at ff (C3 on T19: -0.338 and -0.205 ns) | C7 on T27 | met |
| paths across the partition boundary | no negative slack | setup met (worst +5.984 ns out of u_quadrant3), hold met (worst +0.386 ns at ss out of u_quadrant3, +0.099 ns at ff) | C7 on T27 | met |
| throughput | one sample per 8 cycles | 8.0 cycles per sample at the top and in the partition | T27, P10 | met |
| trigger latency | at most 20 cycles | 18 cycles (partition alone 11) | T27, P10 | met |
| mutants | 85% of all and 70% of control | top 90% and 95%; partition 100% and 75% by its own bench, also at a release | T27, P10 | met |
| coverage | 90% of lines and branches | top 100% and 98.3%, partition 100% and 100% | T27, P10 | met |
| partition size | about 16,000 cells | 11,999 cells at WINDOW_COLUMNS = 10 | S1, 1a76dec | nearest legal size, 25% short |
| top's own size | about 10,000 cells | 17,582 cells | S2, 586c4ab | 76% over, every flop serves the function |
| placed cells, both levels | about 74,000 | 63,191 | T19, 52f0974 | 15% short, follows the sizes above |
| die area | partition 196,604 um2, top 4,860,000 um2 (bounding box) | 196,604 and 4,860,000 um2 | P8, T19 | met |
| partition utilization | 50% at placement | 51.2% placed, 57.8% routed | P2 43d4940, P8 | met at placement |
| top utilization (specification's formula) | 45% | 44.7% placed | T2, 5aea723 | met |
| channels between partitions | at most 30 um | 29.90 um | T2, 5aea723 | met |
| flat core clock insertion delay | at most 6.0 ns | 6.257 ns at ss, 2.230 ns at ff (C6 on T24: 6.254 ns; C4 on T20: 6.924 ns) | C7 on T27 | open |
| flat core clock skew | at most 0.8 ns | 0.829 ns at ss, 0.322 ns at ff (C6: 0.823 ns; C4: 1.614 ns) | C7 on T27 | open |
| hold buffers, both levels | under 8% of standard-cell area | 1.70% | C7 on T27 | met |
| static IR drop | 3% per rail (partition 1%, top 2%) | partition 0.008%, top 0.321%, 0.329% per rail together | C7 on T27 | met |
| scan chains | at most 600 flops | partition 4 x 435, top 8 x 553 to 554 and 1 x 96 | C1, 1879459 | met |
| scan shift through every chain, final netlists | no mismatch | 38,299 bits (partition alone 4,136, top 34,163), 0 mismatches, 0 unknown | C7 on T27 | met |
| four-state reset simulation, final netlist | no unknown control output | 0 unknown | C7 on T27 | met |
| four placements identical | one partition cell at R0, one master | 4 placements at R0, one cell and one master; clock pins within 0.183 ns at ss | C7 on T27 | met |

Flat clock figures at ss (C7 on T27): the flops of u_quadrant0 to u_quadrant3 start at 5.702, 5.780, 5.850 and
5.666 ns and spread by 0.360 ns each, and the top's own flops and SRAM pins arrive at 5.427 to 6.257 ns; the latest
are the spine's gated output-code registers (u_map_sequencer/gen_spine[2].output_code[4]) and the earliest the SRAM
input registers beside their pins (u_map_sram7/address1[7]). At ff every figure meets (2.230 ns, 0.322 ns). Before
the partitions' columns were closed to the global router, the boundary merge's leaves ran to 6.929 ns (C3).

## Open items

- Top antenna: 2 nets after the ECO's rounds (T27), outer_count[54] on met3 at u_boundary_merge/held_outer[54]
  (2,062 against 400) and net6079 on met3 at u_quadrant2/map_code[39] (578 against 400). Each round's diodes mend
  most of the failing gates, and its route disturbs neighbouring nets, a few of which the next round finds over the
  ratio (243, 27, 6, 2, then 9 after the split round, 6 and 2). Taking diodes off and repairing again crashed the
  repair (T21), and diodes by hand at every failing gate of the first round stalled its route (T23).
- Top electrical: 20 slew pins at ss (T27). 15 sit on four clock nets of the tree builder's upper levels, each a
  clkbuf_16 driving leaf buffers spread over up to 550 x 724 um (0.55 to 0.62 ns on the placement estimate, 1.0 to
  1.29 ns routed); 5 on the net into u_quadrant2/map_code[9], which the last antenna rounds gave diodes (1.05 ns).
  Splitting the clock nets in the ECO moved leaves by up to 0.7 ns after the hold repair (T25a), and repeaters at
  the tree stage put every group about 1.1 ns later (T26): a repair there has to keep the builder's levels equal.
- Flat clock insertion delay (6.257 ns) and skew (0.829 ns) miss at ss (C7 on T27). Six methods were tried:
  placement estimate (T5), per-sink routed offsets (T11), mean routed offsets (T12), leaf padding with sized clock
  drivers (T19), keeping the global router out of the partitions' columns (T22, late tail from 6.92 to 6.25 ns), and
  repeaters on the builder's upper levels (T26). The top's leaves set the target to which the partitions are
  padded: their clock pins arrive at 3.90 to 4.08 ns and their own insertion is 1.98 ns at ss, and the latest leaves
  are the gated spine branches.
- The top's release run fails on the two open sign-off items.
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
