Testbench on the RTL
====================

``signoff run signoff/tracklet_trigger.toml --only lock,design,bench`` builds the bench with Verilator and runs its
runs: workload, codes, pause, set_change, map_access, core_reset, fabric_reset, resets, framing and triggers, and
from run M2 on also probe and test_mode.

Run B1 (bench at commit fe2cf81, RTL at 43d4940)
------------------------------------------------

Nine runs passed and core_reset failed. The bench wrote 0xDDDDDDDD to map set 2, phi 1 (address 0x2404), and
``core_rst_n`` fell 1.7 ns after the transfer started. The write was answered with ERROR, and after the release
the word read 0x44444444, the data of the previous write (set 2, phi 33). The old or the new word was expected.

The request synchronizer of the bridge's core end was cleared asynchronously by the core reset, two edges before
the synchronous clear of the registers behind it. For one cycle the cleared synchronizer and the still-set
``request_seen`` differed, which reads as a new request, and the core performed a map write from the new held
address with the old held data. The synchronizer now has no asynchronous clear (commit ef6d436). During a core
reset the registers behind it are cleared synchronously and the fabric end clears its toggle, so the toggle
settles before the release.

Run B2 (commit bf17077)
-----------------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - bench items
     - cycles per sample
     - latency (cycles)
     - simulation time
   * - tracklet_trigger
     - PARTIAL (lock, design, bench pass)
     - 13 of 13
     - 8.0
     - 18
     - 2.0 s
   * - quadrant_matcher, tested as ``dut.u_quadrant0``
     - PARTIAL (lock, design, bench pass)
     - 13 of 13
     - 8.0
     - 18
     - 2.0 s

The partition's configuration first could not build the bench (``MODMISSING sky130_sram_1kbyte_1rw1r_32x256_8``),
because its bench stands at the top. The SRAM is now named in its design description and configuration.

The bench's known weaknesses: a rate-counter clear in the same cycle as a fire is checked only as a range, since
the bench cannot see the core cycle of the write. The STARTING length is not checked. SEQ and burst transfers,
FRAME_ERRORS saturation and counter wrap are not exercised.

Mutants, runs M1 and M2
-----------------------

``signoff run ... --only mutants`` draws 30 mutants over all modules and 20 more in control logic.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - time
   * - M1
     - bf17077
     - tracklet_trigger
     - 20
     - 16
     - 7.5 min
   * - M1
     - bf17077
     - quadrant_matcher
     - 30
     - 12
     - 1.1 min
   * - M2
     - f2c29e3
     - tracklet_trigger
     - 27
     - 19
     - 5.2 min
   * - M2
     - f2c29e3
     - quadrant_matcher
     - 30
     - 12
     - 2.7 min

The survivors of M1 were answered with tests, never with RTL changes. The triggers run now drives every trigger to
sums at LOW, LOW-1, HIGH and HIGH+1, gives every class a multiplicity of 128 on a full sample, clears the
prescalers by each register field in turn and uses non-zero prescales on every trigger. The new probe run uses 12
map sets and 192 samples in which every hit outer chip lies in the window of exactly one hit inner chip, so a
lost mark source changes a class count; every inner chip is probed in all 10 columns and 4 rings. The new
test_mode run checks that the core reset is taken around its synchronizer in test mode.

The survivors that stay at the top are clock-gate enables stuck at 1 (outer accumulator, boundary-merge result,
class-counter inner count), whose extra loads are overwritten before use, and a partition reset that the top's
minimum 16-cycle reset hides. At the partition the control draw stays at 12 of 20 through the top's bench for the
same reason. A bench of the partition alone (``quadrant_matcher_tb``, runs random and reset, with reset pulses of
one to three edges) catches three of them and now counts for the partition.

Wait states (commit 3e0a9f5)
----------------------------

