==========================
Tracklet trigger interface
==========================

``tracklet_trigger`` takes sample beats and gives trigger decisions on ``core_clk``, and is
controlled through a 32-bit AHB-Lite slave on ``hclk``. The two clocks are asynchronous. Function,
timing derivations and reset lengths are in the Tracklet trigger specification, which this document
cites by section.

Top ports
=========

Every input is sampled, and every output changes, at the rising edge of its clock.

=================  ===  =====  ==========  ==========================================================
Port               Dir  Width  Clock       Meaning
=================  ===  =====  ==========  ==========================================================
``core_clk``       in   1                  core clock, 80 MHz
``core_rst_n``     in   1      none        core reset, active low, asynchronous
``hclk``           in   1                  fabric clock, 50 MHz
``hresetn``        in   1      hclk        fabric reset, active low, asserted asynchronously and
                                           released in step with ``hclk``
``frame_valid``    in   1      core_clk    beat valid
``frame_start``    in   1      core_clk    beat 0 of a sample, meaningful only with ``frame_valid``
``frame_data``     in   192    core_clk    beat data, laid out as in the specification, section
                                           Chip numbering and beats
``trig_valid``     out  1      core_clk    one-cycle pulse for each decided sample
``trig_fire``      out  8      core_clk    bit t is the fire of trigger t, valid with
                                           ``trig_valid`` and 0 otherwise
``ahb_hsel``       in   1      hclk        slave select
``ahb_haddr``      in   16     hclk        byte address
``ahb_htrans``     in   2      hclk        transfer type
``ahb_hwrite``     in   1      hclk        1 for a write
``ahb_hsize``      in   3      hclk        transfer size, 0 byte, 1 halfword, 2 word
``ahb_hburst``     in   3      hclk        ignored
``ahb_hprot``      in   4      hclk        ignored
``ahb_hmastlock``  in   1      hclk        ignored
``ahb_hwdata``     in   32     hclk        write data, in the data phase
``ahb_hready``     in   1      hclk        the bus's ready, high when the previous transfer ends
``ahb_hreadyout``  out  1      hclk        low during wait states and the first ERROR cycle
``ahb_hresp``      out  1      hclk        1 for ERROR
``ahb_hrdata``     out  32     hclk        read data
``test_mode``      in   1      static      1 in shift mode, takes every reset pin around its
                                           synchronizer
``scan_en``        in   1      static      scan enable and test enable of every clock gate
``scan_in``        in   25     shift       chain inputs, bits 4q+3 to 4q to partition q
``scan_out``       out  25     shift       chain outputs, 0 until the chains are stitched
=================  ===  =====  ==========  ==========================================================

Frame port and trigger outputs
------------------------------

A beat is taken at every ``core_clk`` edge with ``frame_valid`` high. Which beats form a sample,
which samples are accepted and when a sample counts as broken is given in the specification,
section Frames. Every accepted intact sample gives exactly one ``trig_valid`` pulse, at the latency
given in the specification, section Pipeline and latency. Decisions come in the order of the
samples. Broken samples and samples not accepted give none.

Partition ports
===============

Every port of ``quadrant_matcher`` is synchronous to ``core_clk`` and is registered at the
partition boundary, with no logic between port and flop.

=================  ===  =====  =========================================================================
Port               Dir  Width  Meaning
=================  ===  =====  =========================================================================
``core_clk``       in   1      clock
``rst_n``          in   1      reset, active low, synchronous (clears at the edge)
``scan_en``        in   1      scan enable, test enable of the clock gates
``scan_in``        in   4      chain inputs, stitched by the flow
``scan_out``       out  4      chain outputs, 0 in RTL
``frame_valid``    in   1      beat valid
``frame_slot``     in   3      (b - 2q) mod 8 for beat b
``frame_last``     in   1      beat 7 of an intact accepted sample, loads the read buffer
``frame_data``     in   192    beat data, laid out as ``frame_data`` at the top
``map_valid``      in   1      ``map_code`` valid
``map_group``      in   3      group g of the codes
``map_code``       in   128    word k at [32k+31:32k], code of inner chip (32q+4g+k, e) at
                               [32k+8e+7:32k+8e]
``result_valid``   out  1      high for one cycle per sample
``inner_count``    out  24     class c at [6c+5:6c], matched inner chips (0 to 32)
``outer_count``    out  24     class c at [6c+5:6c], matched outer chips of phi 64q+4 to 64q+59
                               (0 to 56)
``edge_low``       out  16     outer phi 64q to 64q+3, bit 4(phi - 64q) + eta
``edge_high``      out  16     outer phi 64q+60 to 64q+63, bit 4(phi - 64q - 60) + eta
``halo_low``       out  16     outer phi 64q-4 to 64q-1, bit 4(phi - 64q + 4) + eta
``halo_high``      out  16     outer phi 64q+64 to 64q+67, bit 4(phi - 64q - 64) + eta
=================  ===  =====  =========================================================================

