Partition back end
==================

``make qm-gds qm-views qm-signoff`` on four threads: scan stitching, clock tree, global route, detailed route,
antenna repair, fill, GDS, hand-off views, then ``signoff run signoff/quadrant_matcher.toml``.

Run P3, global route (commit 4ddba12)
-------------------------------------

The first clock tree did not route globally. With layer adjustments of 0.6, 0.45, 0.2 and 0.15 there were 1,643
overflowed cells, with the stock 0.2 there were 1,150, and all of them lay in the 120 um along the north edge. The
top 40 um band was 67% full after global placement, 86% after the 452 port buffers and 92% after the tree, and 330
of the 352 hold buffers sat between an input pin and its buffer.

The port buffers became delay cells (``dlygate4sd3_1``), which serve as the hold delay too, the port registers got
four sites of padding, ``improve_placement`` follows each legalization, and the tree is built without non-default
rules.

.. list-table::
   :header-rows: 1

   * - change
     - overflowed cells
   * - stock flow
     - 1,150
   * - delay cells as input buffers
     - 1,097
   * - padded port registers only
     - 573
   * - both, with improve_placement
     - 4
   * - committed flow
     - 0

Run P4, first sign-off (commit 3df25fe)
---------------------------------------

SIGNOFF FAIL on antenna, electrical, clocks and record::

    FAIL  antenna  4 nets break an antenna rule: u_class_counter/net240 on met3 ... (ratio 886.09, at most 400.00)
    FAIL  electrical  slew/func/ss_100C_1v60: 78 pins over; worst input1014/X 1.762 ns (at most 1.499)
    FAIL  clocks  port_skew/func/ss_100C_1v60/core_clk: 0.34419 ns (at most 0.3), u_class_counter/result_valid$_SDFF_PN0_/CLK
    FAIL  clocks  slew/func/tt_025C_1v80: 177.22 ps (at most 150)

The repair now works with 20% slew and capacitance margins, an antenna stage repairs the routed block, and a step
moves registers off clock trunk nets. Setup and hold passed already (ss +1.352 ns, ff hold +0.016 ns).

Run P5, final sign-off (commit 40f9912)
---------------------------------------

SIGNOFF OPEN. Every check passes but electrical, which stands in the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - P4
     - P5
   * - setup WNS at ss, func
     - +1.352 ns
     - +1.593 ns
   * - hold WNS at ff, func
     - +0.016 ns
     - +0.056 ns
   * - antenna nets
     - 4
     - 0
   * - slew pins over at ss
     - 78
     - 47
   * - capacitance pins over at ss
     - 3
     - 4
   * - clock port skew at ss
     - 0.344 ns
     - 0.161 ns
   * - clock slew at tt
     - 177 ps
     - 119 ps
   * - DRC, LVS, routing
     - pass
     - pass
   * - static IR drop
     - n/a
     - 0.007% (limit 1%)
   * - power
     - n/a
     - 7.12 mW

The remaining slew misses were on ``scan_in[1]`` and ``scan_in[2]``, which run from the pins at the north-east
corner to their chains' first flops 200 to 300 um further west and carry 20 antenna diodes, and three register
outputs over by up to 0.23 ns. Repair works against the placement estimate, which the routed and extracted wires
exceed even with a 20% margin (attempts: no margin, 78 pins; 20% margin, 47 pins).

Run P6, ECO stage and sign-off (commits 602f6a5 and 5334357)
------------------------------------------------------------

The third attempt is an ECO stage on the routed database (``6_5_eco``). It extracts the routed wires with the
kit's calibre rules at ss and ff, runs ``repair_design`` with 20% margins, legalizes only the 12 new buffers and 5
resized cells with every other cell locked, and reroutes their 41 nets incrementally. Left free, the repair turned
the input delay cells into plain buffers and widened registers under the pins, so those delay cells are kept and
the larger scan flops are not allowed in this stage. The ``scan_in`` nets got buffers along the wire, about 290 um
and 120 um west of the pins. The abstract's 455 pins are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - P5
     - P6
   * - slew pins over 1.5 ns at ss
     - 47, worst 2.06 ns
     - 0, worst 1.40 ns
   * - capacitance pins over at ss
     - 4, worst 139 fF
     - 0
   * - setup WNS ss / ff
     - +1.593 / +4.660 ns
     - +1.656 / +4.816 ns
   * - hold WNS ss / ff
     - +0.329 / +0.056 ns
     - +0.327 / +0.057 ns
   * - cell area
     - 104,836 um2
     - 104,931 um2
   * - sign-off
     - OPEN
     - PASS

