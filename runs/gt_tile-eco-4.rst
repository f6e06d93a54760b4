Leg quality cut, third build of the tile's timing rounds
========================================================

The build cache of runs/gt_tile-eco-3.rst survived: release 1.1 at both
levels and the second build's splice (``8_splice``, 648 cells, no marker).
This run builds the tile's two timing rounds again, at twelve threads
(``ECO_THREADS``), with release 1.1's cells kept as release 1.1 has them.

Routing less of the tile: three attempts, dropped
-------------------------------------------------

runs/gt_tile-eco-3.rst found that every net of the tile's databases keeps
its global route guides beside its wires, so that each round's detailed
route routes the whole tile again. Three attempts to route only what a
round touched were made on the first round (stage ``9_eco_1``), each
stopped before it wrote a result. The first round's repairs put 109 or 114
cells in and touched 177 or 186 nets (the third attempt kept release 1.1's
cells, see below); the router then had 239 or 263 nets without wires.

1. **Guides cleared on every net that keeps its wires** (6b1f0dc). Before
   each route, every net's guides were written to a file
   (``write_guides``), the guides of each net with wires were cleared, and
   all guides were read back after the route (``read_guides``); a net that
   had wires before the route and none after it stopped the stage, which a
   stand-in router that drops one net's wires showed (scratch run). The
   route read 2,461, 877, 608, 548, 500, 477, 473, 449 and 438 markers in
   its first nine passes, about 2.5 min each, and was stopped. A scratch
   route of the same state ended after four passes with 548 markers, 517 of
   them between a net being routed and a net that kept its wires, which
   the router cannot move without guides.
2. **The same, with the session's route cut to six passes and up to six
   marker rounds apart** (39ea9d4). The route ended at 473 markers on 244
   nets (63 of them routed by it, 181 that had kept their wires). The first
   round apart stripped those 244 and read 3,722, 1,240, 952 and 802
   markers in its first four passes, worse than the route before it, and
   was stopped.
3. **Guides kept also on the nets beside what is routed** (50d8175): every
   net with a guide in a 1 um square that a net being routed has a guide
   in. On the first round's state that was 13,347 nets of 28,883 with
   wires, 291 of the 670 clock nets among them (95 with the tree builder's
   non-default rule, read by a scratch script). A scratch route of the
   earlier state (10,853 such nets) at seven threads read 2,315, 782, 643,
   434, 362, 230, 212 and 89 markers in eight passes. The stage's route at
   twelve threads read 2,699, 799, 642, 455, 276, 225, 165, 163, 163 and
   149, its ninth pass taking 6 min 19 s with 6 min 45 s of processor
   time, on one thread in effect, and was stopped after 48 min.

All three are taken out again (3fa3565): both rounds route the whole tile
as in runs/gt_tile-eco-3.rst, whose first round converged in 69 min.

Release 1.1's cells kept in both rounds
---------------------------------------

``eco/tile/keep_places.tcl`` now runs in both rounds (it ran in the second
only): no cell of release 1.1 is sized for a slew, and a slew that sizing
would have mended gets a ``BUFx4`` buffer ahead of the pins over the
margin. In the second complete build the first round had sized two cells of
release 1.1, the legaliser moved them, and the second round that put them
back did not converge. In this run's first round the check after
legalisation found every cell of release 1.1 where release 1.1's DEF has
it, and 8 slew buffers went in.

First round (``9_eco_1``, 3fa3565)
-----------------------------------

* Repairs: 8 slew buffers of ``keep_places.tcl`` ahead of the pins of
  nets whose driver it does not size, 19 buffers on 8 nets by
  ``repair_design``, 83 hold buffers, four new NOR2 cells of the splice
  sized up for slew; the three cells of release 1.1 that the sizing asked
  for (``_31089_``, ``_31992_``, ``_46080_``) kept their size. 114 cells
  new, moved or resized, 186 nets to route again; every cell of release 1.1
  stood where release 1.1's DEF has it after legalisation.
* Route of the whole tile: 2,609, 725, 568, 297, 214, 103, 98, 105, 80, 80,
  10, 9, 9 and 0 markers in 14 passes, some of them on one thread in
  effect (8 min 41 s with 8 min 42 s of processor time). No round apart
  was needed. The stage took 4,074 s (68 min).
* After the route (``build/eco/gt_tile/reports/9_eco_1_after.txt``):
  setup +17.2 ps, hold +1.8 ps, and 12 pins over the 320 ps slew limit,
  the worst 345.9 ps at ``_33125_/B``. They are loads of net ``_03150_``
  (fanout 11), driven by the scan flop ``u_capture.objects_b[49]``
  (``SDFHx1``), which has no larger size; its slew came from the round's
  route of the whole tile, since the round's repairs, timed on the splice's
  parasitics, did not see it.

Second round (``9_eco``, 3fa3565)
----------------------------------

* Repairs on the first round's extracted parasitics: 55 pins over the
  slew margin after sizing; ``keep_places.tcl`` put 3 ``BUFx4`` buffers
  ahead of 16, 18 and 20 pins of nets ``_03132_``, ``_03025_`` and
  ``_02990_``; 1 buffer by ``repair_design``, 1 hold buffer. No cell of
  release 1.1 needed putting back, and every one stood where release 1.1's
  DEF has it after legalisation. 5 cells new, moved or resized, 10 nets to
  route again.
