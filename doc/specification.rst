==============================
Tracklet trigger specification
==============================

The tracklet trigger receives the fast-OR bits of the pixel barrel, 512 inner-layer and 1,024
outer-layer chips, once per 100 ns sample. It matches every inner chip against a window of outer
chips, counts the matched chips in four pseudorapidity classes, suppresses ghosts by taking the
lesser of the inner and outer count in each class, and evaluates eight programmable triggers.

The top level ``tracklet_trigger`` contains eight map SRAMs and four placements
(``u_quadrant0`` to ``u_quadrant3``) of one hardened partition, ``quadrant_matcher``, each serving
one phi quadrant. The kit is sky130hd. The core clock ``core_clk`` runs at 80 MHz, so a sample
lasts exactly eight cycles. Control registers and the maps are reached through a 32-bit AHB-Lite
slave on the 50 MHz fabric clock ``hclk``. Ports, registers and bus behaviour are specified in the
Tracklet trigger interface document.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit
     - Function
   * - partition
     - ``sample_buffer``
     - double buffer of 128 inner and 288 outer bits
   * - partition
     - ``window_decode``
     - window code to candidate mask, 16 copies
   * - partition
     - ``match_array``
     - pair checks of 16 inner chips against their windows
   * - partition
     - ``outer_accumulator``
     - 288-bit register of matched outer chips, a one-cycle loop
   * - partition
     - ``class_counter``
     - counts per class, edge and halo flags, result register
   * - partition
     - ``quadrant_control``
     - load, group and result sequencing
   * - top
     - ``frame_input``
     - framing, beat slot per quadrant, feed registers
   * - top
     - ``map_sequencer``
     - rotation, SRAM addressing, read capture, map pipeline
   * - top
     - ``map_sram``
     - wrapper of one SRAM macro (instance ``u_sram``), eight copies
   * - top
     - ``boundary_merge``
     - edge and halo OR, class counts of boundary chips
   * - top
     - ``multiplicity``
     - class sums and ghost suppression
   * - top
     - ``trigger_unit``
     - mask sum, thresholds, prescaler, rate counter, eight copies
   * - top
     - ``control_registers``
     - core-domain registers and run control
   * - top
     - ``ahb_bridge``
     - AHB-Lite slave on ``hclk`` and its crossing to the core domain
   * - both
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - wrappers of the kit's cells

Chip numbering and beats
========================

A chip is numbered 4 x phi + eta in its layer. The inner layer has phi 0 to 127, the outer layer
phi 0 to 255, and both have eta rings 0 to 3. The pseudorapidity class of a chip is its eta ring.

A sample arrives as eight beats of 192 bits, 1,536 bits in all. Beat b (0 to 7) carries inner
chips 64b to 64b+63 in ``frame_data[63:0]`` and outer chips 128b to 128b+127 in
``frame_data[191:64]``, the lowest chip number in the lowest bit. Beat 0 is marked by
``frame_start``.

Quadrant q holds inner phi 32q to 32q+31 and outer phi 64q to 64q+63. Its low halo is outer phi
64q-4 to 64q-1 and its high halo outer phi 64q+64 to 64q+67, modulo 256, 16 chips on each side.
Its edge chips are its own four outermost phi columns on each side, which the neighbouring
quadrant sees as halo. The top gives each partition the beat slot (b - 2q) mod 8, so every
placement finds the same data in the same slot.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Slot
     - Beat
     - Used bits
   * - 0
     - 2q
     - inner phi 32q to 32q+15, outer phi 64q to 64q+31
   * - 1
     - 2q+1
     - inner phi 32q+16 to 32q+31, outer phi 64q+32 to 64q+63
   * - 2
     - 2q+2
     - ``frame_data[79:64]``, the high halo
   * - 7
     - 2q-1
     - ``frame_data[191:176]``, the low halo

Beat numbers are taken modulo 8, and other slots are ignored by the partition.

Matching
========

Window
------

The candidate window of inner chip (p, e) is W = ``WINDOW_COLUMNS`` outer phi columns in all four
eta rings. Window column c (0 to W-1) is outer phi 2p - R + c, modulo 256, with
R = floor((W - 2) / 2). W is a parameter of ``quadrant_matcher`` with a legal range of 6 to 10.
The plan started from 8. Trial synthesis gave 9,681 cells at 6 columns and 11,999 at 10 (run S1), so
the default and built value is 10, the size nearest the planned 16,000 cells. The top reads the built value from a local parameter that must equal the
partition's default, and reports it in register INFO.

.. list-table::
   :header-rows: 1

   * - W
     - R
     - Window chips
     - Low halo columns reached
     - High halo columns reached
     - Pair checks per cycle
   * - 6
     - 2
     - 24
     - 2
     - 2
     - 384
   * - 7
     - 2
     - 28
     - 2
     - 3
     - 448
   * - 8
     - 3
     - 32
     - 3
     - 3
     - 512
   * - 9
     - 3
     - 36
     - 3
     - 4
     - 576
   * - 10
     - 4
     - 40
     - 4
     - 4
     - 640

The low reach is R columns and the high reach W - R - 2 columns, so the window never leaves the
4-column halo. Throughput does not depend on W.

Window code
-----------

Every inner chip has an 8-bit window code that selects part of its window.

