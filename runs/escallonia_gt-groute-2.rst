Top placement and global route with the hub fence
=================================================

The run took ``escallonia_gt`` through synthesis (tile as a black box from
the placed tile's views), floorplan, power grid, placement and global route
with ``make top-groute NUM_CORES=8`` on the flow of commit e9ca8f4 and the
tile of commit f6909fc. Timing is at SS with the tile's SS view, 5% derates,
30 ps uncertainty and ideal clocks.

Cause and fix
-------------

The run before it, on an older and wider tile with the register files free to
spread, placed with a WNS of -28 ps but overflowed at global route::

    [INFO GRT-0096] Final congestion report:
    ... Total overflow 1863 (M2 819, M3 732)
    wns max -1057.0

The overflow sat in the west row channels, bus channel 0|1 and around row 1,
where the register files and port registers had spread out from the hub
towards the west pins, and the broadcast to the far tiles was one unbuffered
777 ps wire behind a BUFx24.

The flow now puts every standard cell of the top into an exclusive region at
the hub's position. All named cells belong to hub units, so no unit needed to
sit outside. The global placer counted every placement blockage into the
fence's area (GPL-0305, then GPL-0301), so the stage lifts the blockages for
global placement alone and puts them back for legalization. ``repair_design``
buffers nets longer than 120 um, which placed 4,463 buffers on the broadcast,
configuration and result nets in the channels, and ``repair_timing`` works to
a 150 ps margin because the port paths lost about 100 ps between placement
and global route. The global router takes adjustments of 0.50 on M2, 0.40 on
M3 and 0.15 above, in place of a flat 0.25.

Results
-------

=============================== =========================== ===================
figure                          before                      after
=============================== =========================== ===================
die                             627 x 308 um (2.0:1)        492.912 x 346.680 um (1.42:1)
tile                            91.26 x 87.48 um            68.904 x 100.44 um
cells at synthesis              22,100                      21,643 (3,058 um2)
cells placed                    25,118                      26,577 (15.4% SLVT)
hub utilization                 (no fence)                  47.0% of 6,921 um2
WNS at placement (ps)           -28.0                       +123.8
WNS at global route (ps)        -1,057                      +67.3
TNS at global route (ps)        (not recorded)              0
worst hold at SS (ps)           +3.2                        +38.6
global-route overflow           1,863                       0
global-route time               1,900 s (4 threads)         129 s (8 threads)
=============================== =========================== ===================

At global route the worst path is the collect register driving about 250 um
to an ``alg_bits`` pin (+67.3 ps). The broadcast reaches the far tile with
+317.8 ps (six buffers, arrival 585.7 ps), the sorter +398.6 ps, the
configuration bus +423 ps and the result lanes +528 ps.

The routing budgets of the specification (design review findings 8 and 13)
hold with room to spare:

================================ ============== ======== ========
cut                              worst nets     budget   tracks
================================ ============== ======== ========
row channels, M4 and M6          365 (x 286.85) 500      864
bus channels, M5 and M7          76 (col 4|5)   200      432
bus channels, all layers M2..M7  175 (col 0|1)
================================ ============== ======== ========

``signoff run signoff/escallonia_gt.toml --early build/escallonia_gt/4_place.odb``
gave SIGNOFF PARTIAL with lock, placement (taps on all 26,577 cells), sdc,
constrained and exceptions passing. The picture is
``pictures/escallonia_gt-congestion.png``; the tiles show as full because
their abstracts block M1 to M6.

Open
----

* The tile's ``scan_en`` is unbuffered inside the tile, so its view shows
  4,260 fF on that pin, and the top's buffers that drive the sixteen pins
  break the slew and capacitance limits (32 violations). The tile's placement
  stage holds ``scan_en`` by case analysis during ``repair_design`` and must
  release it there.
* The tile view's output arcs launch 186 to 194 ps early at the top because
  the view carries the tile's unbuilt clock tree, so the slacks of the result
  lanes and ``tile_alg`` read about 350 ps optimistic (about +180 ps when
  corrected). The views must be written again from the tile's built tree.
* Seven buffers on the tied-low ``scan_out`` placeholders miss the slew limit
  by up to 14 ps until the chains are stitched.
* Not run: scan stitching, clock trees, detailed routing, hold at FF and the
  full sign-off.
