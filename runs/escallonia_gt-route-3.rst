Top third build: new tile views, ECO in two rounds
==================================================

The second build (escallonia_gt-route-2.rst) ended with hold -3.3 ps at FF,
4 slew misses at SS and a bench stop in the gate-level runs. The views
script had been improved after that build (early and late output arcs,
derate-free arcs), so this build starts from new tile views and carries the
fixes that the second build's reports supported. It was run by
``make tile-gds top-gds NUM_CORES=12`` in a clean clone at 557d721 through
the final stage, the first ECO round again at 108a826 and c3ea5d8 with
``make top-eco NUM_CORES=8``, and the second round and GDS at dc2a622 with
``make top-gds NUM_CORES=8``. The tile's ECO reran at 12 threads for its
changed script and gave the same database byte for byte, and the tile's
views written again from it were the same files, so the top's stages stood.

Fixes carried into the build
----------------------------

* **Slews that only extraction shows.** The second build's ECO ran
  ``repair_design`` on extracted parasitics and found the 4 slew misses, but
  it judges a net by wire-load estimates (EST-0027) and fixed none. The ECO
  now sizes up the driver of every pin that is over 288 ps (10% under the
  kit's 320 ps) at SS, within its Vt, by the kit's cell names, and checks
  again. On this build it sized 18 wire repeaters (for example BUFx6f to
  BUFx8); 4 pins were left over the 10% margin (the drivers at their
  largest size or a tile's input pin), none judged against the limit
  itself yet.
* **Hold after rerouting.** The second build's ECO repaired hold to 10 ps
  and read -3.0 ps on the same endpoints once the new buffers were routed:
  new cells are timed on wire-load estimates until they are routed. The top's
  ECO now runs in two rounds. The first works to 20 ps; the second starts
  from the first round's extraction in a session of its own and repairs to
  10 ps only if a hold or slew miss is left at either corner.
* **Bench.** The window-edge probe's random pair search missed exact mass
  limits on some seeds. It now solves the pair over every delta-eta and
  delta-phi (30 of 30 seeds pass at RTL; seeds 3 and 22 failed before).

Figures of the build
--------------------

========================================== ====================== ===================================
figure                                     second build (2e62d72) this build (557d721)
========================================== ====================== ===================================
global route, setup at SS (estimate)       not kept               -142.8 ps, scan_in[4] to tile 4
tile clock pins, extracted, before balance 122 ps spread          459.8 to 501.9 ps (42.1)
tile clock pins after the pads             30.3 ps (measured)     491.4 to 510.7 ps (19.3, predicted)
pads (tile leaves, hub branches, hub)      not kept               13, 20, 0
setup at SS after ``6_final``              +25.1 ps               +44.1 ps
hold at FF after ``6_final``               -28.7 ps               -38.3 ps, scan_in[0] to tile 0
endpoints under the ECO's hold margin      759 under 10 ps        5,365 under 20 ps
========================================== ====================== ===================================

The global-route setup miss is an estimate: the same kind of path
(``scan_in`` through four wire repeaters to a far tile) read +62.3 ps on the
second build's extracted parasitics. The hold misses before the ECO grew
because the new fast view gives the tile's inputs their measured hold
requirement and early output arcs. The lines from ``6_final``
(``build/escallonia_gt/reports/6_final_timing.txt``)::

    g_tile[0].u_tile/scan_in[0] (gt_tile)  457.1  418.8  -38.3 (VIOLATED)
    g_tile[1].u_tile/scan_in[0] (gt_tile)  458.8  427.6  -31.1 (VIOLATED)
    g_tile[7].u_tile/bc_data[117] (gt_tile)  472.9  450.8  -22.1 (VIOLATED)

Stage times at 12 threads: synthesis 64 s, placement 49 s, clock tree
305 s, global route 310 s, detailed route 2,587 s, post-route clock balance
1,813 s, final 99 s. The tile's ECO (rerun for the changed script, no cell
changed) took about 35 minutes, most of it in one ``DRT-1231`` retry.

Second ECO round
----------------

The round (``7_eco``, 3,399 s at 8 threads, no ``DRT-1231``) began from the
first round's extraction with hold -4.4 ps at FF and the two slew pins
(its own report with the repairs' early derate on the tiles,
``reports/7_eco_before.txt``)::

    g_tile[0].u_tile/scan_in[0] (gt_tile)  463.0  458.6   -4.4 (VIOLATED)
    g_tile[1].u_tile/scan_in[0] (gt_tile)  459.4  457.6   -1.9 (VIOLATED)
    wire2214/A                            320.00  360.05  -40.05 (VIOLATED)
    wire3861/A                            320.00  329.13   -9.13 (VIOLATED)

It sized five wire repeaters, split four nets (``net2215`` in the channel
at 39% of its length, ``res_data[152]``, ``[153]`` and ``[157]`` beside
their tile's output), added 9 hold buffers, and routed 33 nets to 0
violations. After it (``reports/7_eco_after.txt``)::

    worst slack max 40.0
    worst slack min 9.7
    g_tile[7].u_tile/bc_data[134] (gt_tile)  471.6  481.3    9.7 (MET)

and no pin over 320 ps. The top has 34,049 cells of its own beside the 16 tiles (12.2% SLVT)
at 69.6% of the core. GDS with the tiles merged took 43 s.

Sign-off of the timing groups
-----------------------------

``signoff run signoff/escallonia_gt.toml --only
slack,electrical,clocks,gatesim`` on this layout at dc2a622 (its own
``--out``) passed every item and failed only on the pending rows under
which nothing failed any more, which were then removed (5fdeaf4):

=============================== ===============================================
item                            figure
=============================== ===============================================
setup, func, SS                 +39.6 ps, ``u_collect.alg_bits[67]`` to
                                ``alg_bits[67]`` (output); +49.6 ps into a tile
hold, func and shift, FF        +9.7 ps, ``u_broadcast.bc_data[134]`` into
                                tile 7
hold, SS and TT                 +25.4 ps and +18.6 ps, ``obj_mu_data[9]``
slew, SS, TT and FF             0 pins over 320 ps, worst 289.1 ps at
                                ``wire1985/A``
port register skew              19.1 ps SS, 18.3 ps TT, 17.7 ps FF (at most 50)
clock-pin slew, TT              44.6 ps (at most 60)
gate-level runs                 workload, absent, extremes, uneven pass on the
                                synthesis and final netlists
=============================== ===============================================

The project's clock report (``make top-clock``) on the same database: tile
clock pins 461.3 to 490.6 ps at SS (29.3 ps spread, against 25 ps, pending)
and 382.8 to 405.5 ps at TT (22.7 ps, met); hub registers 650.6 to 685.7 ps
at SS (35.1 ps) and 492.1 to 522.6 ps at TT (30.5 ps); ``fab_clk`` 10.7 ps
at SS. The post-route balance had predicted 19.3 ps at SS from its own
extraction; the final extraction reads 10 ps more.

Release 1.0: make signoff from a clean clone
--------------------------------------------

``make signoff NUM_CORES=8`` ran once in a clean clone at 5fdeaf4 (the
build folder a link to the build cache, so the stages whose inputs had not
changed in content were taken as they stood: none of the tile's or the top's
layout stages ran again). Its steps:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - figure
   * - tile-gds, top-gds
     - pass
     - current in the cache
   * - tile-signoff
     - pass
     - SIGNOFF PASS, 27 passed (setup +15.8 ps, hold +4.9 ps)
   * - handoff
     - pass
     - the top's views written again (646 s)
   * - pictures
     - pass
     - 
   * - top-signoff
     - pass
     - SIGNOFF PASS, 29 passed
   * - tile-final-check, top-final-check
     - pass
     - SLVT 10.4% and 12.2%, outline, keep-out, edges, chains
   * - tile-scan, top-scan
     - pass
     - 4 and 17 chains shift
   * - tile-clock
     - pass
     - 26.1 ps clock-pin slew at TT, 38.1 ps spread
   * - top-clock
     - FAIL
     - tile clock pins 29.3 ps at SS against 25 ps (pending)
   * - flat-timing
     - pass
     - setup +48.4 ps SS, hold +4.9 ps FF, both modes; loops +312.1 ps in all 16 instances
   * - model-check
     - FAIL
     - top views within 0.05 ps at 487 ports at SS and FF; tile views 1.1 to 1.4 ps optimistic into the tiles at SS; the FF half stopped (no tile pin on a path inside tile 11)
   * - model-check-fail
     - FAIL
     - stopped at the same FF path
   * - netlist-latency
     - pass
     - 50 cycles for all 100 crossings, 100 words match
   * - four-state
     - pass
     - 
   * - tile-scan-fail, top-scan-fail, tile-clock-fail, flat-timing-fail, netlist-latency-fail, four-state-fail
     - pass
     - each fails on its bad input, as it must
   * - in all
     - 
     - 20 passed, 3 failed

``make handoff`` (``build/handoff``), file sizes in bytes::

    escallonia_gt/escallonia_gt.gds        182,350,424
    escallonia_gt/escallonia_gt.lef             80,229
    escallonia_gt/escallonia_gt.spef        81,063,335
    escallonia_gt/escallonia_gt.v            3,943,693
    escallonia_gt/escallonia_gt_ss.lib       1,848,000
    escallonia_gt/escallonia_gt_ff.lib       1,829,469
    escallonia_gt/escallonia_gt_func.sdc       205,680
    escallonia_gt/escallonia_gt_shift.sdc        3,688
    gt_tile/gt_tile.gds                     44,105,404
    gt_tile/gt_tile.lef                         36,248
    gt_tile/gt_tile.spef                    50,727,910
    gt_tile/gt_tile.v                        3,407,616
    gt_tile/gt_tile_ss.lib                     630,223
    gt_tile/gt_tile_ff.lib                     621,978
    gt_tile/gt_tile_func.sdc                   110,513
    gt_tile/gt_tile_shift.sdc                    1,519

Then ``signoff run --release`` at both levels in the same clone, each with
its own ``--out``: SIGNOFF PASS at ``gt_tile`` (28 passed) and SIGNOFF PASS at
``escallonia_gt`` (30 passed), runs/reports/gt_tile-release.txt and
runs/reports/escallonia_gt-release.txt.

What failed and what is open
----------------------------

* The first ECO round stopped after 82 s: an escaped pattern found no bus
  pin of a tile (``g_tile[0].u_tile/bc_data[72]``). Pins are now looked up
  by their plain names first (108a826).
* The first round's repair to 20 ps stopped at 2,391 buffers, the cap of
  5% of the cells, with the scan input into tile 0 still at -9.9 ps
  (RSZ-0060). The nearest tiles' scan inputs need up to about 60 ps of
  delay each (-38.3, -31.1 and -27.9 ps into tiles 0, 1 and 2 before the
  ECO), and 3,351 endpoints were under 15 ps. The rounds now may add 10% and
  the first works to 15 ps (c3ea5d8). That run placed 3,641 new, moved or
  resized cells (3,499 of them joined the hub's fence), read 14.5 ps of
  worst hold before routing, and routed 6,989 nets for about 40 minutes
  until the router stopped on a pin without an access point (DRT-1231,
  ``u_readout.beat0_data[194]``). The stage's retry took that net's wires
  away and routed again, and the round ended after 5,422 s. Its own report
  on the extracted result (``reports/7_eco_1_after.txt``, with the repairs'
  early derate on the tiles) reads setup +41.4 ps, hold -3.9 ps on
  ``scan_in[0]`` into tile 0 and -1.4 ps into tile 1, and 2 slew pins over
  320 ps at SS (``wire2214/A`` 360.1 ps, ``wire3861/A`` 329.1 ps), which is
  what the second round is for.
* The second round's first start, with sizing alone, ended after its slew
  sizing had left 4 pins over the margin (``wire2215`` already a BUFx24);
  it was stopped to add the wire split, and ran again at dc2a622.
* The rerun was ended with the tile's ECO. The tile's ECO had been started
  at 4 threads by mistake, in the same process group as the top's, and was
  ended to run again at 12, the thread count of its run earlier that day.
* The kernel ended two 14 GB ``yosys`` processes for want of memory at
  19:38 and 19:40 while a CI run on a clean clone and the top's sign-off in
  ``make signoff`` ran side by side (each run has two such processes for its
  mutant proofs). Both runs ended with a pass (CI 6 passed, the top's
  sign-off SIGNOFF PASS); whose processes they were was not established.
  CI ran again at 5fdeaf4 beside the netlist latency build only, with no
  process ended, and passed (6 passed, 13 minutes).
* The first start of the top's ``signoff run --release`` was ended after
  about 7 minutes by a memory guard of the session, when the free memory fell
  to 2 GB beside the netlist latency build; it ran again alone.
* ``make model-check`` stopped in its FF half: the flat path search through
  the tile pins returned a scan path inside tile 11 (``u_dr2_max.value[5]``
  to ``u_dr2_min.value[6]``, +4.9 ps) that crosses no tile pin.
  ``model-check-fail`` failed with it. The search now counts and leaves out
  such paths (fcc42a7, 16 paths at FF); run again, the FF half gives the
  tile's view 0.7 to 0.9 ps optimistic for hold out of the tiles, and
  ``model-check-fail`` passes.
* Open on this build: the tile clock pin spread at SS (29.3 ps against
  25 ps), in ``signoff/pending`` with its three attempts, and the tile's
  views about 1 ps optimistic against flat timing (SS setup into the tiles,
  FF hold out of them), in ``signoff/pending``.