============  ============  ==========================================================
Bits          Field         Meaning
============  ============  ==========================================================
2:0           phi_start     first window column used
5:3           phi_width     further columns after phi_start, 7 selects every column to
                            the end of the window
7:6           eta_width     largest eta distance used
============  ============  ==========================================================

Column c is selected when c >= phi_start, c < W, and either phi_width = 7 or
c <= phi_start + phi_width. Outer ring eo is selected when abs(eo - e) <= eta_width. Because a
3-bit width alone spans at most 8 columns, phi_width = 7 is what lets a code select the whole
window at W = 9 and 10 (phi_start = 0, phi_width = 7). At W = 6 and 7, columns at or beyond W are
ignored, so a code with phi_start >= W selects nothing.

Matches and results
-------------------

A pair (inner i, outer o) matches when both chips are hit and o is a selected chip of i's window.
An inner chip is matched when it has a matching pair. In quadrant q, an outer chip is matched when
it has a matching pair with an inner chip of quadrant q, so a halo chip is marked only by the
quadrant's own inner chips.

A partition handles one group of 16 inner chips a cycle (four phi columns by four eta rings). The
eight groups of a quadrant take the eight cycles of a sample, in whatever order the map groups
arrive, each exactly once. Matched outer chips accumulate over the eight groups in a 288-bit
register (256 own and 32 halo chips). This is a one-cycle loop, because every group can mark outer
chips that an earlier group already marked. Once per sample the partition reports the following.

=================  =========================================================  ========  ====
Result             Content                                                    Range     Bits
=================  =========================================================  ========  ====
``inner_count``    matched inner chips per class                              0 to 32   6
``outer_count``    matched interior outer chips per class (phi 64q+4 to       0 to 56   6
                   64q+59)
``edge_low``       matched flags of outer phi 64q to 64q+3                    16 flags
``edge_high``      matched flags of outer phi 64q+60 to 64q+63                16 flags
``halo_low``       matched flags of the low halo                              16 flags
``halo_high``      matched flags of the high halo                             16 flags
=================  =========================================================  ========  ====

Boundary merge and ghost suppression
====================================

Between quadrant q and q+1 (modulo 4) lie eight boundary columns, 32 chips. The top ORs the two
views of each boundary chip, so a chip is counted once.

==========================  =====================================
Outer phi                   Matched when
==========================  =====================================
64q+60 to 64q+63            ``edge_high`` of q or ``halo_low`` of q+1
64q+64 to 64q+67            ``edge_low`` of q+1 or ``halo_high`` of q
==========================  =====================================

For class c, inner_c is the sum of the four partitions' inner counts (0 to 128, 8 bits).
outer_c is the sum of the four interior outer counts plus the matched boundary chips of class c
(4 boundaries x 8 columns = 32 chips per class), 0 to 256 in 9 bits. The multiplicity is
mult_c = min(inner_c, outer_c), 0 to 128 in 8 bits. inner_c is registered beside mult_c, so either
count reaches the triggers at the same edge.

Triggers
========

Trigger t (0 to 7) sums one count per class over the classes set in its 4-bit class mask, giving
0 to 512 in 10 bits. Bit 4 of TRIG_CONFIG_t is the trigger's source and selects the count. With
source 0, the reset value, the sum is taken over mult_c, which suppresses ghosts. With source 1 it
is taken over inner_c alone, which counts matched inner chips without ghost suppression. Each
trigger has a source of its own, so both kinds of trigger can run side by side. A sample is a candidate of trigger t when the trigger is enabled and
TRIG_LOW_t <= sum <= TRIG_HIGH_t, both bounds inclusive. TRIG_LOW_t > TRIG_HIGH_t makes no
candidate.

Each trigger has a 16-bit prescaler counter. A candidate fires when the counter equals
TRIG_PRESCALE_t, and the counter then returns to 0. Otherwise the candidate increments the counter.
A trigger therefore fires on every (TRIG_PRESCALE_t + 1)th candidate, and TRIG_PRESCALE_t = 0
passes every candidate. The counter is cleared by a core reset and by every write to TRIG_CONFIG_t
or TRIG_PRESCALE_t. Each fire increments the 32-bit rate counter TRIG_RATE_t, which wraps. The
register values a decision uses, and the outcome of a write that meets a decision, are given in
the Tracklet trigger interface document, section Requests that meet.

For every sample that is decided, ``trig_valid`` is high for one cycle and ``trig_fire[t]``
carries the fire of trigger t with it. ``trig_fire`` is 0 in every other cycle.

Map memory
==========

Layout
------

A map set holds the 512 window codes of one vertex-z bin, and 16 sets fill the eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (8 x 256 x 32 = 65,536 bits = 16 x 512 x 8). Partition
q is served by SRAMs 2q and 2q+1. A word holds the codes of the four eta rings of one inner phi
column, ring e in byte e. For inner phi p, with k = (p - 32q) mod 4 and g = ((p - 32q) >> 2) the
group, the code is held in the following place.

==============  ===========================
Item            Value
==============  ===========================
SRAM            2q + (k >> 1)
port            k & 1
word address    {set[3:0], k & 1, g[2:0]}
byte            e
==============  ===========================

The bus address of a code is given in the Tracklet trigger interface document, section Map.

Rotation
--------