The halo phi values are taken modulo 256. The partition matches whichever group ``map_group``
names, and each of the eight groups arrives exactly once in the eight cycles that match a sample.
Those are the eight cycles after the cycle of ``frame_last``. A cycle among them with ``map_valid``
low contributes no match. ``result_valid`` rises 11 cycles after the edge that takes ``frame_last``
into the boundary register (edges 2 and 13 of the specification, section Pipeline and latency).

``frame_last`` comes at least eight cycles after the previous one, which the top's framing
guarantees. A ``frame_last`` that comes sooner restarts the eight groups with the last beat
written to each slot, and the sample before it gives no result. ``rst_n`` is taken into the boundary register like every other input, so the
partition is cleared at the edge after the one that samples ``rst_n`` low, and ``result_valid`` is 0
from then until the first result after the release.

AHB-Lite slave
==============

Transfers
---------

A transfer is sampled at an ``hclk`` edge where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are all 1. NONSEQ and SEQ are treated alike, and each beat of a burst is a single transfer. IDLE
and BUSY transfers, and cycles with ``ahb_hsel`` low, get a zero-wait OKAY response. The slave
handles one transfer at a time, in bus order.

Every sampled transfer is carried to the core domain and answered when the core has performed or
refused it. ``ahb_hreadyout`` is low until then. An OKAY ends with ``ahb_hreadyout`` high and
``ahb_hresp`` low. An ERROR takes two cycles, first ``ahb_hreadyout`` low with ``ahb_hresp`` high,
then both high. A transfer answered with ERROR has no effect, except a map write cut by a core reset,
which may have been performed (section Requests that meet). ``ahb_hrdata`` is valid only in the last
cycle of an OKAY read.

Wait states
-----------

Wait states are the data-phase cycles with ``ahb_hreadyout`` low before the response, and the two
cycles of an ERROR response follow them. A transfer takes at most 7 wait states, whatever its target
or response and also when a core reset cuts it. The derivation and the count for each kind of
transfer are in the specification, section Bridge timing.