The bus checker first held transfers to 12 wait states. It now holds them to the specification's 7, and every run
passes. With a limit of 6 the map_access run fails at its first map read::

    %Error: ahb_checker.sv:117: Assertion failed in tracklet_trigger_tb.u_ahb_checker.ap_wait_limit: more than 6 wait states

Request timing, bursts and decoys, runs B3 and M3
-------------------------------------------------

The bench now derives the core edge that performs each transfer (A0) from the Tracklet trigger specification,
section Bridge timing: the request toggle changes at H0 for a read and at H1 for a write, and the access is
performed at the fourth core edge after the change, three synchronizer stages and one more edge. The scoreboard
applies every CONTROL, MAP_SET, trigger and RATE_CLEAR write at that edge instead of accepting either outcome over
the transfer's length. Acceptance around a pause and a start, the set of each sample, STATUS during STARTING and
PAUSING and every fire are therefore checked at the edge, following the Tracklet trigger interface document,
section Requests that meet. The latency is checked as exactly 18 cycles. The new tests are the following.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - test
   * - pause
     - frame_start at the last STARTING edge (refused) and the first RUNNING edge (accepted), five times each after
       waits of zero to four hclk cycles, and run cleared during STARTING, after which the first RUNNING edge
       accepts nothing
   * - set_change
     - MAP_SET writes aimed at each of the eight cycles of the running sample grid
   * - map_access
     - INCR4 register writes, INCR8 reads that run into the unmapped words (ERROR beats, the burst goes on),
       INCR16 and WRAP8 map words, INCR8 bytes, WRAP4 halfwords, an undefined-length INCR with BUSY cycles, and
       single transfers back to back, each read in the data phase of the write to its address
   * - core_reset
     - writes started 0.7 to 65 ns into a core reset, sampled before and as the fabric end sees it, all
       answered with ERROR
   * - framing
     - 65,538 broken samples, one per cycle: FRAME_ERRORS reads 0xFFFE, then 0xFFFF, and stays there; five clears
       while a sample breaks at every edge, each read exactly as the number of edges from the clear to the read
   * - triggers
     - prescales of 127 to 65,535 over 576 candidates; 64 configuration writes aimed at the compare edge, the
       edge before the prescaler and the prescaler edge of running decisions (16 of each); 40 rate clears, 23 of
       them performed at a fire's edge, each read exactly
   * - probe
     - a decoy sample after every probe block: the chips of two rings get a partner in the other two rings, and
       every outer chip of an unselected column is hit, so every multiplicity is 0 and an extra mark raises one
       (case probe, regenerated by ``tests/generate_cases.py``, now 384 samples)

Each new check was seen to fail on a changed copy of the RTL, which was not kept.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - change
     - run
     - first error
   * - rate clear wins over a fire at one edge
     - triggers
     - ``TRIG_RATE_0 1, cleared at edge 13749 and read at edge 13760, expected 2``
   * - FRAME_ERRORS clear wins over an increment
     - framing
     - ``FRAME_ERRORS 10, cleared at edge 68055 and read at edge 68066, expected 11``
   * - FRAME_ERRORS without saturation
     - framing
     - ``read of 000c gave 00000002, expected 0000ffff``
   * - STARTING of 15 cycles
     - pause
     - ``decision at edge 2532 for sample 56, whose frame_start (edge 2507) cannot be accepted``
   * - SEQ not taken as a transfer
     - map_access
     - ``INCR8 read beat 1 of 0104 gave 80000005, expected 00000100``
   * - prescaler clear lost to a candidate at the same edge
     - triggers
     - ``sample 1 (set 0, frame_start at edge 19065) decided at edge 19090: trig_fire 49, expected 48``
   * - read set sampled one edge late
     - set_change
     - ``sample 18 (set 12, frame_start at edge 3721) decided at edge 3746: trig_fire 3d, expected 3f``
   * - one more window column selected
     - probe
     - sample 16, the first decoy; every probe sample before it passes
   * - outer marks from unhit inner chips
     - probe
     - sample 16, the first decoy