While the rotation runs, a free-running group counter steps through groups 0 to 7, and in every
cycle both ports of all eight SRAMs read group g of the current read set. The sixteen words
(512 bits) form the four 128-bit ``map_code`` inputs of the partitions, word k of partition q
coming from the SRAM and port of the table above. Port 1 is only ever read. The read schedule does
not depend on frame timing, and any eight consecutive reads contain every group exactly once.

Every port path has the same stages: the SRAM input register (drives address and chip select, no
reset), the SRAM, a capture register beside the SRAM on the rising edge after the read, two spine
registers and the partition's map input register. The group number and a valid bit travel beside
the words, one set for the words that move together. All sixteen paths have exactly the same number of stages, so the four words of a
partition arrive together under one ``map_group``.

Set sampling
------------

The read set is a property of a whole sample. MAP_SET is sampled in the cycle in which an
accepted frame_start beat is held in the frame input register, and the eight reads that feed that
sample all use the sampled set. Relative to the sample's edge 0 (section Pipeline and latency),
the frame_start beat is sampled at edge -7 and the
sample's reads are loaded into the SRAM input registers at edges -2 to 5, reaching the map input
register at edges 3 to 10. The read set therefore switches at edge -3, four edges after the
frame_start beat is sampled. Back to back samples use adjacent blocks of eight reads, so a set
change never splits a sample. The set-switch offset (four edges) is fixed by these stage counts
and changes with them.

Port 0 ownership
----------------

Port 0 serves the bus only in state PAUSED. In every other state it belongs to the rotation and a
map access is answered with ERROR without being performed. The state can leave PAUSED only through
a write to CONTROL, which the bridge handles one transfer at a time, so a map access and the
rotation never use port 0 in the same cycle.

Pipeline and latency
====================

Edges are counted from the edge that samples the sample's last beat at the frame pins (edge 0).
The latency is the number of core cycles to the edge that launches ``trig_valid``.

========  ======================================================================
Edge      Stage
========  ======================================================================
0         frame input register at the pins
1         feed register of each partition
2         partition input register
3         sample loaded into the read buffer
4 to 11   eight groups matched, one per cycle, inner counts and outer marks
          accumulated
12        outer popcount per class
13        partition result register, ``result_valid`` high after this edge
14        top result register
15        boundary merge and class sums
16        multiplicity
17        trigger sums and threshold compare
18        prescaler and output register, ``trig_valid`` launched
========  ======================================================================

The latency is 18 cycles against the limit of 20, a margin of two cycles, and the workload run of the
testbench measures 18 cycles and 8.0 cycles per sample (runs B2 and T27). The map input register
loads at edges 3 to 10 feed the matches accumulated at edges 4 to 11. The read buffer does not
change during edges 4 to 11, and the next sample can load it at edge 11 at the earliest, which is
exactly the back to back case. One sample is therefore accepted every eight cycles with no gap,
10 million samples per second.

Run control
===========

The run state is held in the core domain and shown in STATUS.state.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Code
     - State
     - Behaviour
   * - 0
     - PAUSED
     - Reset state. The rotation is stopped, port 0 is with the bridge and no frame_start is
       accepted. CONTROL.run = 1 leads to STARTING.
   * - 1
     - STARTING
     - The rotation runs and no frame_start is accepted. After exactly 16 cycles the state is
       RUNNING. CONTROL.run = 0 leads straight back to PAUSED at the next edge, also in the 16th
       cycle.
   * - 2
     - RUNNING
     - Samples are accepted. CONTROL.run = 0 leads to PAUSING.
   * - 3
     - PAUSING
     - No new frame_start is accepted. Every accepted sample is matched and decided with its own
       map reads. PAUSED follows after the decision of the last accepted sample, no later than
       that sample's edge 20 (counted as if it were intact). An accepted sample that broke may
       hold PAUSING until its edge 20. With no accepted sample in flight, PAUSING lasts one cycle.

A state change happens at the core edge after the CONTROL write that causes it. Setting run while
STARTING or RUNNING has no effect. Setting run again while PAUSING does not shorten the pause.
The block finishes pausing, is PAUSED for one cycle and then enters STARTING.

STARTING lasts 16 cycles. The six register stages from the group counter to the partition's map
input register plus one full rotation of eight groups need 14. The reads that feed a sample are
issued after its frame_start, so this length only guarantees that the map pipeline holds valid
codes before the first sample is accepted.

Pause and resume therefore take effect at sample boundaries. A sample is never cut by a pause, and
after a resume no sample is matched against an empty map pipeline.

Frames
======

``frame_start`` has meaning only together with ``frame_valid``. A sample is a frame_start beat
followed by seven valid beats without frame_start in consecutive cycles. Samples may follow back
to back or with gaps.

* A sample is accepted when the state is RUNNING in the cycle in which its frame_start beat is held
  in the frame input register. Only accepted samples are matched and decided.
* A sample breaks when ``frame_valid`` is low before its beat 7 or a new frame_start arrives in
  place of one of its beats 1 to 7. A broken sample is dropped whole, yields no decision and is
  counted in FRAME_ERRORS. This holds in every state, accepted or not.
* A frame_start that breaks a sample opens a new one, which is accepted when the state is RUNNING.
* Valid beats while no sample is open are ignored and not counted.
* ``frame_last`` is given to the partitions only with beat 7 of an intact accepted sample, so only
  intact samples load the read buffer.
