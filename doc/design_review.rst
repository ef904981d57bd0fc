=============
Design review
=============

The plan was reviewed once before any design work, by reviewers who had no part in it and who
worked concrete cases from the requirements and the plan. Every finding below is such a case that
failed, and the plan was corrected for each before the specification was written. Tests are named
by their testbench run and checks by their flow stage. A status of open says what is still missing.
No row is marked covered until its test or run has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A core reset alone clears the acknowledge toggle while the request toggle stays 1, so at
       release the core replays the last held write (run comes back set) and every later transfer
       ends one behind with stale read data. A fabric reset alone runs a phantom transfer.
     - serious
     - Each reset level crosses into the other domain through a two-stage synchronizer and clears
       that end's toggle and previous-toggle registers synchronously. Transfers get ERROR while the
       core is in reset. Held address, data and write flag are not reset.
     - core_reset, fabric_reset, resets
     - covered, core_reset found a replayed map write after a core reset, fixed at ef6d436, and the runs pass at bf17077
   * - R2
     - With ``hresetn`` released through a synchronizer, the first transfer after the release is
       sampled while the address-phase register is still in reset and gets OKAY. A write is lost
       and a read returns 0.
     - serious
     - The fabric side uses ``hresetn`` directly, and its recovery and removal are timed.
     - fabric_reset (write and read back in the first cycle after the release)
     - covered, the run passes at commit bf17077 (run B2 of the run records)
   * - R3
     - A pause at edge 6 of a sample takes port 0 out of the rotation, so the groups matched at
       edges 10 and 11 lose half their codes while ``trig_valid`` still rises. After a resume,
       samples loaded before the map pipeline refills are matched with missing groups.
     - serious
     - Pause and resume act at sample boundaries through PAUSING and a 16-cycle STARTING. Map
       accesses get ERROR outside PAUSED.
     - pause (pause in each cycle of a sample, resume in each cycle before a frame_start)
     - covered, the run passes at commit bf17077 (run B2 of the run records)
   * - R4
     - A set written at cycle t is used from t+1, so a running sample takes its early groups from
       the old set and the rest from the new one, in 7 of 8 positions.
     - serious
     - MAP_SET is sampled with an accepted frame_start, and the read set switches at that sample's
       first read.
     - set_change (a write in each cycle of a running sample, sets that differ)
     - covered, the run passes at commit bf17077 (run B2 of the run records)
   * - R5
     - Scan-replaced ``reset_sync`` flops pass the shifted pattern to their domain's reset, so the
       first 0 at the second stage clears the domain and wipes the chains mid-shift.
     - serious
     - In shift mode ``test_mode`` takes every reset pin around its ``reset_sync``.
     - scan shift simulation through every chain, with runs of zeros
     - covered on the clock-tree netlists, the scan shift simulation passes through all 25 chains with runs of zeros and ones (run C1 of the run records)
   * - R6
     - One extra register on one SRAM port path makes a quarter of a partition's inner chips use the
       previous group's codes in every sample, with no visible symptom.
     - serious
     - All sixteen port paths have the same stages, and the group number travels with the words.
     - codes (a different code in every phi column)
     - covered, the run passes at commit bf17077 (run B2 of the run records)
   * - R7
     - Two 479.78 um SRAMs side by side leave 20.4 um for three gaps in the 980 um under the notch,
       and stacked they leave 55 um for spine, channels and strip.
     - serious
     - SRAMs 6 and 7 sit side by side and reach west past the notch's inner corner. Strip, frame
       descent and clock trunk pass between them and the west bank.
     - floorplan check on the placed top (positions, halos, channels, overlap)
     - covered on the placed top, floorplan check passes on run T2 at 5aea723
   * - R8
     - Registers that drive ``csb0``, ``web0``, ``addr0`` and ``din0`` and clear asynchronously can cut
       a write inside the SRAM's setup window.
     - minor
     - The SRAM input registers have no reset and are loaded in every cycle.
     - core_reset (core reset in each cycle of a map write, then read back)
     - covered, core_reset found a replayed map write after a core reset, fixed at ef6d436, and the run passes at bf17077
   * - R9
     - A 3-bit phi_width selects at most 8 columns, so at 9 or 10 columns no code selects the whole
       window.
     - minor
     - phi_width = 7 selects every column from phi_start to the window's end.
     - codes (code values at the built ``WINDOW_COLUMNS`` against the model)
     - covered, the run passes at commit bf17077 (run B2 of the run records)
   * - R10
     - Map reads are allowed by the requirements, but port 0 serves the rotation while running.
     - minor
     - Map reads and writes get ERROR outside PAUSED.
     - map_access (ERROR while running, trigger results unchanged)
     - covered, the run passes at commit bf17077 (run B2 of the run records)
   * - R11
     - A gated bank whose enable is low during reset gets no clock edge, so the synchronous reset
       does not clear it.
     - minor
     - Every clock gate is enabled while its domain is in reset.
     - four-state reset simulation, core_reset
     - covered, core_reset passes at bf17077 and the four-state simulation finds no unknown control output (run C1)
   * - R12
     - Port 0 address and control are on the SRAM's west edge, port 1 address and control on its
       east edge and part of the south face, not as first planned.
     - minor
     - A 15 um halo and a routed channel on every face with pins.
     - global route of the top (no overflow at the SRAM channels)
     - covered, the top routes globally with no overflow at the SRAM channels and in detail with no violation, and sign-off's drc and lvs pass on its GDS (run T13)
   * - R13
     - With 40 um halos the utilization formula gives 51.6% on the planned outline, not 45%.
     - minor
     - 15 um halos, and the outline sized from the measured areas at RTL freeze.
     - utilization script on the placed top
     - covered on the placed top, 44.7% on run T2 at 5aea723
   * - R14
     - The trunk is longest to q0 and q3 (about 1.97, 1.38, 0.89 and 1.48 mm to q0 to q3), so
       padding to the two west partitions leaves q1 about 0.3 ns early at ss.
     - minor
     - Every branch is padded to q0's arrival.
     - flat insertion delay and skew per placement
     - open, branches are padded to q0 and the four placements' flops arrive within 5.83 to 6.31 ns flat at ss, but the top's own leaves spread from 5.30 to 6.54 ns, so flat skew is 1.236 ns against 0.8 and insertion 6.535 ns against 6.0 (run C2)
   * - R15
     - met5 runs horizontally over macros that block met1 to met4 below it, so signals cannot drop
       from it, and 453 pins at two-track spacing need 833 um of met4 against a 560 um edge.
     - minor
     - Partition signal pins are on met2 along the north edge, and met5 carries power only.
     - pin-side check, global route of the top
     - covered at global route, the pin-side check passes and the top routes globally with no overflow (run T5)