ERROR responses
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Addresses or condition
   * - unmapped address
     - 0x001C to 0x00FF, 0x0114 to 0x011F + 0x20t, 0x0200 to 0x1FFF, 0x4000 to 0xFFFF
   * - register access of the wrong size
     - ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` not 0
   * - map access of the wrong size
     - ``ahb_hsize`` above 2, a halfword at an odd address, a word not on a word boundary
   * - map access outside PAUSED
     - state not PAUSED at the core edge that would perform it
   * - core domain in reset
     - the fabric end sees the core reset when the transfer is sampled or while it waits

Registers
=========

Registers are 32 bits wide at byte addresses in ``ahb_haddr[15:0]``, little endian. Bits not
listed read 0 and ignore writes. Every register takes its reset value at a core reset and keeps it
through a fabric reset. A write changes all bits of a register in one core cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 8 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CONTROL
     - RW
     - 0
     - [0] run
   * - 0x0004
     - MAP_SET
     - RW
     - 0
     - [3:0] set used by samples accepted from now on
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [1:0] state, 0 PAUSED, 1 STARTING, 2 RUNNING, 3 PAUSING
   * - 0x000C
     - FRAME_ERRORS
     - RO, write clears
     - 0
     - [15:0] broken samples, saturates at 0xFFFF
   * - 0x0010
     - SAMPLE_COUNT
     - RO, write clears
     - 0
     - [31:0] decided samples, wraps
   * - 0x0014
     - RATE_CLEAR
     - WO, reads 0
     - 0
     - [7:0] bit t clears TRIG_RATE_t
   * - 0x0018
     - INFO
     - RO
     - 10
     - [3:0] ``WINDOW_COLUMNS`` as built
   * - 0x0100 + 0x20t
     - TRIG_CONFIG_t
     - RW
     - 0
     - [3:0] class mask, [4] source, [31] enable
   * - 0x0104 + 0x20t
     - TRIG_LOW_t
     - RW
     - 0
     - [9:0] low threshold
   * - 0x0108 + 0x20t
     - TRIG_HIGH_t
     - RW
     - 0
     - [9:0] high threshold
   * - 0x010C + 0x20t
     - TRIG_PRESCALE_t
     - RW
     - 0
     - [15:0] prescale
   * - 0x0110 + 0x20t
     - TRIG_RATE_t
     - RO
     - 0
     - [31:0] fires of trigger t, wraps

Here t is the trigger number, 0 to 7. The source bit of TRIG_CONFIG_t selects the count that
trigger t sums over its class mask: 0 for mult_c and 1 for inner_c (Tracklet trigger
specification, section Triggers). Bits 30 to 5 of TRIG_CONFIG_t are ignored on a write and
read 0.

Side effects
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Effect
   * - CONTROL
     - Writing run = 1 in PAUSED starts triggering, run = 0 pauses it. The state changes at the
       core edge after the write, following the specification, section Run control.
   * - MAP_SET
     - Takes effect from the next accepted sample, for the whole sample. A read returns the value
       written last, not the set in use.
   * - FRAME_ERRORS, SAMPLE_COUNT
     - A write clears the counter whatever the data.
   * - RATE_CLEAR
     - A write with bit t set clears TRIG_RATE_t. Bits written 0 leave their counters alone.
   * - TRIG_CONFIG_t, TRIG_PRESCALE_t
     - A write also clears the prescaler counter of trigger t.
   * - TRIG_LOW_t, TRIG_HIGH_t
     - A write leaves the prescaler counter of trigger t as it is.
   * - STATUS, INFO, TRIG_RATE_t
     - A write is ignored and answered with OKAY.

Map
===

The map codes occupy 0x2000 to 0x3FFF. The code of inner chip (phi, eta) in set s is the byte at
0x2000 + 0x200 s + 4 phi + eta, for s 0 to 15, phi 0 to 127 and eta 0 to 3. A word at
0x2000 + 0x200 s + 4 phi holds the four eta rings of one phi column, ring e in byte lane e. The map
accepts aligned byte, halfword and word transfers, only in state PAUSED. A read returns the whole
word on ``ahb_hrdata``, so the addressed lanes carry the addressed codes. A write changes only the
addressed bytes. The map is not reset. It is undefined after power-up and keeps its contents
through both resets.

To change a map, software clears CONTROL.run, reads STATUS until it shows PAUSED, writes the map
and sets CONTROL.run again.

Requests that meet
==================

A decision uses the register values present before its compare edge (edge 17, edge 18 for the
prescaler, counted as in the specification, section Pipeline and latency), and a register access uses the values present before the core edge that performs it.
Because the bus is asynchronous to the core, a bus transfer and a frame event have no fixed order.
An effect is guaranteed for every core event that follows the end of the transfer's response.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - map access and the rotation on port 0
     - They never share port 0. The access is judged by the state before the core edge that
       performs it. In PAUSED it is performed, otherwise it gets ERROR and the SRAMs and decisions
       are unchanged.
   * - map write and the rotation's reads on port 1 of the same SRAM
     - Never at one edge. Port 1 reads only outside PAUSED and port 0 writes only in PAUSED. Both
       pass the same input register stage, so a write performed in the last PAUSED cycle reaches the
       SRAM one edge before the first rotation read.
   * - map write, then a map read of the same word
     - The read returns the written bytes and the old contents of the other bytes, because transfers
       are performed one at a time in bus order and a write reaches the SRAM before its response
       ends.
   * - register access while STARTING, RUNNING or PAUSING
     - Performed normally.
   * - MAP_SET write and a running sample
     - A sample uses the MAP_SET value present in the cycle in which its frame_start beat is held in
       the frame input register. A sample never mixes two sets. A frame_start beat sampled after the
       write's response has ended uses the new set.
   * - CONTROL write and a frame_start beat
     - The beat is accepted when the state is RUNNING in the cycle in which it is held in the frame
       input register.
   * - run set again during PAUSING
     - PAUSING finishes, PAUSED lasts one cycle and STARTING follows. A map access performed in that
       cycle is served like any other in PAUSED.
   * - TRIG_CONFIG_t, TRIG_LOW_t or TRIG_HIGH_t write and a decision
     - The compare uses the values present before edge 17. Either old or new values are used, never
       a mix of two writes' bits. Enable, mask and source come from one TRIG_CONFIG_t value, so a
       decision never sums with the new source over the old mask or the reverse.
   * - TRIG_CONFIG_t or TRIG_PRESCALE_t write and a candidate at the prescaler
     - The candidate is judged with the old TRIG_PRESCALE_t and counter, whatever the new enable,
       mask and source, and a fire counts in TRIG_RATE_t. The counter is 0 after the edge, whether the candidate
       fired or not.
   * - RATE_CLEAR bit t and a fire of trigger t at one edge
     - TRIG_RATE_t is 1 (clear first, then count).
   * - FRAME_ERRORS or SAMPLE_COUNT write and an increment at one edge
     - The counter is 1.
   * - read of a counter and its increment at one edge
     - The read returns the value before the increment. SAMPLE_COUNT and TRIG_RATE_t count at edge
       18, with ``trig_valid``. FRAME_ERRORS counts at the edge after the one that samples the
       breaking beat.
   * - transfer cut by a reset
     - ERROR for a core reset, and a map write answered so may have been performed whole. Abandoned
       for a fabric reset. What is performed is given in the specification, section Resets.
   * - transfer soon after a reset
     - A transfer in the first ``hclk`` cycle after ``hresetn`` rises is served. A transfer sampled
       10 or more ``hclk`` cycles after ``core_rst_n`` rises is served, and earlier ones may get
       ERROR.
   * - fabric reset and triggering
     - Triggering, registers and maps are not affected.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Seen at the ports
   * - ``core_rst_n`` low
     - Beats are ignored. ``trig_valid`` and ``trig_fire`` are 0 from the assertion on. Transfers
       get ERROR. After the release the registers hold their reset values, STATUS shows PAUSED and
       the maps are unchanged.
   * - ``hresetn`` low
     - ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0 and ``ahb_hrdata`` 0, and no transfer is taken.
       Triggering continues.

Each reset must be held low for its minimum length, given in the specification, section Resets,
with both clocks running. In shift mode both reset pins are held high.