* During a core reset the frame port ignores every beat. Beats are taken again from the third
  ``core_clk`` edge after ``core_rst_n`` rises, or the fourth when the reset synchronizer resolves
  late.

Clocks
======

=============  ========  ==========  ====================================
Clock          func      shift       Relation
=============  ========  ==========  ====================================
``core_clk``   12.5 ns   50 ns       enters at the notch's inner corner
``hclk``       20 ns     50 ns       asynchronous to ``core_clk``
=============  ========  ==========  ====================================

The two clocks meet only in the bridge. Every crossing ends at a synchronizer or at a held
register that is read only after a toggle has passed its synchronizer, so every crossing path is
bounded to one core period (12.5 ns) instead of being timed. A toggle takes more than two periods
of the receiving clock (25 ns or more) to pass, so the held registers have settled long before they
are read.

=================================  ===============  ========  ===================================
Crossing                           Direction        Stages    Effect at the far end
=================================  ===============  ========  ===================================
request toggle                     hclk to core     3         starts one transfer
acknowledge toggle                 core to hclk     3         ends the transfer
fabric reset level (``hresetn``)   hclk to core     2         synchronous clear of the core end
core reset level (core_srst_n)     core to hclk     2         synchronous clear of the fabric end
=================================  ===============  ========  ===================================

Requests and acknowledges have one more stage than the reset levels. A reset clears a toggle no
earlier than the reset level starts crossing, so the far end always sees the reset before it sees
the toggle change that the reset caused, and never takes that change for a transfer.

Bridge timing
-------------

The fabric end samples a transfer at edge H0 of ``hclk`` and drives HREADYOUT low. A read changes
the request toggle at H0. A write first captures its data and changes the toggle at H1. The core
end sees the change at its third stage and performs the access at the next core edge (A0), where
it also decodes the address and size. Register reads and writes, map writes (loaded into the SRAM
input registers) and refused accesses are acknowledged at A0. A map read passes the SRAM input
register (A0), the SRAM edge (A1) and the capture register (A2), and is acknowledged with its data
held at A3. The fabric end drives the response in the cycle after the acknowledge reaches its
third stage, so the transfer ends at the following ``hclk`` edge. Only a transfer sampled while
the fabric end sees the core in reset is answered without crossing.

The worst case takes each first synchronizer stage as missing the nearest edge, so each crossing
costs up to one full period of the receiving clock plus its remaining stages. The worst map read
runs as follows.

=============================================  ====================
Step                                           Worst case after H0
=============================================  ====================
request toggle changes (H0)                    0 ns
third core stage                               37.5 ns
access performed (A0)                          50 ns
data held, acknowledge toggles (A3)            87.5 ns
first ``hclk`` stage                           100 ns
third ``hclk`` stage, response driven          140 ns
transfer ends                                  160 ns
=============================================  ====================

=====================================================  ============
Transfer                                               Wait states
=====================================================  ============
register read                                          5
register write, map write                              6
map read                                               7
ERROR after crossing (read, write)                     5, 6
core reset seen during a transfer (ERROR)              7
core in reset when the transfer is sampled (ERROR)     0
=====================================================  ============

Wait states are the data-phase cycles with HREADYOUT low before the response. The two cycles of an
ERROR response follow them and are not counted. A core reset that follows an acknowledge can reach
the fabric end in the same cycle as the acknowledge. The reset then wins, and the transfer gets
ERROR after the 7 wait states of a map read. The maximum number of wait states is therefore 7, five
below the bound of 12 that the bridge design must keep. These counts follow from the stage counts
above and must be rechecked whenever a bridge stage changes.

Resets
======

``core_rst_n`` and ``hresetn`` are active low and asserted asynchronously.

==================  ==================  ===============================================================
Reset               Form                Used by
==================  ==================  ===============================================================
``hresetn``         pin, direct         every ``hclk`` register, asynchronous clear and timed release
core_arst_n         ``reset_sync``      core registers in general, asynchronous assertion, release after
                                        two ``core_clk`` edges
core_srst_n         ``sync_2ff``        synchronous clear of logic that feeds the SRAM input registers,
                                        of the bridge's core end and of the partitions
``rst_n``           register            core_srst_n delayed by one register, synchronous clear in
                                        the partition
==================  ==================  ===============================================================

``hresetn`` is released in step with ``hclk``, as AHB-Lite requires, so the fabric side uses it
without a synchronizer and a transfer in the first ``hclk`` cycle after the release is served.
Every clock gate is enabled while its domain is in reset, so a gated bank with a reset value is
cleared as well. Those are the configuration registers, the counters, the state, and every valid
or strobe flag. Banks that only carry data have no reset value and are loaded before they are
read: the bridge's transfer registers, the frame feed, the SRAM input and capture registers, the
map codes, the merged sums and the multiplicity and inner-count registers at the top, and the
window hits, group flags, outer accumulator, inner counter and result fields in the partition.
Their contents between a reset and their first load are undefined, and no output depends on them
before then. A partition's result fields are defined only with its ``result_valid``.

Synchronized assertion
----------------------