Further cases
=============

Three further cases came from a second reading of the corrected plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R16
     - A fabric reset that clears bridge registers in the running core domain asynchronously can
       load half of a register write.
     - serious
     - The fabric reset level crosses through a two-stage synchronizer and clears the core end
       synchronously. Requests cross through three stages, so the core sees the reset before the
       toggle change it caused.
     - fabric_reset, resets
     - covered, the run passes at commit bf17077 (run B2 of the run records)
   * - R17
     - A core reset during a map write can write a wrong SRAM word through address or strobe logic
       that clears asynchronously.
     - serious
     - All logic that feeds the SRAM input registers or their clock gates is cleared synchronously
       by the synchronized core reset level.
     - core_reset
     - covered, core_reset found a replayed map write after a core reset, fixed at ef6d436, and the run passes at bf17077
   * - R18
     - The top's IR analysis has no load for the four partitions, so it reports the top's drop
       without their current.
     - serious
     - The specification, section Power, requires each partition's supply pins to carry its own
       workload power, and the two levels' drops together to stay within 3% per rail.
     - first IR run of the top
     - covered, the top's sign-off run loads each partition with its own run's 7.117 mW; drops are 0.252% (top) and
       0.007% (partition), 0.260% per rail together against 3%, and the IR budget script passes (runs T13 and C2)

Clock tree and antennas
=======================

