Top third build: new tile views, ECO in two rounds (not finished)
==================================================================

The second build (escallonia_gt-route-2.rst) ended with hold -3.3 ps at FF,
4 slew misses at SS and a bench stop in the gate-level runs. The views
script had been improved after that build (early and late output arcs,
derate-free arcs), so this build starts from new tile views and carries the
fixes that the second build's reports supported. It was run by
``make tile-gds top-gds NUM_CORES=12`` in a clean clone at 557d721, and the
ECO stage again at 108a826 and c3ea5d8 with ``make top-eco NUM_CORES=8``.
It reached the top's final stage (``6_final``) but not GDS in this session. The first ECO round stopped on a pin lookup, its
rerun was ended together with a tile ECO that shared its process group, the
third attempt stopped at the hold repair's buffer cap, and the fourth
finished the first round; the second round had not run at the end. Sign-off was not run on this build.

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
  what the second round is for. The second round had not run at the end of
  the session.
* The rerun was ended with the tile's ECO. The tile's ECO had been started
  at 4 threads by mistake, in the same process group as the top's, and was
  ended to run again at 12, the thread count of its run earlier that day.
* Not finished or not run on this build: the ECO rounds, GDS,
  ``signoff run``, flat timing, the clock report, the model check and the
  hand-off. The figures of the
  second build stay the project's record until then.