An asynchronous clear of a register that feeds an SRAM input register could change an address,
strobe or data bit in the middle of a cycle and write a wrong word. For that reason every register
whose output reaches an SRAM input register (address, chip select, write enable, write mask, write
data) or an SRAM-input clock gate through combinational logic alone is cleared synchronously by
core_srst_n. These are the run state as seen by the SRAM port multiplexer, the read set, the group
counter, the map write strobe and the bridge's request capture. Registers further back, such as
CONTROL.run and MAP_SET, clear asynchronously, because a register stands between them and the SRAM
inputs. The SRAM input registers have no reset. They are loaded in every cycle from the cleared
logic, so chip select and write enable go inactive at the first edge after the clear.

Both ends of the bridge are cleared the same way. The core end clears its previous-request register
and its acknowledge toggle synchronously while either the core reset or the synchronized fabric
reset is low, and then ignores the request toggle. The fabric end answers every pending or new
transfer with ERROR and clears its request toggle and previous-acknowledge register synchronously
while the synchronized core reset is low. The held address, write data, size and write flag
(fabric side) and the held read data and error flag (core side) have no reset, and their clock
gates are closed while their own domain is in reset.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - core alone
     - Every core register is cleared, including the control registers and the partitions. The state
       is PAUSED after the release. The frame port ignores beats, ``trig_valid`` and ``trig_fire``
       are 0 from the assertion on, and bus transfers are answered with ERROR. SRAM contents are
       kept.
   * - fabric alone
     - The fabric end of the bridge is cleared and the core end of the bridge follows. Triggering
       continues undisturbed, and no register or map word changes except through a write that had
       already reached the core end.

Outcome of a cut transfer
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``hresetn``
     - The transfer is abandoned, since the master is reset as well. A write whose request was taken
       by the core end (A0) is performed whole from the held registers. Otherwise it is not
       performed.
   * - ``core_rst_n``
     - The transfer is answered with ERROR. Core registers are reset anyway. A map write is performed
       whole or not at all, because its fields reach the SRAM in one load of the SRAM input
       registers, and every other SRAM word is kept.

After ``core_rst_n`` rises, core_srst_n is released within two core cycles (25 ns) and the fabric
end sees the release at most two ``hclk`` edges (40 ns) later, 65 ns or four ``hclk`` cycles in
all. The window in which the Tracklet trigger interface document, section Requests that meet,
still allows ERROR is longer by six cycles.

Minimum reset length
--------------------

Each reset must stay low long enough that every clock, pipeline and handshake it clears has been
cleared before either domain acts again. The derivation assumes both clocks running and a first
synchronizer stage that misses the nearest edge.

=========================================================================  ==========
Core reset, event after ``core_rst_n`` falls                               Worst case
=========================================================================  ==========
asynchronous clears, ``trig_valid`` and ``trig_fire`` low                  at once
core_srst_n low (two core stages)                                          25 ns
synchronous clears of SRAM-input logic and the bridge's core end           37.5 ns
partitions cleared (two ``rst_n`` registers, then the clearing edge)       62.5 ns
fabric end sees the core reset (two ``hclk`` stages)                       65 ns
fabric end clears its request toggle                                       85 ns
cleared acknowledge toggle at the fabric end's third stage                 97.5 ns
cleared request toggle at the core end's second stage                      110 ns
=========================================================================  ==========

The request synchronizer's first two stages have no reset, so the request toggle that the fabric
end clears at 85 ns still passes them, up to 25 ns more, before it reaches ``request_seen``'s input
at 110 ns. After ``core_rst_n`` rises, ``request_seen`` samples again once core_srst_n is released,
no earlier than 25 ns later. The fabric end takes transfers to the core again no earlier
than 32.5 ns later, because core_srst_n needs at least one core period and the fabric end's
synchronizer at least one ``hclk`` period. The cleared request
toggle must be in place by the first time and the cleared acknowledge toggle by the second, so the
reset must be low for at least 110 - 25 = 85 ns and 97.5 - 32.5 = 65 ns, seven core cycles. The
minimum is set to 16 ``core_clk`` cycles (200 ns), a margin of 115 ns.

=========================================================================  ==========
Fabric reset, event after ``hresetn`` falls                                Worst case
=========================================================================  ==========
fabric side cleared (request toggle, previous acknowledge, stages)         at once
core end sees the fabric reset (two core stages)                           25 ns
core end clears its acknowledge toggle and previous request                37.5 ns
=========================================================================  ==========

The fabric end's acknowledge stages sample again from the first ``hclk`` edge after the release,
so the cleared acknowledge toggle must be stable by then. This needs 37.5 ns, two ``hclk``
cycles. The minimum is set to 8 ``hclk`` cycles (160 ns), a margin of 122.5 ns.

Scan
====

Full scan covers both domains, with separate chains of at most 600 flops each. Clock gates take
``scan_en`` as their test enable. In shift mode ``test_mode`` takes every reset pin around its
``reset_sync``, so the synchronizer flops can sit in the chains without resetting their domain
while a pattern shifts. Both reset pins are held high during shift.

=======  ===============  ===============================================  =================
Mode     ``test_mode``    ``scan_en``                                      Clocks
=======  ===============  ===============================================  =================
func     0                0                                                12.5 ns and 20 ns
shift    1                1                                                both 50 ns
=======  ===============  ===============================================  =================