With the bench's request stages set to 2 or to 4 instead of 3, the pause, set_change and triggers runs fail.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - lines
     - branches
   * - tracklet_trigger, M2
     - B2
     - 27
     - 19
     - 99.1%
     - 96.6%
   * - tracklet_trigger, M3
     - B3
     - 27
     - 19
     - 100%
     - 98.3%
   * - quadrant_matcher, top's bench alone, before
     - B2
     - 30
     - 12
     - 100%
     - 100%
   * - quadrant_matcher, top's bench alone, M3
     - B3
     - 30
     - 12
     - 100%
     - 100%

The runs were ``signoff run signoff/tracklet_trigger.toml --only lock,design,bench,coverage,mutants -j 4`` and the
same on the partition's configuration without its ``[[extra_bench]]`` table, which is what a release counts
(``--release`` does not combine with ``--only``). Every run passes, the longest (framing) in 1.4 s.

The survivors did not move, and no test at the top's ports can reach them. The top's survivors 16, 17 and 25 and
five of the partition's eight are clock-gate enables (outer accumulator, boundary-merge result, class-counter inner
count, and in the partition's draw the flag register, the outer accumulator twice, the inner count and the read
buffer). Each only adds or drops loads in cycles whose value is read nowhere before the next first group, count or
result load overwrites it, so they change no output under any input, and the proof that would replace them does
not end within its minute. The top's survivor 98 and the partition's other three (its ``reset_n`` register and the
resets of ``popcount_load`` and ``result_valid``) show only when the partition's reset lasts fewer than about 12
edges. The partition's reset follows ``core_rst_n`` through four registers, and a core reset must last 16 cycles,
so the top cannot give a shorter one. At a release the partition's control draw
therefore stays at 12 of 20 unless its own bench, ``quadrant_matcher_tb`` with its reset pulses of one to three
edges, is the design's bench.

Not checked: the 32-bit wraps of SAMPLE_COUNT and TRIG_RATE need 2^32 decisions, 430 s of simulated time, while the
bench simulates about 0.7 ms per second.

The partition's own bench as its design bench, run B4 (commit 6618dc2)
----------------------------------------------------------------------

``quadrant_matcher_tb`` is the partition's design bench again, and the top's bench is its extra bench. The first
attempt (reverted at 07da1d2) failed gatesim, because the bench expected ``scan_out`` at 0 in every cycle. The
Tracklet trigger interface document lists ``scan_out`` among the partition's ports as a chain output that is 0 only
in RTL, and in the final netlist it is driven by the stitched chain, so the bench no longer checks it. It checks ``result_valid`` and the six result
fields in every cycle, as before. The bench also gained the following.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - test
   * - workload
     - the top's workload case (256 samples back to back, map set 5) as ``u_quadrant0`` sees it, read from
       tests/cases/workload; the run fails on a missing or short file and unless exactly one result comes for
       each sample, and prints ``FIGURE cycles_per_sample`` (spacing of ``result_valid``) and
       ``FIGURE latency_cycles`` (from the edge that takes ``frame_last`` to the edge that launches the result)
   * - restart
     - a ``frame_last`` one to seven cycles after the one before, 42 times; the cut-off sample gives no result,
       and the next gives the right one
   * - random, reset
     - map words in every cycle with random valid, group and code, counted only in the eight cycles after
       ``frame_last``; in one sample of four one group's cycle has ``map_valid`` low and contributes no match

Each new check was seen to fail on a changed copy of the RTL, which was not kept.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - change
     - runs that fail
     - first error
   * - no restart of the group count on ``frame_last``
     - restart
     - ``result_valid at edge 59 with no result due``
   * - match not gated by ``map_valid``
     - random, reset, restart
     - ``result at edge 59 is ..., expected ...``
   * - workload case files missing
     - workload
     - ``tests/cases/workload gave 0 beats and 0 codes``

``signoff run signoff/quadrant_matcher.toml --only lock,design,bench,coverage,mutants,gatesim -j 3`` passes every
item, and so does the same on a copy of the configuration without the extra bench, which is what a release counts.

