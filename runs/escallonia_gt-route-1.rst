Top from placement to GDS, first full sign-off
==============================================

The run took ``escallonia_gt`` from synthesis to GDS with the tile's views
written from the routed tile (``make top-final
TILE_VIEW_DB=build/gt_tile/6_final.odb``), then through the ECO stage and
GDS, and ``signoff run signoff/escallonia_gt.toml`` was run on the result.
The tile's ECO, which added one output buffer, finished while the top was
being built; its abstract is identical to the one the top was built with,
and its timing models differ by at most a few tenths of a ps, so the top
was not built again. Sign-off reads the models written from the tile's ECO
database. Timing is at SS (0.63 V, 100 C) and FF with 5% derates.

Stages
------

========================= ======== ===============================================
stage                     time     result
========================= ======== ===============================================
synthesis                 165 s    21,643 cells without the tiles
floorplan, scan swap      3 s      491.616 x 346.680 um, 5,020 SDFH, hub fence 49.6%
power grid                147 s    M7 10.8 um, M8 over the tile straps, M9 pins
placement, scan stitch    60 s     16 core chains of 306-307 hub flops, fabric chain 110
clock trees, repair       521 s    H-tree to 16 tile pins, hub tree, 3,148 hold buffers
global route, repair      465 s    13.1% use, no overflow, 588 hold buffers
detailed route (12 thr.)  2,241 s  9,070 markers at pass 0, none at the end
fill, extraction          82 s     31,291 cells, 28 net names made unique
ECO, reroute              3,083 s  11 cells resized, 4 hold buffers, 58 nets
GDS with the tile         39 s     merged with the tile's ECO GDS
========================= ======== ===============================================

Clock trees
-----------

The tile pins' tree is built by the stage itself: a root above the keep-out,
a trunk buffer in channel 2|3 at the middle row, one buffer for each of the
four pin groups and a leaf beside every tile pin. The first attempt let the
tree builder take the tile pins from a pre-split root and it skipped the net
(``CTS-0105 Net "tile_clk5131" already has clock buffer``), because the
split buffer was the builder's own root cell. With views of the placed tile
(no tree inside, 280 fF on the clock pin) a padding buffer in front of a pin
added about 200 ps, so the padding now drives only the leaf's input.

With the routed tile's views, the leaves arrived between 366 and 396 ps at
SS after padding with 28 buffers. The padding overshoots by up to a step,
so the tile pins spread over 30 ps. The tile adds 206 ps of its own, so the
tiles' registers see the clock at 584 ps on average. Eight BUFx4 ahead of
the hub's tree brought the hub's registers to 605 ps, 24 ps late, since the
last buffer overshot.

The hold repair after the trees took 3,148 buffers, almost all on the hub's
scan paths, from 6.4 ps worst hold to the margin. The hub is 59.8% full at
global route.

First detailed route
--------------------

The first detailed route ran with 8 threads beside a clean-clone CI run and
was killed by the kernel after 26 minutes, in its second pass::

    Out of memory: Killed process 11883 (openroad.bin) total-vm:18776720kB, anon-rss:18212196kB

Its first pass had left 9,070 markers. The route was started again with 12
threads and nothing else running.

Final stage and ECO
-------------------

With extracted parasitics the final stage read::

    wns max -37.5
    tns max -112.9
    worst slack min -14.5

The setup misses are five read-data registers of the configuration bridge,
``u_cfg_bridge.ack_rdata``, which take a tile's 16-bit result lane through
the bridge's 16-to-1 lane multiplexer. The lanes of the far tiles cross up to
about 250 µm of channel to the hub, and these paths lost at least 38 ps from the
global-route estimate to extraction; the global-route repair worked to a
margin of only 20 ps. The hold misses are three pins of tile 4 at FF
(``cfg_valid`` -14.5 ps, ``bc_data[20]`` and ``bc_data[21]``).

The ECO stage resized 11 cells and added 4 hold buffers. Its route stopped
once on ``DRT-1231`` (a scan input pin in the register files) and finished on
the second attempt. After it the stage read::

    u_cfg_bridge.ack_rdata[11]$_DFFE_PP_/D  1361.6 1378.4  -16.8 (VIOLATED)
    g_tile[4].u_tile/bc_data[1] (gt_tile)    469.0  468.9   -0.2 (VIOLATED)