The ECO took 276 s, its detailed route 164 s. The worst slew at ss is 0.1 ns under the limit.

Insertion delay is 1.878 to 2.219 ns at ss and skew 0.341 ns over the 1,740 registers. Hold buffers are 333 cells
of 3,333 um2, 3.21% of the cell area, nearly all of them the delay cells at the inputs. Detailed routing took 35
minutes of the 47-minute build.

Run P7, sign-off again (commit a9a84a5)
---------------------------------------

The synthesis settings of both levels moved into one shared file, so the partition was rebuilt from synthesis with
the netlist replaced only when its content changes. The netlist came out unchanged, the ECO stage ran again and
wrote the same final database (SHA-256 5cc04bb1...), and views and LEF are byte for byte those of P6. ``signoff run
signoff/quadrant_matcher.toml`` on it, with the bench of this commit, gives SIGNOFF PASS in 284 s on six jobs: 28
checks passed, the same figures as P6 (setup +1.656 ns at ss, hold +0.057 ns at ff, 7.117 mW, IR 0.007%).

Run P8, the partition in a clean checkout (commit 07da1d2)
----------------------------------------------------------

A fresh clone built the partition from synthesis with ``make qm-gds qm-views``; its final database is byte for byte
that of P6 and P7. ``signoff run signoff/quadrant_matcher.toml`` gives SIGNOFF PASS with 29 checks (setup +1.656 ns
at ss, hold +0.057 ns at ff, 7.117 mW, IR 0.007%, coverage 100% and 100%, mutants 100% and 75% with the extra
bench). Its release run gives SIGNOFF FAIL on the control mutants alone: a release counts the design's own bench,
the top's, which catches 12 of 20 (60% against 70%). A trial that made the partition's bench its own bench read 15
of 20 at a release, but that bench failed at gate level, where the stitched ``scan_out`` is not the RTL's constant
0, and it measures none of the recorded bench figures; it was reverted (commit 07da1d2).

Run P9, the partition with its own bench (commit 5f3008e, clean checkout)
--------------------------------------------------------------------------

A fresh clone built the partition with ``make qm-gds qm-views`` at 5f60444; its inputs are unchanged since, and
``make`` rebuilt none of its stages at the later commits of the same clone. With ``quadrant_matcher_tb`` as the
design bench (run B4), ``signoff run signoff/quadrant_matcher.toml --record`` gives SIGNOFF PASS with 28 checks:
setup +1.656 ns at ss, hold +0.057 ns at ff, IR 0.007%, coverage 100% and 100%, mutants 30 of 30 and 15 of 20.
Power is now 11.40 mW, from the partition's own workload run (256 samples back to back), in place of 7.12 mW from
the top's workload run as ``u_quadrant0`` saw it; the top counts each placement with this figure. The latency figure
is 11 cycles, the partition's own.

Run P10, the partition in T27's clean checkout (commit 91b7b6c)
-----------------------------------------------------------------

The fresh clone of run T27 built the partition from synthesis with ``make qm-gds qm-views`` at e6da348; its final
database is P9's byte for byte (the GDS differs only in its time stamp). ``make signoff`` at 91b7b6c ran
``signoff run signoff/quadrant_matcher.toml`` on it, and ``signoff run --release`` ran after it in the same
checkout; both give SIGNOFF PASS, with the figures of P9 (setup +1.656 ns at ss, hold +0.057 ns at ff, 11.40 mW,
IR 0.008%, coverage 100% and 100%, mutants 30 of 30 and 15 of 20).

Run P11, an antenna diode at every input pin (commit 3c339e9)
-------------------------------------------------------------

Every input pin, ``core_clk`` among them, gets a ``diode_2`` on its net inside the partition, so that a long top
route into the pin keeps a margin, and the abstract that the top reads declares the diode's 0.4347 um2 of diffusion
on each input. The place stage fixes each diode in the free pair of sites nearest its pin within the top four rows;
``core_clk``'s goes in after the tree. Left to detailed placement among the port buffers, the first trial put some
diodes 197 um from their pins; fixed, the farthest is 12.7 um away. 336 diodes went in. The partition was rebuilt from
the place stage with ``make qm-gds qm-views``.

``signoff run`` gave SIGNOFF FAIL on electrical alone: two input registers, ``beat_data[139]`` and ``beat_data[85]``,
drove 113.9 and 109.5 fF against 102.5 fF, with 1.66 ns of slew at ss on ten pins of their nets. The diodes take
sites in the band under the pins, the registers moved a little further off, and the ECO's repair, which reads no
estimate of its own on the extracted database (EST-0027), did not buffer them. The ECO also barred the registers
from widening.