* Route of the whole tile: 1,237, 444, 342, 303, 273, 220, 150, 96, 73, 37,
  6, 1, 1 and 0 markers in 14 passes. The stage took 3,037 s (51 min).
* After the route (``build/eco/gt_tile/reports/9_eco_after.txt``): setup
  +17.2 ps, hold +3.0 ps, no pin over the slew limit.

Views, GDS and the tile's sign-off
----------------------------------

``make eco-tile-all`` wrote the tile's GDS, views and chains (stages up to
date by content were taken from the cache). ``make eco-tile-abstract``
passed: macro ``gt_tile``, size and pins as release 1.1's, 10 obstructions
on 10 layers inside release 1.1's.

``signoff run signoff/gt_tile_eco.toml --record`` (4 min 38 s,
runs/reports/gt_tile_eco-signoff-3.txt): **SIGNOFF PASS, 28 passed**;
not applicable: macros, antenna, rebuilt, levels, faults, record.

===================== =====================================================
figure                value
===================== =====================================================
``[frozen]``          pass, 5 of 5; ``cells_added`` 763, ``cells_removed``
                      0, ``cells_resized`` 0, ``cells_moved`` 0,
                      ``nets_rerouted`` 21,005 (the rounds route the whole
                      tile again); the clock-tree item allows the 80 added
                      clock sinks under ``frozen.except``
``equiv``             pass, 5 of 5, against the patched RTL's synthesis
                      (compared with ``scan_en`` = 0)
setup, SS             +17.2 ps
hold, FF              +3.2 ps
router markers        0
power, workload at TT 5.72 mW
IR drop               0.21% (1.47 mV)
utilisation           65.2% (28,955 placed cells, 4,228 um2 of cells)
wire                  192,012 um, 345,527 vias, nothing above M6
===================== =====================================================

Project checks, on the build cache at 3fa3565:

* ``make eco-tile-scan`` passed (chains of 892, 893, 892 and 893 flops, 20
  more in each than release 1.1's 872 and 873), and
  ``make eco-tile-scan-fail`` saw chain 2 fail with a flop bypassed
  (runs/reports/gt_tile_eco-scan.txt).
* ``make eco-tile-clock`` passed at TT: insertion 154.6 to 193.0 ps, spread
  38.5 ps, clock-pin slew 37.4 ps (runs/reports/gt_tile_eco-clock.txt).
* ``make eco-tile-abstract-fail`` saw the abstract check fail on the
  abstract grown by 0.18 um.
* ``make eco-final-check`` passed at both levels: the tile at 65.2% placed
  utilisation (53 to 66%), SLVT 10.2%, every one of 3,570 scan flops on its
  four chains; the top with SLVT 12.3% and 5,020 scan flops on 17 chains
  (runs/reports/escallonia_gt_eco-final-check.txt).
* ``make eco-top-clock`` passed at SS, TT and FF: tile clock pins within
  3.3, 14.3 and 22.6 ps (runs/reports/escallonia_gt_eco-clock.txt).

Pictures
--------

``make eco-pictures`` drew runs/pictures/gt_tile-1.2.png, the 763 added
cells in red beside the conditions' logic, none of release 1.1 missing,
and runs/pictures/escallonia_gt-1.2.png, the top of this build with the
tile's views of this build.

The top on this build's tile
----------------------------

``make eco-top-start eco-top-eco eco-top-synth eco-top-gds eco-top-views
eco-handoff NUM_CORES=12`` on release 1.1's top with this build's tile
views and GDS: the top's ECO found worst hold +11.4 ps at FF and no slew
miss, so it needed no round and kept its start (``9_eco`` from
``8_start``). Its GDS, views and ``build/eco/handoff`` (both levels'
GDS, LEF, netlist, parasitics, SS and FF Liberty views and SDC) were
written.
* ``make eco-netlist-latency`` passed: release 1.2's final netlists (top
  33,992 cells, tile 28,955, 497,272 in all) run release 1.2's workload at
  50 cycles for all 100 crossings, every word matching the model
  (runs/reports/escallonia_gt_eco-netlist-latency.txt).
* ``make eco-top-scan`` passed on all 17 chains (3,876 and 3,877 flops,
  fabric 110; runs/reports/escallonia_gt_eco-scan.txt).
* Their failing cases failed as they should: ``make
  eco-netlist-latency-fail`` (a broken tile: words differ from the model)
  and ``make eco-top-scan-fail`` (chain 5 with a flop bypassed: length
  differs).
* ``make eco-tile-flat`` (flat timing at FF of release 1.1's top with this
  build's tiles, read before the top's ECO took the views): hold across the
  tile boundary at least +11.2 ps in both modes (``bc_data[86]`` into tile
  2), against the 5 ps target and release 1.1's +0.0 ps; hold WNS +3.4 ps,
  TNS 0 (runs/reports/gt_tile_eco-flat-hold.txt). ``make eco-flat-timing``
  on the top's ECO sign-off outputs has not run.