===========================  ==========  ==========  ==================  =========================
Chains                       Clock       Count       Pins                Flops per chain
===========================  ==========  ==========  ==================  =========================
partition q                  core_clk    4           ``[4q+3:4q]``       435 (C3)
top core domain              core_clk    8           ``[23:16]``         554, 553 on ``[23]`` (C3)
top fabric domain            hclk        1           ``[24]``            96 (C3)
===========================  ==========  ==========  ==================  =========================

Pins are ``scan_in[24:0]`` and ``scan_out[24:0]``. The partition's chains run straight through
the top to their pins. The RTL ties every ``scan_out`` to 0 until the flow stitches the chains.

Flop counts
-----------

The counts below follow from the register stages of this specification. The built partition has
1,740 flops (P7), and the built top has 4,431 in the core domain and 96 in the fabric domain, 4,527 in
all (C3).

==========================================================  ======
Partition                                                   Flops
==========================================================  ======
boundary input registers (``rst_n``, frame 197, map 132)    330
write and read buffers (2 x 416)                            832
outer accumulator                                           288
inner count accumulators                                    24
popcount register (counts and flags)                        112
result register                                             113
control                                                     about 20
total                                                       about 1,720
==========================================================  ======

==========================================================  ======
Top core domain                                             Flops
==========================================================  ======
frame input register and framing                            about 205
feed registers (4 x 197)                                    788
SRAM input registers (8 x 55)                               440
capture and two spine stages (3 x 512)                      1,536
group tags, valid tags and read flags                       about 70
top result registers (4 x 113)                              452
class sums and multiplicity                                 about 100
trigger units (8 x about 100)                               about 800
run control, counters, bridge core end                      about 190
total                                                       about 4,580
==========================================================  ======

The group and valid tags are shared by the words that travel together, one set beside the SRAM
input registers and the macros and one set per partition in each later stage. With a tag on every
one of the sixteen words the top's core domain would need about 4,830 flops, more than eight chains
of 600 can hold. The planned 4,580 flops give about 575 a chain, a margin of 4%. The built 4,431
give 553 to 554 a chain, a margin of 7.7% (C3), and each partition chain holds 435 of its 1,740 flops,
a margin of 27.5% (C3).

Floorplan
=========

Outline and placement
---------------------

The top outline is an L with a notch at the northeast corner, 40% of the width by 40% of the
height, which holds the link receiver. The plan started from 2,450 x 2,350 um with a notch of
980 x 940 um and a 560 um partition. Trial placement gave a partition of 443.44 x 443.36 um (run P2)
and 228,000 um² of top standard cells (run T1), so the outline is 2,250 x 2,160 um with a notch of
900 x 864 um, sized for 45% utilization. Both outlines are fixed at RTL freeze.

The four partitions form one row along the south edge, q0 to q3 from west to east, all in
orientation R0, with plain channels of at most 30 um between them. The channel is the widest value
up to 30 um that keeps every partition on the met2 track grid (29.90 um), and the row takes
4 x 443.44 + 3 x 29.90 = 1,863.5 um of the 2,250 um width. Their signal pins face a
logic band, the spine, that runs the full width above them and holds the feed registers, the last
map stages, result collection, boundary merge, multiplicity and triggers.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - SRAMs
     - Position
     - Partition
   * - 0, 1
     - west bank, west column, lower two rows
     - q0
   * - 2, 3
     - west bank, east column, lower two rows
     - q1
   * - 4, 5
     - west bank, top row
     - q2
   * - 6, 7
     - side by side under the notch, reaching west past its inner corner
     - q3

Six SRAMs form a bank of two columns by three rows west of the notch, above the spine. Two SRAMs of
479.78 um with their halos need 1,020 um and do not fit in the 900 um under the notch (980 um as
planned), so the pair 6 and 7 reaches west past the notch's inner corner. A logic strip runs along
both notch edges and meets at the inner corner. It holds the frame input registers and the top of
the clock trunk, and it reaches the spine through the corridor between the west bank and SRAM 6. The
bridge sits at the west end of the spine.

Port 0 of an SRAM has its data, mask and clock pins on the south face and most of its address and
control on the west edge. Port 1 has its data and clock on the north face and its address and
control on the east edge and part of the south face. Every SRAM therefore has a 15 um halo and a
routed channel on every face with pins, with the capture registers beside those channels. The
capture register sits beside the SRAM because a read data pin drives at most 27.6 fF. All SRAMs
keep orientation R0, so all sixteen port paths meet the same pin faces.

The macros are placed by script at the following origins, their lower left corners in the final
database of the run named beside each. The partition row is centred in the core in steps of 473.34 um.

================  ==========================  =========
Macro             Origin (um)                 Serves
================  ==========================  =========
``u_quadrant0``   (193.20, 10.88) (C3)        q0
``u_quadrant1``   (666.54, 10.88) (C3)        q1
``u_quadrant2``   (1,139.88, 10.88) (C3)      q2
``u_quadrant3``   (1,613.22, 10.88) (C3)      q3
SRAM 0            (60.26, 783.20) (T13)       q0
SRAM 1            (60.26, 1,245.50) (T13)     q0
SRAM 2            (599.84, 783.20) (T13)      q1
SRAM 3            (599.84, 1,245.50) (T13)    q1
SRAM 4            (60.26, 1,707.80) (T13)     q2
SRAM 5            (599.84, 1,707.80) (T13)    q2
SRAM 6            (1,200.60, 824.60) (T13)    q3
SRAM 7            (1,740.18, 824.60) (T13)    q3
================  ==========================  =========