.. list-table::
   :header-rows: 1

   * - item
     - with the extra bench
     - design bench alone
   * - bench
     - 4 runs pass
     - 4 runs pass
   * - coverage
     - 100% lines (69), 100% branches (14)
     - 100% lines, 100% branches
   * - mutants, all modules
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 15 of 20 (1 more proved equivalent)
     - 15 of 20
   * - gatesim
     - 8 of 8, synthesis and final netlists
     - 8 of 8
   * - figures
     - 8 cycles per sample, latency 11 cycles
     - the same

The latency figure is now the partition's own, 11 edges (edges 2 to 13 in the Tracklet trigger specification,
section Pipeline and latency), in place of the top's 18, and power comes from this bench's workload run.
The five survivors are all reset terms of clock-gate enables: the flag gate and the inner-count gate of the class
counter, the outer accumulator's gate twice, and the sample buffer's read gate. Each only adds or drops loads whose
value is overwritten before it is read (at the next group, count or ``frame_last`` load), and the proof that would
replace them does not end within its minute.


Idle resets and the survivors, run B5 (commit 963c5cf)
------------------------------------------------------

Each survivor was answered with a test from the specification. The top's ``core_reset`` run now moves every register
off its reset value (a broken sample for FRAME_ERRORS, MAP_SET, TRIG_PRESCALE_5, the counters), applies a core reset
while paused with no sample in flight and every gated bank closed, and reads every register at its exact reset value,
the map words unchanged, and eight exact decisions after the restart. The partition's ``reset`` run adds idle resets
of 1, 2, 3, 6 and 16 edges after the last result, each followed by a sample whose first beat comes at the release, and
checks that the result fields hold whatever value they have from the last reset edge to the next result.

.. list-table::
   :header-rows: 1

   * - figure
     - top, before
     - top, B5
     - partition, before
     - partition, B5
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 4 of 4
     - 4 of 4
   * - lines and branches
     - 100% and 98.3%
     - the same
     - 100% and 100%
     - the same
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - the same
     - 30 of 30, 15 of 20
     - the same
   * - survivors
     - 16, 17, 25, 98
     - the same
     - 90, 91, 95, 100, 110
     - the same

The runs were ``signoff run ... --only lock,design,bench,coverage,mutants`` at both levels. Each new check was seen to
fail on a scratch copy with a wrong expectation: a reset that the bench assumed but did not apply (``read of 0004 gave
00000007, expected 00000000``), one flipped bit in the result after an idle reset, and a perturbed held value in the
partition (``outputs changed ... between results``).

No survivor was killed. The top's four are equivalent at its ports: 16 and 25 add loads of a partition's accumulator
or inner count after its result load, which the next sample's first group reloads; 17 reloads boundary-merge registers
whose inputs change only at a result load, which the load on all four ``result_valid`` follows anyway; 98 shows only
under a partition reset shorter than the 16 cycles that a core reset must last. The partition's five change only the
six result fields after a reset and before the next result, which the interface leaves undefined.

A weakness found on the way: after an idle reset the partition's result fields keep their old values, and so do the
outer accumulator and the inner counter, since those banks have no reset value, while the Tracklet trigger
specification, section Resets, says that every gated bank is cleared. The bench does not check that sentence, since
the frozen RTL fails it; the sentence or those banks need a decision.

The ECO's bench, run B6 (commit 9539c7d)
----------------------------------------

