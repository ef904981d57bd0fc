# Detmold-TRG tracklet trigger

`tracklet_trigger` is the inner-outer pixel tracklet trigger of the heavy-ion fast-OR trigger processor, in sky130hd
at 80 MHz. It takes one 1,536-bit sample of the pixel barrel's fast-OR bits every eight core cycles, matches each of
the 512 inner chips against a window of outer chips through an 8-bit window code from one of sixteen map sets, counts
matched chips in four pseudorapidity classes, suppresses ghosts and evaluates eight programmable triggers. The top
level holds eight 256 x 32 map SRAMs and four placements of one hardened partition, `quadrant_matcher`, one per phi
quadrant. Control is a 32-bit AHB-Lite slave on the 50 MHz fabric clock.

![routed top](doc/images/top_routed.png)

The routed top (run T31 at 503148b, the two-tier clock through the ECO): the west SRAM bank and the pair under the
notch, the spine, and the four placements of the partition along the south edge. The routed partition alone is in
[doc/images/partition_routed.png](doc/images/partition_routed.png); the placed top and partition are in
[doc/images/top_placed.png](doc/images/top_placed.png) and [doc/images/partition_placed.png](doc/images/partition_placed.png).

Status: release 1.0 stands on runs T27 and P10 (one `make signoff` from a clean checkout at commit 91b7b6c), in which
the partition is signed off and the top is at SIGNOFF OPEN. Release 1.1 is not out. Its candidate is T31, a fresh
clone with an empty build folder: the partition rebuilt at d87f96f byte for byte as P12 (P13), the top built at
d87f96f to its detailed route (T30) and at 503148b from the ECO on, where `make signoff` rebuilt nothing before the
ECO stage. That `make signoff` was stopped after the GDS, ahead of its own sign-off runs, and the runs were made by
hand side by side in the same checkout (runs/top_backend.rst, T31). The figures of the top's rows below are T31's.
Thread counts are pinned: the top's stages run at eight (`TOP_THREADS`), the partition's at six (`QM_THREADS`), and
`THREADS`, 8 by default, sets the rest; a run repeats exactly only at the thread count it ran at.

- The partition has an antenna diode beside every input pin, and its abstract declares their diffusion area (P11,
  3c339e9); the ECO may widen registers (P12, 6a34084). On P12, `signoff run --record` gives SIGNOFF PASS with 28
  checks (setup +1.088 ns, hold +0.030 ns, 11.43 mW) and `signoff run --release` SIGNOFF PASS with 29; in T31's
  checkout the partition's `--release` run gives SIGNOFF PASS with 29 checks again (P13).
- The top's clock is built in two tiers (T28): a scripted trunk of clkbuf_16 repeaters with a double width and
  spacing rule, a tap for each partition, each SRAM port and 19 more regions, a local tree of equal depth behind each
  tap, and the balance set in the trunk by clkbuf_16 stages in front of the early taps.
- The ECO holds the trunk's double-width nets as fixed special wiring for each round's route (d87f96f), where T28's
  ECO had broken them; its incremental routes may leave congestion to the detailed route (503148b), since T30's
  first antenna round stopped on it; and its first round balances the taps on the extracted tree, one clkbuf_16
  stage in front of each tap whose earliest sink is more than 0.65 ns ahead of the latest (109500a). On T31 that
  round took the flat skew at ss from 0.799 to 0.651 ns.
- T31: every ECO round routed with no violation and the last left 0 antenna nets. `signoff run --release` passes 30
  checks and fails only record: the record runs of T31 ran with no plain sign-off run of the partition in the
  checkout, so they counted the partitions at no power (100.98 mW) where the release run counts them (146.71 mW).
  runs/signoff.csv keeps T29's figures. The flat clock meets both limits, 5.473 ns and 0.718 ns at ss; every project
  script passes but antenna-runs.