The SRAM is 479.78 x 397.5 um. The row pitch of the bank, 462.3 um, is the SRAM height plus a 60 um
channel rounded up to the 6.9 um grid on which the SRAMs' met4 pins route, and the columns are 60 um
apart (59.8 um on the met2 grid). The spine between the partitions' north edge (y 454.24) and the
lowest bank row (y 783.20) is 329 um high, 314 um below the SRAM halo. The corridor between the east
column and SRAM 6 is 120.98 um wide, 90.98 um free of halos, and the strip between SRAMs 6 and 7 and
the notch's core edge is 63.9 um high (T13).

Pins
----

=====================  ============================================================  =====
Side                   Pins                                                          Count
=====================  ============================================================  =====
notch, west edge       ``frame_valid``, ``frame_data[95:0]``                         97
notch, south edge      ``frame_start``, ``frame_data[191:96]``, ``core_clk`` at      98
                       the inner corner
south                  ``trig_valid``, ``trig_fire[7:0]`` in the q1 to q2 channel,   41
                       ``scan_in``/``scan_out[15:0]`` beside their partitions
west                   AHB-Lite, ``hclk``, ``hresetn``, ``core_rst_n``,              121
                       ``test_mode``, ``scan_en``, ``scan_in``/``scan_out[24:16]``
=====================  ============================================================  =====

Pins on the south edge and the notch's south edge are on met2, pins on the west edge and the notch's
west edge on met3. Their positions are listed in the Tracklet trigger integration notes, section
Pins. The top has 357 signal pins. The partition has 453 ports (336 inputs and 117 outputs). Its
signal pins are on met2 along its north edge, its clock pin at the middle of that edge. At two met2
tracks (0.92 um) per pin they take 417 um of the 443 um edge. On met4 they would need 833 um, and
met5 cannot reach them through the partitions and SRAMs below it, so met5 carries power only.

Routing layers
--------------

The partition routes on met1 to met4, with power on met4. The top routes on met1 to met5, with
power on met4 and met5.

Utilization
-----------

================  ===========================================================================  ======
Block             Definition                                                                   Start
================  ===========================================================================  ======
partition         standard-cell area / core area                                               50%
top               (top standard-cell area + partition footprints) / (core area - SRAM          45%
                  footprints with their halos)
================  ===========================================================================  ======

On the planned outline the L covers 4,836,300 um². The eight SRAMs with 15 um halos take
8 x 509.78 x 427.5 = 1,743,400 um², leaving 3,092,900 um². The four partitions take
4 x 560 x 560 = 1,254,400 um², so 45% allows 137,400 um² of top standard cells, about 14 um² for
each of the 10,000 planned cells. With 40 um halos the same cells would give 51.6%, which is why
the halos are 15 um. The planned partition, 16,000 cells at 50% in 560 x 560 um, allows about
9.8 um² a cell.

On the built outline the core L covers 3,990,940 um². Less the SRAMs with halos it leaves
2,247,490 um². The four partitions take 4 x 443.44 x 443.36 = 786,400 um², and with 218,070 um² of
placed top cells the utilization is 44.7% (run T2). Routed, the top holds 319,368 um² of standard
cells, 49.2% by the same formula (T27). The partition holds 98,837 um² placed, 53% of its
187,004 um² core (P2), and 104,931 um² routed, 56.1% (P7).

Clock tree
==========

``core_clk`` enters at the notch's inner corner. A trunk, placed by script, runs down the strip to
the spine and along it to each partition's clock pin. The trunk lengths to q0 to q3 are about
1.97, 1.38, 0.89 and 1.48 mm, so every branch is padded to q0's arrival and all four partition pins
see the same arrival. The top's leaf trees, SRAM clocks included, are built against the
partition's own insertion delay from its timing view, so top registers and partition flops are
clocked together.

==============================================================  ==========
Limit, measured flat from ``core_clk`` to every flop and SRAM    Value
clock pin
==============================================================  ==========
insertion delay                                                 6.0 ns
skew                                                            0.8 ns
hold buffers                                                    under 8% of standard-cell area
==============================================================  ==========

Hold is fixed by balancing first and buffers second. The paths that decide hold at ff are the map
bits, the frame feed and the results crossing between the top's registers and the partitions'.

Measured flat on the extracted databases of both levels, the top's own flops and SRAM clock pins
arrive at 5.427 to 6.257 ns at ss and the flops of the four placements at 5.666 to 6.210 ns (run C7 on
the top of run T27). The insertion delay is therefore 6.257 ns and the skew 0.829 ns at ss, over the
limits by 0.257 and 0.029 ns, and 2.230 and 0.322 ns at ff (C7). The clock pins of the four placements
lie within 0.183 ns of each other (C7), so the trunk balance holds. The latest are the gated output
registers of the spine, which the tree pads by up to five buffers ahead of their gate, and the partitions'
latest flops, 1.98 ns inside their clock pins. Before the global router was kept out of the partitions'
columns the boundary-merge leaves reached 6.929 ns (C3 on run T19). Six methods were tried (runs T5, T11,
T12, T19, T22 and T26). The arrivals per placement and per SRAM are listed in the Tracklet trigger
integration notes, section Clocks, from run C7. Hold buffers take 1.70% of the standard-cell area of both
levels (C7), and hold across every partition boundary meets, worst +0.386 ns at ss and +0.099 ns at ff
out of ``u_quadrant3`` (C7).

