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

Status: release 1.0 stands on runs T27 and P10 (one `make signoff` from a clean checkout at commit 91b7b6c), in which
the partition is signed off and the top is at SIGNOFF OPEN. The work toward release 1.1 since then has changed both
levels' flows, and its runs (P11, P12, T28, C8, B5, W1) are not yet one `make signoff` from a clean checkout, so 1.1
is not released. Release 1.0's figures come from runs at eight threads, now the Makefile's default `THREADS`, since a run
repeats exactly only at the thread count it ran at. The top's stages of T28 ran at eight threads; the partition's
stages of P11 and P12 ran at six (`make THREADS=6`), and a trial of P12's ECO at three threads reported the same slack.

- The partition now has an antenna diode beside every input pin, and its abstract declares their diffusion area
  (P11, 3c339e9). With them, two input registers drove too much load until the ECO was allowed to widen registers
  (P12, 6a34084). On P12, `signoff run --record` gives SIGNOFF PASS with 28 checks (setup +1.088 ns, hold +0.030 ns,
  11.43 mW), and `signoff run --release` SIGNOFF PASS with 29.
- The top's clock is built in two tiers (T28, 724c4fe to 07ef11d): a scripted trunk of clkbuf_16 repeaters with a
  double width and spacing rule, a tap for each partition, each SRAM port and 19 more regions, a local tree of equal
  depth behind each tap, and the balance set in the trunk by clkbuf_16 stages in front of the early taps. The tree
  stage reads 4.403 to 4.775 ns and 0.372 ns of skew on placement, and the global route 4.749 to 5.141 ns and
  0.391 ns. T28 routed with no violation, and on that detailed route, extracted, the flat clock script reads
  5.397 ns of insertion and 0.757 ns of skew at ss (C8), both within the limits for the first time (T27: 6.257 and
  0.829 ns).
- T28's ECO stopped in its first antenna round on breaks in the trunk's double-width wires, so T28 has no final
  database; the top is not signed off at this commit, and the figures of its release-1.0 rows below are T27's.
- A core reset with every gated bank closed is now checked at both levels, and the counter wraps have a bench of
  their own (B5, W1). No mutant survivor was killed; each stays with its reason in runs/bench.rst.
- The new check antenna-runs measures the longest single-layer run of met3 or met4 on the routed top; T28's detailed
  route has 995 runs over 200 um (the longest 792 um of met4), so the limit of the plan's section Antennas is not met.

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
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, with the input diodes (`--record`; release 1.0: 29 checks, P10) | P12, 6a34084 | met |
| partition release | SIGNOFF PASS with --release | SIGNOFF PASS, 29 checks, with the input diodes (release 1.0: 29 checks, P10) | P12 release, 6a34084 | met |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: antenna (2 nets) and electrical (20 slew pins) open and pending, every other check passes | T27, 91b7b6c | open |
| top release | SIGNOFF PASS with --release | SIGNOFF FAIL on antenna and electrical, the two open items | T27 release, 91b7b6c | open |
| top layout | routed, DRC and LVS clean | 0 router violations, sign-off drc, lvs and levels pass | T27, 91b7b6c | met |
| partition setup at ss, extracted | no negative slack | +1.088 ns (P10: +1.656 ns) | P12, 6a34084 | met |
| partition hold at ff, extracted | no negative slack | +0.030 ns (P10: +0.057 ns) | P12, 6a34084 | met |
| partition input diodes | a diode beside every input pin, declared in the abstract | 336 diodes, each within 12.7 um of its pin, 0.4347 um2 of diffusion a pin | P12, 6a34084 | met |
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
| flat core clock insertion delay | at most 6.0 ns | final database: 6.257 ns at ss, 2.230 ns at ff (C7 on T27); T28's detailed route before the ECO: 5.397 ns at ss, 2.044 ns at ff (C8) | C7 on T27, 91b7b6c; C8, 07ef11d | open until a final database meets it |
| flat core clock skew | at most 0.8 ns | final database: 0.829 ns at ss, 0.322 ns at ff (C7 on T27); T28's detailed route before the ECO: 0.757 ns at ss, 0.280 ns at ff (C8) | C7 on T27, 91b7b6c; C8, 07ef11d | open until a final database meets it |
| tree stage, on the global route at ss | insertion at most 5.0 ns, skew at most 0.5 ns, every tree pin under 0.3 ns of slew | 5.141 ns, 0.391 ns, worst slew 0.362 ns on a clock gate's input | T28, 07ef11d | insertion and slew open, skew met |
| longest single-layer run into a gate, top | about 200 um of met3 or met4 | 792 um of met4 (995 runs over 200 um) on T28's detailed route; 178 antenna nets there | T28, 07ef11d | open |
| counter wraps | SAMPLE_COUNT and TRIG_RATE wrap exactly | exact after a preset near the wrap, own bench | W1, 7710c79 | met |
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

