Runs
====

One row for each run that decided something. Slacks are at SS (0.63 V,
100 C) with 5% derates and 30 ps uncertainty, ideal clocks before the clock
tree. Hold, overflow and DRC stay empty until the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile, 12 conditions
     - 3a02af9
     - synthesis
     -
     -
     -
     -
     -
     - 4,165
     - conditions-count.rst
   * - tile, 8, 9 and 10 conditions
     - 3a02af9
     - synthesis
     -
     -
     -
     -
     -
     - 3,234, 3,497, 3,741
     - conditions-count.rst
   * - tile, 12 conditions
     - before f6909fc
     - placement
     - +0.2
     - 0
     -
     -
     -
     - 4,487
     - gt_tile-place-2.rst
   * - tile, 9 conditions
     - f6909fc
     - placement
     - +139.7
     - 0
     -
     -
     -
     - 3,762
     - gt_tile-place-2.rst
   * - top, wide tile, no fence
     - 25f1dc0
     - global route
     - -1,057
     -
     - +3.2 (SS, placed)
     - 1,863
     -
     - 3,090 (top cells)
     - escallonia_gt-groute-2.rst
   * - top, hub fence
     - e9ca8f4
     - global route
     - +67.3
     - 0
     - +38.6 (SS)
     - 0
     -
     - 3,058 (top cells)
     - escallonia_gt-groute-2.rst
   * - tile, 9 conditions, read multiplexer as an AND-OR chain
     - 2561d64
     - placement
     - +163.0
     - 0
     -
     -
     -
     - 25,595 cells, 9.0% SLVT
     - this table (clean-clone CI run, 8 threads)
   * - tile, scan and clock tree, hold margin 8 ps
     - d093b4f
     - GDS
     - +20.2 (sign-off)
     - 0
     - +5.1 (FF)
     - 0
     - 0 judged
     - 28,191 cells, 4,131
     - gt_tile-route-1.rst
   * - tile after ECO (output buffer)
     - 9a4c932
     - GDS, SIGNOFF PASS
     - +15.8
     - 0
     - +4.9 (FF)
     - 0
     - 0 judged
     - 28,192 cells, 4,131
     - gt_tile-route-1.rst
   * - top, first detailed route, 8 threads beside CI
     - 201be74
     - detailed route, killed (out of memory)
     -
     -
     -
     - 0
     - 9,070 router markers at pass 0
     -
     - escallonia_gt-route-1.rst
   * - top, tile views before the tile's ECO
     - 2f8497a
     - GDS after ECO, SIGNOFF FAIL
     - -18.0
     - -18.6
     - -1.5 (FF)
     - 0
     - 0 router, 43,192 judged
     - 31,282 cells, 5,039
     - escallonia_gt-route-1.rst
   * - top, clock trees rebuilt, balanced after routing
     - 2e62d72
     - GDS after ECO, SIGNOFF FAIL
     - +25.4
     - 0
     - -3.3 (FF)
     - 0
     - 0 router, 0 judged
     - 31,358 cells, 5,061
     - escallonia_gt-route-2.rst
   * - top, new tile views, ECO in two rounds with wire splits
     - 557d721 to dc2a622; sign-off at 5fdeaf4
     - GDS after ECO, SIGNOFF PASS
     - +39.6
     - 0
     - +9.7 (FF)
     - 0
     - 0 router, deck passed
     - 34,049 cells, 5,260
     - escallonia_gt-route-3.rst
   * - tile, built again from an empty cache
     - 04e0783
     - GDS, SIGNOFF PASS
     - +15.8
     - 0
     - +4.9 (FF)
     - 0
     - 0 judged
     - same figures as release 1.0
     - escallonia_gt-route-4.rst
   * - top, fourth build: corrected tile views, trimmed clock balance
     - 04e0783 to 82efca9
     - clock balance; stopped before the ECO
     - -123.6 (global route estimate); +21.4 worst slack after the whole-top reroute
     -
     - -75.4 after the whole-top reroute (6_final, before the ECO)
     - 0
     - touched-net reroute: 287 markers (pads ahead of the leaves), 255 with 9 shorts (pads behind); whole-top reroute: 0 markers but 43.9 ps over the tile pins
     -
     - escallonia_gt-route-4.rst
   * - top, fourth build: clock balance with marker rounds apart, ECO, sign-off
     - 471e28d, e8552a2
     - clock balance, ECO rounds, make signoff
     - +40.1 (sign-off); +37.7 flat
     - 0
     - +0.2 (sign-off, FF); +0.0 flat
     - 0
     - 0 markers after the clock balance and both ECO rounds; deck passes on 350 of 1,750 windows
     - 170,433 (die)
     - escallonia_gt-route-4.rst
   * - tile, release 1.2: leg quality cut spliced into release 1.1's tile
     - 56ab57a
     - splice; its route was stopped by the OOM killer after 2 h 52 min
     -
     -
     -
     -
     - release 1.1's 569 clock root markers traced to M1 and M2 pin connections; rule relaxed there
     -
     - gt_tile-eco-1.rst
   * - tile, release 1.2: splice routed through release 1.1's wires
     - 9940679, 30d518d
     - splice; stopped after two passes and after one pass
     -
     -
     -
     -
     - 13,988 and 5,493 markers after two passes (release 1.1: 7,908 and 1,248)
     -
     - gt_tile-eco-2.rst
   * - tile, release 1.2: splice with the tile routed again, two timing rounds
     - d9fb5a5, 384c614
     - route, ECO rounds, sign-off
     - +15.1
     - 0
     - +2.2 (FF)
     - 0
     - 0 markers; sign-off fails equiv, rtl and gatesim on res_data[15:12] (splice fault, fixed at f931197)
     - 6,899 (die)
     - gt_tile-eco-2.rst
   * - tile, release 1.2: second complete build, splice inside release 1.1's abstract
     - 9e0d9d5, 6dd3ca4
     - splice, ECO rounds, sign-off
     - +17.4
     - 0
     - +3.3 (FF)
     - 0
     - 0 markers; sign-off fails only frozen placement (2 cells moved by slew sizing); the round that puts them back stopped at 253 markers
     - 6,899 (die)
     - gt_tile-eco-3.rst
   * - tile, release 1.2: third build of the timing rounds, release 1.1's cells kept in both
     - 3fa3565
     - ECO rounds, views, GDS, sign-off
     - +17.2
     - 0
     - +3.2 (FF)
     - 0
     - 0 markers; SIGNOFF PASS, 28 passed (frozen and equiv pass; 763 cells added, none resized or moved); three attempts to route less of the tile dropped
     - 6,899 (die)
     - gt_tile-eco-4.rst
   * - tile, release 1.2 laid out anew, three captures
     - 870fbfd, cadb819, 7c90238
     - final, ECO, global route; stopped
     - -81.4, -36.2, -14.7
     - -159.7, -69.4, -28.6
     - +4.2, +3.0, +2.7 (SS)
     - 0
     -
     -
     - gt_tile-route-2.rst
   * - tile, release 1.2, one gate on bc_valid for both object banks
     - 6ed2dc7
     - GDS, SIGNOFF FAIL (die goal only)
     - +20.1
     - 0
     - +2.2 (FF)
     - 0
     - 0 markers; 26 passed
     - 7,083.4 (die, over 6,950)
     - gt_tile-route-2.rst
   * - tile, release 1.2 in release 1.1's outline (fifth layout)
     - 2206feb, 6953c18
     - GDS, sign-off
     - +24.4
     - 0
     - +2.2 (FF)
     - 0
     - 0 markers; SIGNOFF PASS, 27 passed
     - 6,899 (die)
     - gt_tile-route-2.rst
   * - top, release 1.2, first build on the tile's fifth layout
     - 6953c18
     - detailed route; clock balance stopped for the landing
     - -216.7 (global route estimate, scan_in[4] into tile 4)
     - -359.6 (global route estimate)
     - -30.9 (global route estimate, FF)
     - 0
     - 0 markers after detailed route
     - 170,433 (die)
     - escallonia_gt-route-5.rst
   * - top, release 1.2, first build, clock balance run again
     - e8e31e0
     - clock balance after routing and final stage (extracted)
     - -2.5 (scan_in[4] into tile 4)
     - -2.5
     - -15.8 (FF, bc_data[97] into tile 7)
     - 0
     - 0 markers after the clock balance
     - 170,433 (die)
     - escallonia_gt-route-5.rst
   * - tile, release 1.2 fifth layout built again on a new machine
     - 27ac449
     - GDS, sign-off
     - +24.4
     - 0
     - +2.2 (FF)
     - 0
     - 0 markers; SIGNOFF PASS, 27 passed
     - 6,899 (die)
     - gt_tile-route-2.rst
   * - top, release 1.2, built again on the rebuilt tile
     - 27ac449
     - detailed route; clock balance running at the landing
     - -216.7 (global route estimate, scan_in[4] into tile 4)
     - -359.6 (global route estimate)
     - -30.9 (global route estimate, FF)
     - 0
     - 0 markers after detailed route
     - 170,433 (die)
     - escallonia_gt-route-5.rst
   * - top, release 1.2, ECO rounds, GDS and sign-off of the rebuilt top
     - 4c483be
     - 7_eco (extracted), sign-off
     - +23.8 (sign-off)
     - 0
     - +11.6 (sign-off, FF)
     - 0
     - 0 markers; SIGNOFF FAIL (crossings, ir), 27 passed
     - 170,433 (die)
     - escallonia_gt-route-5.rst