Three cases came from a reading of the revised sections Clock tree and Antennas of the plan against
the figures of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R19
     - A clock region of two or three SRAMs spreads its sinks over 930 x 400 um or more, since the two
       clock pins of one SRAM are about 420 um apart, and one more tree level to hold 0.3 ns of slew
       there costs about 0.5 ns, the whole skew aim. Trunk stages cannot make a late region earlier.
     - serious
     - Each SRAM port is a region of its own, with its wrapper's registers within 300 um of its pin;
       the other sinks are split into regions of at most 400 um, and gated banks wider than 300 um get
       a copy of their gate for each part.
     - tree stage report of each tap (span, sinks, local insertion, arrival); flat insertion and skew
       per SRAM pin
     - tree stage covered (run T28): 16 SRAM-port taps of 35 to 80 sinks over 358 to 434 um, 19
       more regions over up to 501 um (gated banks reach past the 400 um bound of their centroids),
       local insertion 0.84 to 1.68 ns; flat per SRAM pin on T31's and release 1.1's final database (runs C10, C11): 4.845
       to 5.076 ns at ss, 0.024 to 0.176 ns between the two pins of one SRAM, all 11,407 sinks
       within 5.473 ns and 0.718 ns
   * - R20
     - A diode at a partition pin raises the allowed ratio from 400 to about 2,774, and with the pin's
       0.126 um2 of gate the pin fails again above about 218 um of met3 or met4 into it.
     - serious
     - Nets into partition pins stay in the top's repair and check; the diode is a margin.
     - the top's antenna check with the partition's abstract carrying the diodes' diffusion area
     - covered (runs P12, T29): the abstract declares 0.4347 um2 of diffusion on every input, and
       the nets into partition pins stay in the ECO's antenna rounds and in sign-off's antenna
       check, which reads 0 nets over the ratio on the final tops of T29 and T31
   * - R21
     - A limit on net length misses the failing net: 2,062 of ratio is about 162 um of met3 into
       one pin, and a net under 500 um can carry a 300 um run into a gate.
     - serious
     - The longest single-layer run into any gate is reported and held to about 200 um of met3 or
       met4, and the global route's antenna repair keeps a margin.
     - antenna counts after the global route's repair and after the detailed route; the check
       antenna-runs on the routed top
     - withdrawn at release 1.2: the split of the long runs took them from 1,030 to 297 after the detailed route
       (T36, T37) but left the nets over the ratio where they were (194 on T31, 203 to 208 on T36 to T38), for
       2,318 to 3,026 buffers, so the limit bought nothing that sign-off measures and the split passes left the
       flow. antenna-runs reports the longest runs, and the routed base's record the nets over the ratio that
       carry a run over 200 um (R25)

Functional change and antennas
==============================

Four cases came from a reading of the plan's sections Functional change 1: multiplicity source and Antennas, as
revised for release 1.2. The change itself held in every case traced: the sum of inner counts stays within 512 and
10 bits, latency stays 18 cycles, and the new bit shares its register's clock gate, so a decision uses the old or
the new configuration whole.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 15 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R22
     - No database is committed, so ``make signoff`` rebuilds the base before the ECO. A rebuild that the
       installed tools placed differently would pass every [frozen] rule against itself while the ECO'd top
       differed from release 1.1 in most cells.
     - serious
     - Digests of release 1.1's routed top without fill, its final DEF and netlist and the partition's layout
       and views are committed (``eco/base.sha256``), and ``make`` stops before the ECO when the rebuilt base
       differs.
     - the digest check on the release run's build and on a rebuild from a clean checkout; ``make
       bad-base-check`` on a base with one cell resized
     - covered: 13 of 13 digests equal on the release run's build and on T39's rebuild from a clean
       checkout of 0d2f32c; on a copy whose netlist has one nand2 resized the check stops with ``base
       digests: FAIL ... tracklet_trigger/6_final.v differs from release 1.1``
   * - R23
     - The final top is filled, so with the unchanged cells locked the first new cell has nowhere to go, and
       taking out all fill would count every filler against the ECO's bounds.
     - serious
     - The ECO and its [frozen] start are the base's repaired routed database without fill (``6_4_eco.odb``).
     - the ECO's placement with no unplaced or moved unchanged cell; sign-off's frozen check and figures
     - covered on E17's ECO'd top, not yet at a release: sign-off's frozen check passes (6 of 6 items, run at
       2805548) against ``6_4_eco.odb`` with 77 removed and 41 moved cells of the start named, each moved one
       resized by a repair round; the antenna diodes removed and the cells resized in place are not changes to
       that check
   * - R24
     - With the patched synthesis as the equivalence reference alone, a synthesis fault in the new select would
       be in both the layout and the reference.
     - serious
     - The ECO's sign-off configuration names the patched RTL as its design, so the rtl check ties the patched
       RTL to the layout, and the patched synthesis is ``files.synth`` for the equiv check.
     - the ECO configuration's rtl and equiv checks
     - covered on E17's ECO'd top, not yet at a release: the rtl check (7 of 7) and the equiv check (6 of 6)
       pass in the ECO's sign-off at 2805548, with ``designs/tracklet_trigger_eco1.json`` naming the patched RTL
       and ``files.synth`` the patched synthesis
   * - R25
     - The plan said that the global route's margin keeps the detailed route under the antenna ratio, while
       about 200 nets are over it after every detailed route, and withdrawing the run-length limit does not show
       that those nets carry no long run.
     - minor
     - The ECO's post-route antenna rounds are the closing step, each run records the count it starts from and
       each round's, and antenna-runs reports how many nets over the ratio after the detailed route carry a run
       over 200 um.
     - antenna-runs with the detailed route's antenna report, on the base of the release run
     - covered (T32's detailed route, and the same on T39's rebuild): 194 nets over the ratio, 71 of them with a
       run over 200 um; 1,030 runs over 200 um in all, the longest 923.7 um of met3. The ECO's rounds record
       their counts in runs/eco1.rst