The resizer could not buffer the lane nets on the routed database
(``RSZ-0075 makeBufferedNet failed``), which leaves one setup endpoint.

Sign-off
--------

``signoff run signoff/escallonia_gt.toml --record`` on ``7_eco.odb`` and
``7_eco.gds``, with the tile's views of its ECO database, ended in **SIGNOFF
FAIL** with 25 checks passing (levels, lvs, routing, ir, grid, crossings,
equiv, gatesim, bench, coverage and mutants among them) and four failing::

    FAIL  slack        setup/func/SS: -0.01796 ns, g_tile[9].u_tile/res_data[11] to u_cfg_bridge.ack_rdata[11]
                       hold/func/FF and hold/shift/FF: -0.001475 ns, u_broadcast.bc_data[1] to g_tile[4].u_tile/bc_data[1]
    FAIL  electrical   slew/func/SS: 11 pins over; worst wire4198/A 0.3532 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/core_clk: 0.07665 ns (at most 0.05); 153 of 377 port registers over
    FAIL  drc          rule/V6.S.1-2-3: 42972 of 'Min. spacing between V6 : 45nm' (in the grid's via arrays)
                       rule/M5.AUX.3: 220 of 'M5 may not bend'

Each failing item now stands in ``signoff/pending`` with its figure and
cause; the run was made before those rows were written. Excerpt in
``runs/reports/escallonia_gt-signoff.txt``.

================================ =========================================
figure                           value
================================ =========================================
placed cells (top, no tiles)     31,282
cells at all levels              412,419
setup slack, SS                  -18.0 ps (2 endpoints)
hold slack, FF                   -1.5 ps (1 endpoint)
mean register clock arrival, SS  516 ps
port register skew, SS           76.7 ps
IR drop                          1.88% (limit 2%)
power at TT, workload            86.3 mW
router markers                   0
coverage, lines and branches     100%, 100%
mutants                          86.7%, control 85% (17 of 20)
================================ =========================================

Project checks on the final netlists
------------------------------------

* Scan shift (``make top-scan``): 16 core chains of 3,796 and 3,797 flops
  through the tiles' final netlists and the fabric chain of 110, all PASS
  (runs/reports/escallonia_gt-scan.txt).
* Latency (``make netlist-latency``): 50 cycles for all 100 crossings of the
  sustained workload, and all 100 words match the model
  (runs/reports/escallonia_gt-netlist-latency.txt).
* Flat timing (``make flat-timing``, both levels' sign-off netlists and
  SPEF, each tile's SPEF by path): setup WNS +5.6 ps in func at SS, worst
  running-best loop slack +312.1 ps in every one of the sixteen instances,
  hold WNS -5.1 ps at FF (TNS -21.3 ps over 12 endpoints into tile 4 and
  into the collect registers from tiles 1 and 2), in both modes
  (runs/reports/escallonia_gt-flat-timing.txt).

* Clock report (``make top-clock``, TT, extracted): the hub's registers
  from 336.4 to 422.8 ps (spread 86.5 ps), the sixteen tile clock pins from
  244.2 to 390.3 ps (spread 146.1 ps), clock-pin slew 37.9 ps. Both spreads
  fail the 50 ps limit (runs/reports/escallonia_gt-clock.txt). The leaves
  had been padded to within 30 ps at SS with placement estimates; the
  routed branches, about 80 µm to the inner groups and 240 µm to the outer
  ones, spread them again.

The flat setup figure on the worst lane path (+5.6 ps) is 23.6 ps better
than sign-off's with the tile's model (-18.0 ps), and the flat hold on the
worst broadcast path 3.6 ps worse (-5.1 against -1.5 ps).

Next run
--------

* A setup repair margin of about 60 ps at global route for the result lanes,
  and a slew margin there.
* The hub's ungated register tree delayed to the gated branches' mean.
* Leaf padding of the H-tree against global-route parasitics, or branches
  of equal length.
* A hold margin of a few ps in the top's repairs for the tile inputs.
* ``add_pdn_connect -cut_pitch`` on the M6 to M7 connection of the top grid,
  and the M5 bends traced.