- Release 1.1 needs one `make signoff` from a clean checkout with both levels at SIGNOFF PASS; T28 stopped in its
  ECO without a final database, and the top's rows of release 1.0 (T27) stand until a run reaches sign-off.
- Top antenna (release 1.0: 2 nets after the ECO's rounds, T27). T28's detailed route has 178 nets over the ratio
  (T27's timing round: 243), and its longest single-layer runs reach 792 um of met4 and 734 um of met3 against the
  plan's 200 um; the global route's repair keeps its 30% margin and inserts jumpers (1,545 on T28), and no layer
  change near every sink is made yet. R20 and R21 of the design review are open.
- Top electrical (release 1.0: 20 slew pins, 15 on the tree builder's upper-level clock nets, T27). The builder's
  upper levels are gone in T28; its ECO and sign-off will tell whether any pin is still over.
- Flat clock (release 1.0: 6.257 ns and 0.829 ns at ss, C7 on T27). The seventh attempt, the two-tier clock of T28,
  meets both limits on the detailed route before the ECO (5.397 ns, 0.757 ns, C8), with 43 ps of skew to spare; the
  figures count only on the final database. The tree stage misses its own aims of 5.0 ns on the global route
  (5.141 ns) and 0.3 ns of slew on every tree pin (0.362 ns on clock gate inputs behind their group pads), and the
  top's own registers spread by 0.684 ns routed against 0.391 ns on the global route.
- The ECO breaks the trunk's double-width wires: its timing round routed 69 of the 78 nets with that rule again,
  the flat clock script stops on its extraction with 38 partially annotated drivers on them, and its first antenna
  round stopped with the router's connectivity check (DRT-0206) on 20 of them (T28). With the rule taken off before
  the ECO, 7 nets still lose part of their wires (T28e1). A trunk built without the rule passes the ECO's timing
  round untouched but reads 0.864 ns of skew at ss on its detailed route (T28e2), so the wide wires have to be kept
  out of the ECO's reroute. T28 has no final database.
- The partition's tree was not shortened: every equal-depth version left the read buffer's and the accumulator's
  banks as late as the builder's tree and spread the flops wider (runs/partition_backend.rst).
- After an idle reset the partition's result fields, outer accumulator and inner counter keep their old values, since
  those gated banks have no reset value, while the specification, section Resets, says every gated bank is cleared;
  the sentence or the banks need a decision (found by B5, not checked by any bench).
- Mutant survivors: top 16, 17, 25, 98 and partition 90, 91, 95, 100, 110 stay, each with the reason it shows at no
  port under the specification's inputs (runs/bench.rst, B5).
- The counter-wrap bench models the kit's clock gate itself and names the counters by their RTL paths.
- Repeated code that `duplicates` lists in the partition's antenna repair and ECO stages is left as it is, since
  folding it reruns those stages under a partition that has just been signed off.
- doc/integration.rst still gives release 1.0's top figures (T27, C7); the partition's output budgets and the pin
  positions are brought to P12 and T28.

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
the top, `make top-gds` for the routed top (`TOP_ECO=1`, the default, takes the ECO stage in rounds; `TOP_ECO=0` leaves it out),
and `make qm-routed-picture top-routed-picture` for the layout pictures. A stage reruns when the content of an input changes (content stamps under build/stamps). `build/` is not
committed; it is usually a link to a folder under /var/cache.
