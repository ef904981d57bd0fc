Runs
====

Every run of the flow that decided something, in order. Slack is read at ss (ss_100C_1v60, 5% derates, 0.375 ns
setup uncertainty) with ideal clocks until a clock tree exists, hold at ff (ff_n40C_1v95). Area is the standard-cell
area after the stage, utilization as the specification defines it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area / utilization
     - record file
   * - S1
     - 1a76dec
     - partition
     - synthesis at 6 to 10 window columns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,681 to 11,999 cells
     - synthesis
   * - S2
     - 413a528
     - top
     - synthesis, partition as a black box
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,485 own cells, 158,190 um2
     - synthesis
   * - P1
     - 1a76dec
     - partition, 8 columns
     - placement with repair
     - +3.091
     - 0
     - +0.053
     - n/a
     - n/a
     - 54%
     - partition_placement
   * - P2
     - 43d4940
     - partition, 10 columns
     - placement with repair
     - +3.041
     - 0
     - not read
     - n/a
     - n/a
     - 53%, 98,837 um2
     - partition_placement
   * - T1
     - 1c10b07
     - top, 2,450 x 2,350 um
     - placement with repair
     - -0.15
     - -0.29
     - +0.06
     - n/a
     - n/a
     - 33.9%, fails the floorplan check
     - top_placement
   * - T2
     - 5aea723
     - top, 2,250 x 2,160 um
     - placement with repair
     - +1.53
     - 0
     - +0.12
     - n/a
     - n/a
     - 44.7%, floorplan check passes
     - top_placement
   * - B1
     - fe2cf81
     - top
     - bench on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core_reset fails
     - bench
   * - B2
     - bf17077
     - both
     - bench on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 runs pass, 8 cycles per sample, latency 18
     - bench
   * - M2
     - f2c29e3
     - both
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top 27/30 and 19/20, partition 30/30 and 15/20 with its own bench
     - bench
   * - P3
     - 4ddba12
     - partition
     - global route
     - n/a
     - n/a
     - n/a
     - 1,150 cells, then 0
     - n/a
     - 
     - partition_backend
   * - P4
     - 3df25fe
     - partition
     - sign-off, FAIL
     - +1.352
     - 0
     - +0.016
     - 0
     - 0
     - antenna 4 nets, 78 slew pins
     - partition_backend
   * - P5
     - 40f9912
     - partition
     - sign-off, OPEN
     - +1.593
     - 0
     - +0.056
     - 0
     - 0
     - 104,836 um2, 57.7%; 47 slew pins pending
     - partition_backend
   * - P6
     - 5334357
     - partition
     - ECO, sign-off PASS
     - +1.656
     - 0
     - +0.057
     - 0
     - 0
     - 104,931 um2
     - partition_backend
   * - T3
     - 15cafc9
     - top
     - placement with capture registers and chains
     - +0.34
     - 0
     - n/a
     - n/a
     - n/a
     - SRAM reads +5.02 ns
     - top_backend
   * - T4
     - 6a92e16
     - top
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - arrivals 4.63 to 5.15 ns, skew about 0.77 ns
     - top_backend
   * - T5
     - bfb2b4b
     - top
     - global route
     - +0.04
     - n/a
     - -0.05
     - 0
     - n/a
     - 164 antenna nets left
     - top_backend
   * - T6
     - 3da232f
     - top
     - detailed route, stalled
     - not read
     - not read
     - not read
     - 0
     - 104
     - 
     - top_backend
   * - C1
     - 1879459
     - both
     - project scripts on T5 and P6
     - -0.017 (flat)
     - -0.017
     - -0.082 (flat, ff)
     - 0
     - n/a
     - skew 0.910 ns over 0.8; hold buffers 2.64%
     - project_scripts
   * - P7
     - a9a84a5
     - partition
     - sign-off again after the rebuild, PASS
     - +1.656
     - 0
     - +0.057
     - 0
     - 0
     - 104,931 um2; final database byte for byte that of P6
     - partition_backend
   * - T7
     - 5c96d76
     - top
     - placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - DPL-0033: taps inside the blocked rows
     - top_backend
   * - T8
     - 5c96d76
     - top
     - clock tree, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - incremental global route per round too slow
     - top_backend
   * - T9
     - 5c96d76
     - top
     - global route, failed
     - n/a
     - n/a
     - n/a
     - 172
     - n/a
     - west corridor; a data net split as a clock
     - top_backend
   * - T10
     - 5c96d76
     - top
     - placement, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - DPL-0036: 81 cells left in the notch
     - top_backend
   * - T11
     - 5c96d76
     - top
     - clock tree, dropped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - per-sink offsets: leaves 5.53 to 6.35 ns
     - top_backend
   * - T12
     - 0c78882
     - top
     - global and detailed route
     - +0.75 (global route)
     - 0
     - -0.02 (global route)
     - 0
     - 0, then 381 antenna nets
     - antenna round restarted the router: stopped
     - top_backend
   * - T13
     - e7b8fe8
     - top
     - detailed route, final, GDS, sign-off FAIL (ECO stopped, DRT-1231)
     - -0.575
     - -0.575
     - -0.022
     - 0
     - 0 (drc and lvs pass)
     - 312,969 um2, 55.6% by sign-off; 381 antenna nets, 4,748 slew pins
     - top_backend
   * - C2
     - e7b8fe8
     - both
     - project scripts on T13 and P7, extracted
     - -0.575 (flat)
     - -0.575
     - -0.022 (flat, ff)
     - 0
     - 0
     - insertion 6.535 ns, skew 1.236 ns; hold buffers 1.80%; IR 0.260% per rail
     - project_scripts
   * - T14
     - 19d3a3d
     - top
     - tree, global route stopped (EST-0104 after the antenna repair)
     - +0.35 (tree)
     - 0
     - +0.04 (tree)
     - 0
     - n/a
     - tree estimate 4.79 to 5.71 ns at the top's leaves; 13,283 diodes
     - top_backend
   * - T15
     - 19d3a3d
     - top
     - tree, leaf padding
     - +0.34 (tree)
     - 0
     - +0.03 (tree)
     - n/a
     - n/a
     - tree estimate 5.66 to 6.23 ns
     - top_backend
   * - T16
     - 19d3a3d
     - top
     - global route, detailed route stopped at 202 violations
     - +0.27 (global route)
     - 0
     - +0.02 (global route)
     - 0
     - 202 after 16 passes
     - 11,327 diodes, 2,059 slew pins at global route
     - top_backend
   * - T17
     - 19d3a3d
     - top
     - global route with tie cells
     - +0.27 (global route)
     - 0
     - -0.04 (global route)
     - 0
     - n/a
     - 11,140 diodes, 2,473 slew pins
     - top_backend
   * - T18
     - 0cfd9ba
     - top
     - global route on the partition's antenna areas, detailed route stopped at 3 violations
     - +0.27 (global route)
     - 0
     - -0.18 (global route)
     - 0
     - 3 from pass 21 on, stopped
     - 7,100 diodes, 150 slew pins
     - top_backend
   * - P8
     - 07da1d2
     - partition
     - sign-off in a fresh clone (database byte for byte that of P6)
     - +1.656
     - 0
     - +0.057
     - 0
     - 0
     - SIGNOFF PASS; release FAIL on control mutants (12 of 20)
     - partition_backend
   * - T19
     - 52f0974
     - top
     - ``make signoff`` in a fresh clone: detailed route, final, GDS, sign-off FAIL
     - +0.301
     - 0
     - -0.364 (ss), -0.205 (ff)
     - 0
     - 0 (drc and lvs pass)
     - 317,069 um2, 55.6% by sign-off; 236 antenna nets, 254 slew pins, port skew 0.781 ns
     - top_backend
   * - C3
     - 52f0974
     - both
     - project scripts on T19 and P8, extracted
     - +0.301 (flat)
     - 0
     - -0.338 (flat, ss)
     - 0
     - 0
     - insertion 6.929 ns, skew 1.604 ns; hold buffers 1.60%; IR 0.264% per rail
     - project_scripts
   * - T20
     - 52f0974
     - top
     - ECO stage on T19's routed database by hand, final, GDS, sign-off FAIL
     - +0.298
     - 0
     - +0.012
     - 0
     - 0 (drc and lvs pass)
     - 321,083 um2; 67 antenna nets, 180 slew pins, 1 capacitance pin, port skew 0.787 ns
     - top_backend
   * - C4
     - 52f0974
     - both
     - flat timing, clock tree and hold buffers on T20 and P8, extracted
     - +0.298 (flat)
     - 0
     - +0.019 (flat, ff)
     - 0
     - 0
     - insertion 6.924 ns, skew 1.614 ns; hold buffers 1.88%
     - project_scripts
   * - B4
     - 6618dc2
     - partition
     - the partition's own bench as its design bench, ``--only`` up to gatesim
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 30 of 30 and 15 of 20 with and without the extra bench, coverage 100%, gatesim pass
     - bench
   * - T21
     - 03a4981
     - top
     - ECO in rounds on T19's routed database by hand (timing, one antenna round), final, GDS, sign-off FAIL
     - +0.297
     - 0
     - -0.024 (tt), met at ss and ff
     - 0
     - 0
     - 27 antenna nets, 103 slew pins, port skew 0.762 ns
     - top_backend
   * - P9
     - 5f3008e
     - partition
     - sign-off with its own bench in the clean checkout, ``--record`` and ``--release``
     - +1.656
     - 0
     - +0.057
     - 0
     - 0
     - SIGNOFF PASS, release SIGNOFF PASS (29 checks), 11.40 mW
     - partition_backend
   * - T22
     - 03a4981 to e56857f
     - top
     - T19's placement with no met1 to met4 tracks in the partitions' columns, through detailed route; ECO attempts
     - +0.28 (before the ECO)
     - 0
     - -0.01 (before the ECO)
     - 0
     - 0 after 13 passes
     - no clock net more than 20 um outside its pins' box (T19: 26); top clock sinks 5.39 to 6.29 ns at ss
     - top_backend
   * - T23
     - 312b035, e56857f
     - top
     - ``make signoff`` in a clean checkout; stopped in the ECO's first antenna round (2,358 violations after 8 passes)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - timing round: 10 hold buffers, 116 nets rerouted, 0 violations after 22 passes
     - top_backend
   * - T23t
     - e56857f
     - top
     - T23's timing round through final, GDS and sign-off by hand: SIGNOFF FAIL
     - +0.281
     - 0
     - +0.058 (ff), +0.082 (tt)
     - 0
     - 0 (drc, lvs and levels pass)
     - 317,244 um2, 55.6%; 243 antenna nets, 32 slew pins, port skew 0.502 ns
     - top_backend
   * - C5
     - e56857f
     - both
     - every project script on T23t and P9, extracted
     - +0.281 (flat)
     - 0
     - +0.057 (flat, ff)
     - 0
     - 0
     - insertion 6.283 ns, skew 0.885 ns; hold buffers 1.71%; IR 0.329%; scan 38,299 bits, 0 mismatches
     - project_scripts
   * - T24
     - adf043d, e5ff882
     - top
     - T23's timing round through three antenna rounds, final, GDS and ``signoff run --record`` by hand: SIGNOFF FAIL
     - +0.276
     - 0
     - +0.062 (ff), +0.098 (tt)
     - 0
     - 0 (drc, lvs and levels pass)
     - 319,112 um2, 55.7%; 2 antenna nets, 29 slew pins; port skew 0.465 ns and clock slew 122 ps pass
     - top_backend
   * - C6
     - e5ff882
     - both
     - flat timing, clock tree and hold buffers on T24 and P9, extracted
     - +0.276 (flat)
     - 0
     - +0.057 (flat, ff)
     - 0
     - 0
     - insertion 6.254 ns, skew 0.823 ns at ss; hold buffers 1.70%
     - project_scripts
   * - T25
     - 91b7b6c
     - top
     - T24's last antenna round through a split round, by hand: with clock nets split (T25a) hold -0.54 ns; data
       nets only (T25b), then two more antenna rounds, final, GDS and sign-off: SIGNOFF OPEN
     - +0.276
     - 0
     - +0.061 (ff), +0.097 (tt)
     - 0
     - 0 (drc, lvs and levels pass)
     - T25b: 319,368 um2; 2 antenna nets, 20 slew pins (15 on clock nets)
     - top_backend
   * - T26
     - not committed
     - top
     - tree stage on T23's placement with repeaters on the builder's upper-level nets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top leaves 6.756 and 6.856 ns at the leaf balance (5.585 ns as committed); dropped
     - top_backend
   * - P10
     - 91b7b6c
     - partition
     - ``make signoff`` in a clean checkout (run T27): database P9's byte for byte, ``signoff run`` and
       ``--release``: SIGNOFF PASS
     - +1.656
     - 0
     - +0.057
     - 0
     - 0
     - 104,931 um2; 11.40 mW; IR 0.008%
     - partition_backend
   * - T27
     - 91b7b6c
     - top
     - ``make signoff`` from a clean checkout, both levels to GDS, sign-off and scripts; then ``make views``,
       ``signoff run --record`` and ``--release``: SIGNOFF OPEN, release SIGNOFF FAIL
     - +0.276
     - 0
     - +0.061 (ff), +0.097 (tt)
     - 0
     - 0 (drc, lvs and levels pass)
     - 319,368 um2, 55.7%; 2 antenna nets, 20 slew pins; port skew 0.463 ns, clock slew 122 ps
     - top_backend
   * - C7
     - 91b7b6c
     - both
     - every project script on T27 and P10, extracted, in T27's checkout
     - +0.276 (flat)
     - 0
     - +0.057 (flat, ff)
     - 0
     - 0
     - insertion 6.257 ns, skew 0.829 ns at ss; hold buffers 1.70%; IR 0.329%; scan 38,299 bits, 0 mismatches
     - project_scripts
   * - P11
     - 3c339e9
     - partition
     - an antenna diode at every input pin, rebuilt from placement; ``signoff run``: SIGNOFF FAIL on electrical
     - +1.092
     - 0
     - +0.032
     - 0
     - 0
     - two register outputs over 102.5 fF (113.9 and 109.5 fF), ten pins over 1.5 ns of slew
     - partition_backend
   * - P12
     - 6a34084
     - partition
     - registers may widen in the ECO; rebuilt from the ECO stage; ``signoff run --record``
     - +1.088
     - 0
     - +0.030
     - 0
     - 0
     - 336 input diodes, no slew or capacitance miss
     - partition_backend
   * - T28
     - 724c4fe to 07ef11d
     - top
     - clock in two tiers (trunk, 35 regions and the partitions as taps, local trees of equal depth), floorplan to
       the detailed route and the ECO, in the main build folder
     - +0.27 (global route)
     - 0
     - +0.02 (global route)
     - 0 at the first global route
     - 0 after the detailed route
     - tree stage 4.403 to 4.775 ns, skew 0.372 ns; 178 antenna nets after the detailed route
     - top_backend
   * - C8
     - 07ef11d
     - both
     - the flat clock script on T28's detailed route before the ECO, extracted, with P12's final views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - insertion 5.397 ns, skew 0.757 ns at ss; 2.044 and 0.280 ns at ff
     - project_scripts
   * - P13
     - d87f96f
     - partition
     - P12 again from a clean checkout, ``make qm-gds qm-views`` at six threads
     - +1.088
     - 0
     - +0.030
     - 0
     - 0
     - every database and view P12's byte for byte
     - partition_backend
   * - T29
     - d87f96f
     - top
     - T28's detailed route through the ECO with the trunk's wide wires held, final, GDS; ``signoff run --record``
     - +0.292
     - 0
     - +0.063
     - 0
     - 0
     - 0 antenna nets, 0 slew pins; 307,140 um2 of standard cells
     - top_backend
   * - C9
     - d87f96f
     - both
     - ``make signoff-scripts`` on T29 and P12
     - +0.292
     - 0
     - +0.039
     - n/a
     - n/a
     - flat clock 5.425 ns and 0.789 ns at ss; antenna-runs fails (940 runs over 200 um)
     - project_scripts
   * - T30
     - d87f96f (9ecde91 from the ECO on)
     - top
     - a clean checkout: floorplan to the detailed route, then ``make signoff``; stopped in the ECO's first antenna
       round with GRT-0232
     - n/a
     - n/a
     - n/a
     - 0 at the first global route
     - 0 after the detailed route
     - global route 0.543 ns of skew; flat 0.799 ns on the detailed route; 194 antenna nets
     - top_backend
   * - T31
     - 503148b
     - top
     - T30's checkout at 503148b: ``make signoff`` from the ECO (balance round first) to the GDS, then
       ``--record`` and ``--release`` by hand
     - +0.260
     - 0
     - +0.019
     - 0
     - 0
     - 0 antenna nets, 0 slew pins; release: 30 checks pass, record fails on power (partitions at no power in the record runs)
     - top_backend
   * - C10
     - 503148b
     - both
     - ``make signoff-scripts`` on T31 and P13
     - +0.260
     - 0
     - +0.039
     - n/a
     - n/a
     - flat clock 5.473 ns and 0.718 ns at ss; antenna-runs fails (956 runs over 200 um)
     - project_scripts
   * - P14
     - 813ff3f
     - partition
     - the partition's part of T32 from an empty build folder, ``make signoff``'s plain run and ``--release``
     - +1.088
     - 0
     - +0.030
     - 0
     - 0
     - P13's databases and views byte for byte; SIGNOFF PASS, 29 checks, and so at ``--release``
     - partition_backend
   * - T32
     - 813ff3f (4de0a55 from the sign-off runs on)
     - both
     - release 1.1: ``make signoff`` from a clean checkout with an empty build folder, then ``--release`` at both
       levels and ``make views``
     - +0.260
     - 0
     - +0.019
     - 0
     - 0
     - T31's DEF, netlist and SPEFs; SIGNOFF PASS with 31 checks at the top, 29 at the partition
     - top_backend
   * - C11
     - 813ff3f
     - both
     - ``make signoff-scripts`` inside T32's ``make signoff``
     - +0.260
     - 0
     - +0.039
     - n/a
     - n/a
     - every script passes but antenna-runs (956 runs over 200 um); flat clock 5.473 ns and 0.718 ns at ss
     - project_scripts
   * - T33
     - 813ff3f
     - top
     - T31's checkout: ``make signoff`` to its end with nothing rebuilt, ``--record``, and ``--release`` at 4de0a55
     - +0.260
     - 0
     - +0.019
     - 0
     - 0
     - the top's figures written to runs/signoff.csv (146.71 mW, 6,938 excepted endpoints); release SIGNOFF PASS
     - top_backend
   * - T34
     - 813ff3f with a 200 um wire limit at placement
     - top
     - T31's tree stage inputs, placement to the global route; stopped, the global route not converging
     - +0.68 at placement
     - 0
     - n/a
     - 155 extra iterations
     - n/a
     - 7,803 buffers in 3,354 nets at placement
     - top_backend
   * - T35
     - 813ff3f with two split passes on the guides
     - top
     - T31's tree, global route; stopped after it
     - +0.28
     - 0
     - +0.01
     - 0
     - n/a
     - 601 nets over 200 um on the guides after the passes; 3,449 diodes
     - top_backend
   * - T36
     - 813ff3f with four split passes ahead of the timing repair
     - top
     - T31's tree, global route and detailed route
     - +0.27
     - 0
     - +0.04
     - 0
     - 0
     - 3,026 split buffers; 355 runs over 200 um and 208 antenna nets after the detailed route (T31: 1,030 and 194)
     - top_backend
   * - T37
     - 118e391
     - top
     - T31's tree, global route with four split passes after the timing repair, detailed route, ECO, final, GDS
     - +0.28
     - 0
     - +0.05
     - 0
     - 0
     - 2,318 split buffers; 297 runs over 200 um after the detailed route, 270 and 0 antenna nets on the final top
     - top_backend
   * - T38
     - 118e391 with blockages of the die's margin
     - top
     - T31's tree, global route and detailed route
     - +0.28
     - 0
     - +0.04
     - 0
     - 0
     - 2,281 split buffers; 239 runs over 200 um and 205 antenna nets after the detailed route
     - top_backend
   * - T39
     - 0d2f32c (9539c7d from the sign-off runs on)
     - both
     - release 1.1's base rebuilt: ``make qm-gds qm-views top-gds`` from a clean checkout with an empty build folder,
       the digest check, then ``make signoff`` at 9539c7d with nothing rebuilt, its ECO stopped in the patch's route
     - +0.260
     - 0
     - +0.019
     - 0
     - 0
     - 13 of 13 digests equal release 1.1's; partition SIGNOFF PASS (28 checks), top SIGNOFF PASS (30 checks,
       146.71 mW); lock not applicable, the build had no lock folder; run again with the lock folder beside the
       checkout: partition SIGNOFF PASS, 29 checks, top SIGNOFF PASS, 31 checks
     - eco1
   * - B6
     - 9539c7d
     - top, patched copy
     - ``signoff run signoff/tracklet_trigger_eco1.toml --only design,bench,coverage,mutants``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 runs pass; lines 100%, branches 98.3%; mutants 27 of 30, control 19 of 20
     - bench
   * - E1
     - 7044a1c
     - top, ECO
     - whole trigger cones copied (6,458 cells), placed at the mean of their connections; stopped in the global route
     - n/a
     - n/a
     - n/a
     - not finished in 25 min
     - n/a
     - new cells in bins of 50 um at 95 to 100%
     - eco1
   * - E2
     - 7044a1c, bins under 70%
     - top, ECO
     - the same cones spread into bins of 20 um; stopped at placement
     - -8.62 on placement parasitics
     - n/a
     - n/a
     - n/a
     - n/a
     - 33 gates on the worst ``candidate`` path, wires of up to 0.07 pF
     - eco1
   * - E3
     - f1e55a9's cone patch, selects at the mean of their connections
     - top, ECO
     - patch stage to the detailed route; stopped after four passes
     - n/a
     - n/a
     - n/a
     - 11,536 on a full global route of the placement
     - 53,128
     - 985 cells added, 104 removed, 1,084 nets routed
     - eco1
   * - E4
     - f1e55a9
     - top, ECO
     - patch stage, selects at their loads; detailed route stopped after 13 passes
     - +0.24 on placement parasitics
     - 0
     - n/a
     - 287 on a full global route of the placement
     - 625
     - the same cells; violations after the passes 19,732, 7,745, 7,124, 4,308 ... 645, 642, 625
     - eco1
   * - E5
     - E4 with bins under 45% and a band round the SRAMs
     - top, ECO
     - patch stage; detailed route stopped after six passes
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,292
     - no better than E4
     - eco1
   * - E6
     - fabff46
     - top, ECO
     - patch stage, no met4 or met5 tracks over the SRAMs for the patch's global route; stopped after 14 passes
     - n/a
     - n/a
     - n/a
     - n/a
     - 622
     - violations over SRAM 6 gone, the spine's stayed
     - eco1
   * - E7
     - fabff46 with a second route from the 2,219 nets in violation
     - top, ECO
     - patch stage, both routes to their end
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,171
     - the second route kept the first one's limit of two passes
     - eco1
   * - E9
     - fabff46 with a free site beside every new cell
     - top, ECO
     - patch stage; stopped after nine passes
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,016
     - the same course as E6
     - eco1
   * - E7b
     - E7 with the second route's limit of 64 passes
     - top, ECO
     - patch stage; the second route stopped after eight passes
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,842
     - slower than E6
     - eco1
   * - E10
     - fabff46 with the nets beside the new cells routed again in one full global route
     - top, ECO
     - patch stage; stopped after eight passes
     - n/a
     - n/a
     - n/a
     - congestion left by the global route
     - 6,578
     - 3,394 start cells beside the new ones, 4,610 nets routed
     - eco1
   * - E11
     - fabff46 with the count select in mux2 cells (committed as 042669c)
     - top, ECO
     - patch stage; 9 violations from pass 11, stopped after pass 46
     - n/a
     - n/a
     - n/a
     - n/a
     - 9
     - 305 gates copied in place of 945
     - eco1
   * - E11b
     - E11 with 16 passes and the nets left in violation routed again (042669c without the blockages)
     - top, ECO
     - patch stage; the second route stopped after four passes
     - n/a
     - n/a
     - n/a
     - n/a
     - 9 after the first route (spacing to the trunk's met1)
     - 48 nets routed again
     - eco1
   * - E12
     - 042669c
     - top, ECO
     - patch stage clean; timing round stopped with RSZ-3006
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 74 antenna nets after the route
     - eco1
   * - E13
     - 427c00e to 42cd62f
     - top, ECO
     - patch stage clean, timing round clean, first antenna round stopped after eleven passes
     - +0.043 after the timing round's repair, on unsound annotation
     - n/a
     - +0.060 after it, same annotation
     - n/a
     - 0, 0, then 95 after eleven passes
     - 80 antenna nets after the patch, 97 after the timing round, 351 diodes
     - eco1
   * - E14
     - 66a2ea2
     - top, ECO
     - patch stage clean after 13 passes; the timing round's route at 790 violations after seven passes when this
       record was written
     - -7.82 on the patch's extracted wires; -2.985 after the round's repair
     - -52.28 before the round
     - +0.05 before, +0.060 after the repair
     - n/a
     - 0 after the patch
     - 81 antenna nets after the patch; 93 buffers, 5 hold buffers, 99 cells resized in the timing round
     - eco1
   * - E15
     - 248b310 (reverted in 05681a7)
     - top, ECO
     - patch stage clean; timing round stopped after its repair
     - -8.12 on the patch's extracted wires; -7.221 after the round's repair
     - -45.14 before the round
     - -2.21 before the round
     - n/a
     - 0 after the patch
     - source registers beside their select buffers; worse than E14, reverted
     - eco1
   * - E16
     - ccf41e9 (reverted in the next commit)
     - top, ECO
     - patch's route stalled: 934 violations from the 13th to the 16th pass; the reroute of 1,289 nets around
       them was stopped
     - on the placement's estimate: +0.41 before any repair, met after repair_design
     - n/a
     - -0.05 on the estimate before repair
     - n/a
     - 934 after 16 passes
     - source registers by the bank's registers nearest their select buffers, on those registers' clock gate copies
     - eco1
   * - E17
     - 8dcf252
     - top, ECO
     - patch clean after 15 passes; timing round left setup failing; three antenna rounds, the split round and
       two more: 0 antenna nets, every route clean
     - -9.23 on the patch's extracted wires, -4.18 after the timing round, +0.28 after the rounds (final stage
       +0.28)
     - -52.72 before the timing round, 0 after the rounds
     - +0.05 before, +0.06 after the rounds (final stage +0.06, shift +0.02)
     - n/a
     - 0 after each stage
     - 91 antenna nets after the patch; 250 diodes in the first antenna round; 25 nets split
     - eco1
   * - E17 sign-off
     - 2805548 (slew round 46af20b)
     - ECO
     - SIGNOFF OPEN with --record: 29 checks pass, open clocks (48 pins at 178.45 ps at tt) and goals
     - +0.261
     - 0
     - +0.002
     - n/a
     - 0
     - cells added 494, removed 77, moved 41, nets rerouted 3,557; partition signed off again (SIGNOFF PASS)
     - eco1
   * - E18
     - 6351198 (rounds at 911be8b, the same flow)
     - ECO
     - patch clean after 16 passes (clone of 6351198 on the base built at 0d2f32c); timing, three antenna, split,
       two antenna rounds and the slew round, every route clean; the antenna round after the slew round stopped
       at 105 router violations after DRT-1231 on ``gen_trigger[7].high_held[0]/RESET_B``
     - +0.24 on the patch's estimate, -6.81 before the timing round, -8.81 after it, +0.28 after the rounds and
       after the slew round
     - -31.65 before the timing round, 0 after the rounds
     - -0.05 on the patch's estimate, +0.06 after the rounds, +0.01 after the slew round
     - n/a
     - 0 up to the slew round, 105 after antenna round 6
     - each new count register on its own bit's leaf: two leaves of 32 sinks; antenna nets 85 after the patch,
       then 88, 22, 4, 2, 14 (split), 6, 1, 4 (slew round), 13
     - eco1
   * - E18 diagnostic sign-off
     - 911be8b
     - ECO
     - the slew round's result taken through names, fill and GDS without the antenna rounds after it (not the
       flow's result), ``signoff run --out build/signoff/e18_diag``: SIGNOFF FAIL, not recorded
     - +0.261
     - 0
     - +0.002
     - n/a
     - 0
     - clocks pass (134.179 ps at tt, the start's worst); antenna 4 nets; electrical 2 pins over 1 ns at ss
       (1.513 ns at ``eco_split_53/A``, a 113 um net at 0.390 pF); cells added 503, nets rerouted 3,444; lvs and
       levels without the partition's own run in that build
     - eco1
   * - E19
     - 3212337
     - ECO
     - E18's rounds, then the slew round with each split toward the farthest load: 1 antenna net after it; the
       antenna round after it stopped on the same DRT-1231 and stayed at 11 router violations; the next one
       routed clean
     - +0.28 after the rounds
     - 0
     - +0.06 after the rounds
     - n/a
     - 0 up to the slew round, 11 after antenna round 6, 0 after round 7
     - ``net10093`` split with 2 of its 4 loads moved (E18: all 4); antenna round 7 routed clean, 0 antenna
       nets; sign-off at 002d229 (--record): SIGNOFF FAIL, 29 checks pass, failed electrical (1.368 ns at
       ``eco_split_54/A``), open goals (503 cells added, 3,577 nets rerouted); setup +0.261, hold +0.0015 at
       sign-off; scripts PASS
     - eco1
   * - T40
     - 911be8b
     - both
     - ``make signoff`` from a clean checkout with an empty build folder: partition and top rebuilt, stopped at
       the digest check (``6_4_eco.odb`` differs from release 1.1's)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - equal to E18's base up to the placement; from the tree stage on ``clock_match26`` and ``clock_match27``
       mirrored the other way (optimize_mirroring's tie order); the tree stage run again six times: release
       1.1's orientation four times
     - eco1
   * - T41
     - 0bd56c4, bebba50
     - both
     - ``make signoff`` with an empty top build folder (the partition's stages run first at 5844243, whose
       partition flow is the same): partition and top rebuilt with the fixed-order mirroring, digest check, the
       three sign-offs
     - +0.260
     - n/a
     - +0.019
     - n/a
     - 0
     - 31,641 top cells placed; 13 of 13 digests equal release 1.1's; partition SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 31 checks;
       ECO SIGNOFF OPEN, 30 checks pass, open electrical (1.368 ns at ``eco_split_54/A``) and goals (503,
       3,577), as E19
     - eco1
   * - P release 1.2
     - 6351198
     - partition
     - ``signoff run signoff/quadrant_matcher.toml --release`` in the dev build (the partition of release 1.1,
       digests equal): SIGNOFF PASS, 29 checks, record 16 of 16
     - +1.088
     - 0
     - +0.030
     - n/a
     - 0
     - 11.432 mW; the release bars at the partition, first of the three levels
     - runs