Power
=====

The partition grid has met1 rails and met4 straps, with its supply pins on met4. The top has met4
and met5 straps, connects each partition from met5 and reaches the SRAMs' met4 rings from met5.

Static IR drop is limited to 3% per rail, shared as 1% inside the partition and 2% at the top,
because the drops of the two levels add (16 mV and 32 mV at 1.60 V). The top's IR analysis counts
5 mW for each SRAM with both ports reading every cycle (40 mW for eight), and it must load each
partition's supply pins with that partition's own power on the workload activity. A partition
without that load would show no drop at the top. The sum of the top's drop at a partition's supply
pins and the partition's own drop must stay within 3% on each rail.

The top drops 0.321% at most (run T27), with each partition loaded with the 11.40 mW of its own
workload run (P10). Its worst point lay at SRAM 2 in run T13. The partition drops 0.008% on each rail
(P10), so the two levels together drop 0.329% on VDD and 0.318% on VSS (C7), a margin of 2.67% on the
3% limit. Both drops rest on the SRAM power assumed above and are estimates.

Constraints
===========

Budgets are measured against the mean clock arrival at the registers of the layout, with a setup
uncertainty of 0.375 ns and a hold uncertainty of 50 ps, at ss 1.60 V 100 C with 5% OCV and hold
also at ff.

Top ports
---------

==================  ==========  ==========  ==========  =============================================
Ports               Clock       Max         Min         Margin inside
==================  ==========  ==========  ==========  =============================================
frame inputs        core_clk    5.0 ns      0.0 ns      7.125 ns from pin to frame input register
trigger outputs     core_clk    6.25 ns     0.0 ns      5.875 ns from register clock to pin
AHB-Lite, hresetn   hclk        9.0 ns      0.0 ns      10.625 ns on each side
scan ports          shift       20.0 ns     0.0 ns      29.625 ns on each side
``core_rst_n``      none        12.5 ns     none        bounded delay to its synchronizers
==================  ==========  ==========  ==========  =============================================

The trigger outputs are the tightest, with clock-to-output and the route from the spine through
the q1 to q2 channel to the south edge inside 5.875 ns. Because the minimum input delays are 0,
the frame and AHB-Lite input paths need hold delay up to the skew of their capture registers.

SRAM read
---------

Read data appears after the falling edge, so it has half a cycle to the capture register. Of
6.25 ns, the setup uncertainty leaves 5.875 ns for the SRAM's delay after the falling edge (0.34 to
0.48 ns in the typical view), the wire to the capture register and its setup. The SRAM has a
typical view only, so its delays are derated by 10% instead of 5%, and every SRAM-path figure is
an estimate. With the capture registers placed beside the data pins the worst read had +5.02 ns at ss
on placement parasitics (run T3), and no read path is among the failing endpoints of the routed top
(T13).

Partition port budgets
----------------------

The partition port budgets are given here, and one set holds in all four placements. Every
partition port is registered on both sides of the boundary, so each side gets half the cycle. The
constraints use the following values, against the partition's mean clock arrival.

=================================  =======  ==========  ==========  =========================
Ports                              Mode     Max         Min         Inside the partition
=================================  =======  ==========  ==========  =========================
frame, map, ``rst_n`` inputs       func     6.25 ns     0.0 ns      5.875 ns pin to register
result outputs                     func     6.25 ns     0.0 ns      5.875 ns register to pin
``scan_in``, ``scan_out``          func     6.25 ns     0.0 ns
``scan_in``, ``scan_out``          shift    20.0 ns     0.0 ns      29.625 ns
functional ports                   shift    25.0 ns     0.0 ns
=================================  =======  ==========  ==========  =========================

Outside, the spine register's clock-to-output, up to 0.6 mm of wire to the north edge and the
0.8 ns skew allowance take about 2.3 ns at ss, a margin of about 3.95 ns on the 6.25 ns budget.
Inside, up to 1.1 mm from the pin to its register takes about 1.7 ns, a margin of about 4.2 ns on
5.875 ns. The minimum is 0 ns. The plan had -0.3 ns, so that the top's registers could lead the
partition's mean clock arrival by 0.3 ns, but with it every one of the 443 functional ports of the
placed partition missed hold by up to 0.25 ns and repair added 443 buffers (run P2). Hold across the
boundary is therefore the top tree's task, which builds its leaves against the partition's insertion
delay. The scan ports run straight to the top's pins and keep the top's shift budget.

Measured flat, every path across a partition boundary meets setup, worst +6.064 ns at ss (out of
``u_quadrant0``), but hold misses out of ``u_quadrant0`` to ``u_quadrant2``, worst -0.338 ns at ss
(out of ``u_quadrant0``) and -0.150 ns at ff (out of ``u_quadrant1``) (C3). The partition alone meets
its output budgets with +3.402 ns of setup at ss and +0.217 ns of hold at ff (P7). The figures of each
placement are in the Tracklet trigger integration notes, section Partition budgets.