Run P12, registers may widen in the ECO (commit 6a34084)
--------------------------------------------------------

The ECO now bars only ``sdfxtp_4``, so a register may widen to ``sdfxtp_2``. Ten input registers widened, the two
failing nets pass, and legalization moved two registers of the packed band about 200 um (``beat_data[148]`` 207 um,
``beat_data[165]`` 198 um), with timing met. A second trial that kept the bar and gave the repair a maximum wire length of 350 um left both nets failing and
took setup to +0.614 ns. The partition was rebuilt from the ECO stage with ``make THREADS=6``, as P11 was from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - P10 (release 1.0)
     - P12
   * - setup at ss, extracted (ns)
     - +1.656
     - +1.088
   * - hold at ff, extracted (ns)
     - +0.057
     - +0.030
   * - output budgets, setup at ss and hold at ff (ns)
     - +3.402 and +0.217 (P7)
     - +3.482 and +0.183
   * - clock insertion at ss, flow's report (ns)
     - 1.98 (mean)
     - 1.897 to 2.248
   * - input diodes
     - 0
     - 336, each within 12.7 um of its pin
   * - slew and capacitance misses
     - 0
     - 0

``signoff run`` on P12 passes every check but record, since its setup slack moved more than 0.25 ns from the recorded
+1.656 ns; ``signoff run --record`` then recorded P12's figures and gives SIGNOFF PASS with 28 checks, and
``signoff run --release`` gives SIGNOFF PASS with 29 (mutants 100% of all and 75% of control, coverage 100% of
lines and branches, 11.43 mW from the partition's own workload). Both ran with the bench of commit 963c5cf. The output-budget slacks come from OpenSTA on the
final database with its extracted parasitics and the flow's SDC, paths to and from the ports only.

A shorter tree for the partition (tree stage only, not committed)
-----------------------------------------------------------------

The partition's tree was built again with a root buffer under the pin driving every clock gate and one buffer for
the free registers, each with branch and leaf buffers behind it, every register at the same depth, and pads in front
of the early groups. On P11's placement at ss:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ns)
     - spread (ns)
   * - the builder's, as committed
     - 1.909 to 2.255
     - 0.347
   * - the builder under each gate's net alone, root buffer at the pin
     - 1.363 to 2.075
     - 0.712
   * - equal depth, no pads
     - 1.324 to 2.117
     - 0.793
   * - equal depth, groups padded to the latest
     - 1.717 to 2.171
     - 0.454

The read buffer's bank of 416 registers and the outer accumulator's 288 set the latest arrival in every version:
the gate's output slews 0.4 to 0.65 ns into its branch buffers, and each clkbuf_16 stage costs 0.3 to 0.45 ns at ss.
No version shortened the latest arrival by more than 0.1 ns, and every one spread the registers wider, so the builder's
tree stays. The top's local trees use the equal-depth structure, where banks are smaller.

Run P13, P12 again from a clean checkout (commit d87f96f)
---------------------------------------------------------

A fresh clone of d87f96f with an empty build folder ran ``make qm-gds qm-views`` (03:15 to 04:00),
the partition's stages at six threads by the Makefile's new default for them (``QM_THREADS``). Every database from the
floorplan to the final one, the three timing views, the abstract and the netlist are P12's byte for byte; the GDS
is record for record the same but for the dates of its library and cells, and the parasitics but for their date
line. So P12's figures are what ``make`` rebuilds from the committed files.

Run P14, the partition of release 1.1 (commit 813ff3f)
------------------------------------------------------

The partition's part of T32, one ``make signoff`` from a fresh clone of 813ff3f with an empty build folder (runs/
top_backend.rst). ``make qm-gds qm-views`` ran from 08:49 to about 09:33, and every database, timing view, abstract
and netlist is P13's, and so P12's, byte for byte. The partition's plain sign-off run in ``make signoff`` gave
SIGNOFF PASS with 29 checks, and ``signoff run signoff/quadrant_matcher.toml --release`` in the same checkout gave
SIGNOFF PASS with 29 checks.

The stage scripts folded at bff5e9d (antenna rounds, extraction at both corners, the views' constraints) were run on
P13's route in a scratch build: the antenna, ECO and final stages and the views at ss, tt and ff gave the same
databases, DEF, netlist, SPEFs, Liberty, abstract and constraints byte for byte (SPEFs but for their date line).