Release 1.2's bench is the frozen one with the patch of ``eco/`` applied, and runs on the patched RTL through
``signoff/tracklet_trigger_eco1.toml``. The frozen bench fails there, as it should: ``map_access`` read
``read of 0100 gave 00000010, expected 00000000``, since its copy of TRIG_CONFIG_t kept bits 31 and 3 to 0 only. The
patch widens that copy to bit 4, sums inner_c for a trigger with source 1 and mult_c otherwise in its own
candidate calculation, and adds four checks to the ``triggers`` run, so the bench keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - seen failing on a wrong expectation
   * - sources
     - two rounds over the 96 samples of the codes case, odd then even triggers on source 1, masks varied, each
       trigger's window chosen from the case so that the source decides samples with inner above outer and
       samples with inner below it; every fire exact, and each trigger shows both kinds
     - ``sample 2 (set 0, frame_start at edge 23663) decided at edge 23688: trig_fire 88, expected 00`` with the
       source ignored
   * - read-back and reset
     - TRIG_CONFIG_t reads back exactly with sources 0xAA, 0x55 and 0xFF, bits 30 to 5 read 0, and after a core
       reset applied while all eight triggers fire on source 1 the outputs are 0 and every source bit reads 0
     - ``TRIG_CONFIG_0 reads 00000000 with source 0, expected 00000000 with source 1``
   * - a write that meets a compare
     - 48 writes swap the even triggers between mult_c over mask F and inner_c over mask 1, aimed at the compare
       edge and the one before; the fire is the old configuration's outcome or the new one's, each taken and each
       mix ruled out at least four times
     - ``sample 34 decided at edge 26470, TRIG_CONFIG_0 80000011 -> 8000000f: fire 0, old configuration gives 1,
       new 1`` with only the new outcome allowed
   * - the prescaler cleared by that write
     - source-toggling writes at the odd triggers' prescaler edge and the two before it, the fire pattern after each
       clear exact, and at least 8 writes that find the counter above 0 (26 did)
     - ``sample 5 (set 0, frame_start at edge 26217) decided at edge 26242: trig_fire f5, expected f7`` with no
       clear on a source change

On the patched copy, ``signoff run signoff/tracklet_trigger_eco1.toml --only design,bench,coverage,mutants``
passes: 12 runs, 5.05 s together (``triggers`` 2.45 s), 8 cycles per sample, latency 18, lines 100% and branches
98.3%, mutants 27 of 30 and 19 of 20 in control. The survivors are release 1.1's four (16, 17, 25, 98), none in the
changed units. Draws with ``--seed 2`` and ``--seed 3`` were run as well: "trig_fire is never reset" survived the
frozen bench in seed 2 and is caught by the reset step of the read-back check, and seed 3's ``source_held``
stuck at 0 is caught. Left unanalysed from those draws: seed 2's 18 (an outer-accumulator gate enable), 94 (the
bridge's response gate enable) and 99 (``u_map_sram1.read0_in_macro`` stuck at 1), and seed 3's 99 and 105 (a
boundary-merge gate).

Weaknesses of the new checks: only the even triggers' decisions that meet a write accept either outcome, and every
other decision relies on the bench's prediction of the edge a write lands on; enable is 1 in both configurations
that meet, so a mix of enable bits is not ruled out; the prescaler clear is seen on triggers that take every
sample; and the new stimulus comes from the codes case alone.

The counter wraps, run W1 (commit 7710c79)
------------------------------------------

The sign-off bench may not reach inside the design, so the wraps of SAMPLE_COUNT and TRIG_RATE_t have a bench of their
own, ``tests/wrap/counter_wrap_tb.sv``, which ``make ci`` runs with ``tests/wrap/run.sh``. It forces SAMPLE_COUNT to
0xFFFF_FFFE and TRIG_RATE_t to 0xFFFF_FFF8 + t for one cycle while paused, reads all nine back, runs ten decisions with
every trigger firing, and expects SAMPLE_COUNT = 8 and TRIG_RATE_t = 2 + t exactly: WRAP PASS, 0.02 s of simulation
after a 22 s build. ``make bad-wrap-test`` expects every count one high and fails as it must (``SAMPLE_COUNT after the
wrap read 00000008, expected 00000009``). The bench models the kit's ``sdlclkp_4`` itself, since the kit's model is
built from primitives that Verilator does not take, and it names the counters by their RTL paths.