- T29 (T28's route through the ECO of d87f96f) passed `signoff run --release` with 31 checks and the flat clock with
  0.789 ns, but its placement read P11's partition views, so no checkout rebuilds it.
- A core reset with every gated bank closed is checked at both levels, and the counter wraps have a bench of their
  own (B5, W1). No mutant survivor was killed; each stays with its reason in runs/bench.rst.
- antenna-runs measures the longest single-layer run of met3 or met4 on the routed top: T31 has 956 runs over
  200 um, the longest 743 um of met4, so the limit of the plan's section Antennas is not met.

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
| top sign-off | SIGNOFF PASS | `--release`: 30 checks pass, record fails on power (the record runs counted the partitions at no power, see the status above); T29: `--release` SIGNOFF PASS, 31 checks, d87f96f | T31, 503148b | open |
| top release | SIGNOFF PASS with --release | as the row above; release 1.0: SIGNOFF FAIL on antenna and electrical (T27) | T31 release, 503148b | open |
| top layout | routed, DRC and LVS clean | 0 router violations, sign-off drc, lvs (187,278 instances) and levels pass | T31, 503148b | met |
| partition setup at ss, extracted | no negative slack | +1.088 ns (P10: +1.656 ns) | P12, 6a34084 | met |
| partition hold at ff, extracted | no negative slack | +0.030 ns (P10: +0.057 ns) | P12, 6a34084 | met |
| partition input diodes | a diode beside every input pin, declared in the abstract | 336 diodes, each within 12.7 um of its pin, 0.4347 um2 of diffusion a pin | P12, 6a34084 | met |
| top setup at ss, extracted | no negative slack | +0.260 ns (T29: +0.292 ns, T27: +0.276 ns) | T31, 503148b | met |
| top hold, extracted | no negative slack | +0.210 ns at ss, +0.082 ns at tt, +0.019 ns at ff (T29: +0.340, +0.164, +0.063 ns) | T31, 503148b | met |
| top electrical | no slew or capacitance miss, buffered ports | 0 slew and 0 capacitance pins at every corner (worst slew 0.554 ns at ss), every port buffered (T27: 20 slew pins) | T31, 503148b | met |
| top antenna | 0 nets | 0 nets after the ECO's last antenna round (194 after the detailed route, then 194, 195, 16, 4, 1, 1 and 0 after the rounds; T27: 2) | T31, 503148b | met |
| top clock slew at tt | 150 ps | 134 ps (T27: 122 ps) | T31, 503148b | met |
| top port skew at ss | 0.5 ns | 0.231 ns (T27: 0.463 ns) | T31, 503148b | met |
| flat setup, extracted, func and shift | no negative slack | +0.260 ns at ss, +2.386 ns at ff | C10 on T31, 503148b | met |
| flat hold, extracted, func and shift | no negative slack | +0.210 ns at ss, +0.039 ns at ff | C10 on T31, 503148b | met |
| paths across the partition boundary | no negative slack | setup met (worst +6.196 ns at ss out of u_quadrant0), hold met (worst +0.380 ns at ss and +0.048 ns at ff, out of u_quadrant3) | C10 on T31, 503148b | met |
| throughput | one sample per 8 cycles | 8.0 cycles per sample at the top and in the partition | T27, P10 | met |
| trigger latency | at most 20 cycles | 18 cycles (partition alone 11) | T27, P10 | met |
| mutants | 85% of all and 70% of control | top 90% and 95%; partition 100% and 75% by its own bench, also at a release | T31, P13 | met |
| coverage | 90% of lines and branches | top 100% and 98.3%, partition 100% and 100% | T31, P13 | met |
| partition size | about 16,000 cells | 11,999 cells at WINDOW_COLUMNS = 10 | S1, 1a76dec | nearest legal size, 25% short |
| top's own size | about 10,000 cells | 17,582 cells | S2, 586c4ab | 76% over, every flop serves the function |
| placed cells, both levels | about 74,000 | 63,191 | T19, 52f0974 | 15% short, follows the sizes above |
| die area | partition 196,604 um2, top 4,860,000 um2 (bounding box) | 196,604 and 4,860,000 um2 | P8, T19 | met |
| partition utilization | 50% at placement | 51.2% placed, 57.8% routed | P2 43d4940, P8 | met at placement |
| top utilization (specification's formula) | 45% | 44.7% placed | T2, 5aea723 | met |
| channels between partitions | at most 30 um | 29.90 um | T2, 5aea723 | met |
| flat core clock insertion delay | at most 6.0 ns | final database: 5.473 ns at ss, 2.051 ns at ff (T29: 5.425 ns; C7 on T27: 6.257 ns) | C10 on T31, 503148b | met |
| flat core clock skew | at most 0.8 ns | final database: 0.718 ns at ss, 0.268 ns at ff (T29: 0.789 ns; C7 on T27: 0.829 ns) | C10 on T31, 503148b | met |
| tree stage, on the global route at ss | insertion at most 5.0 ns, skew at most 0.5 ns, every tree pin under 0.3 ns of slew | 5.236 ns, 0.543 ns, worst slew 0.353 ns (T28: 5.141, 0.391, 0.362 ns) | T30, d87f96f | open |
| longest single-layer run into a gate, top | about 200 um of met3 or met4 | 743 um of met4 (956 runs over 200 um) on T31's final database (T29: 792 um, 940 runs) | C10 on T31, 503148b | open |
| counter wraps | SAMPLE_COUNT and TRIG_RATE wrap exactly | exact after a preset near the wrap, own bench | W1, 7710c79 | met |
| hold buffers, both levels | under 8% of standard-cell area | 1.08% (T29: 1.02%) | C10 on T31, 503148b | met |
| static IR drop | 3% per rail (partition 1%, top 2%) | partition 0.012%, top 0.317%, 0.329% per rail together | C10 on T31, 503148b | met |
| scan chains | at most 600 flops | partition 4 x 435, top 8 x 553 to 554 and 1 x 96 | C1, 1879459 | met |
| scan shift through every chain, final netlists | no mismatch | 38,299 bits (partition alone 4,136, top 34,163), 0 mismatches, 0 unknown | C10 on T31, 503148b | met |
| four-state reset simulation, final netlist | no unknown control output | 0 unknown | C10 on T31, 503148b | met |
| four placements identical | one partition cell at R0, one master | 4 placements at R0, one cell and one master; clock pins within 0.294 ns at ss | C10 on T31, 503148b | met |

Flat clock figures at ss (C10 on T31): the flops of u_quadrant0 to u_quadrant3 start at 5.051, 4.985, 4.964 and
4.756 ns and spread by 0.369 ns each, the top's own registers arrive at 4.783 to 5.473 ns and the SRAM clock pins at
4.845 to 5.076 ns. The earliest sink is a flop of u_quadrant3 and the latest the spine's gated output-code register
``u_map_sequencer/gen_spine[2].output_code[30]``. The ECO's balance round took T30's routed skew of 0.799 ns to
0.651 ns, and the later rounds added 0.067 ns. T29 read 0.789 ns and release 1.0's builder tree 0.829 ns (C7 on T27).

## Open items

- Release 1.1 needs one `make signoff` from a clean checkout with both levels at SIGNOFF PASS. T31 comes from a clean
  checkout, but its `make signoff` was stopped after the GDS and its sign-off runs were made by hand, without the
  partition's plain run first, and its release run fails record on power (the status above). The next step is
  `make signoff` in a clean checkout at this commit, run to its end, then `--record` and `--release` at the top.
  The pending list holds antenna-runs.
- antenna-runs (the plan's section Antennas, review item R21): 956 single-layer runs over 200 um on T31's final
  top, the longest 743 um of met4 and 646 um of met3 (C10). The antenna rule itself is met after the ECO's rounds
  (0 nets), but the detailed route leaves 194 nets over the ratio for them to mend, against the plan's aim of 0 or a
  handful; the global route's repair keeps its 30% margin and inserts jumpers, and no layer change near every sink
  is made yet.
- Tree stage: T30's global route misses the aims of 5.0 ns (5.236 ns), 0.5 ns of skew (0.543 ns) and 0.3 ns of
  slew on every tree pin (0.353 ns), and the flow goes on to the detailed route all the same; the ECO's balance
  round then mends the skew on the extracted tree. The partition's own spread of 0.369 ns sets the earliest sink.
- The partition's tree was not shortened: every equal-depth version left the read buffer's and the accumulator's
  banks as late as the builder's tree and spread the flops wider (runs/partition_backend.rst).
- After an idle reset the partition's result fields, outer accumulator and inner counter keep their old values, since
  those gated banks have no reset value, while the specification, section Resets, says every gated bank is cleared;
  the sentence or the banks need a decision (found by B5, not checked by any bench).
- Mutant survivors: top 16, 17, 25, 98 and partition 90, 91, 95, 100, 110 stay, each with the reason it shows at no
  port under the specification's inputs (runs/bench.rst, B5).
- The counter-wrap bench models the kit's clock gate itself and names the counters by their RTL paths.
- `duplicates` on the whole tree (run at 08:18 on 9b5fe61) lists 82 pairs, none added since ca79f17, and none is
  folded: pairs in rtl/ stay, since the RTL is frozen; pairs in tb/ and between the benches stay, since folding
  would change the benches that the sign-off runs judged; the partition's antenna repair, ECO, final and extract
  stages (D14, D23, D29) and the top's tree stage (D30) stay, since folding them reruns stages of signed-off
  databases; the make pair between partition.mk and top.mk (D17) and the view-writing pair (D28) stay for this
  commit, since no CI run could follow a change before it landed.
- doc/integration.rst still gives release 1.0's top figures (T27, C7); the partition's output budgets and the pin
  positions are brought to P12 and T28. `make views` ran on T29 (35 views, check passed), not on T31.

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
