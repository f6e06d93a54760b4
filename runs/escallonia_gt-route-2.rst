Top closure: clock trees balanced on extracted parasitics
=========================================================

The first routed top (escallonia_gt-route-1.rst) missed sign-off on slack,
electrical, clocks and drc. Its tile clock pins spread over 146 ps at TT and
the two boundary misses sat on the latest tiles, so this run rebuilt the
top's clock structure first and put every other fix that the first run's
reports supported into the same build. It was built from the tile's ECO
database and the tile views of this commit's ``flow/scripts/views.tcl``.

Causes found on the first layout
--------------------------------

* **Wire repeaters in the H-tree.** The global-route repair buffered the
  trunk's long branches as plain wires after the tree stage had padded the
  leaves. The outer group's branch got two SLVT repeaters, one of them a
  BUFx6f that alone took 78 ps at TT, and the groups arrived at 183, 221,
  283 and 352 ps. The tree's nets are now held against repair (``dont_touch``
  from the tree stage on).
* **Unequal branches.** The trunk drove the inner groups over about 80 µm and
  the outer ones over about 240 µm. The trunk now drives a side buffer in
  channel 0|1 and one in channel 4|5 through a repeater halfway there, and
  each side buffer drives its own two groups, so every branch has a twin of
  the same length.
* **Ungated hub registers early.** The object port registers sat on the
  hub's ungated tree beside 61 clock gates. They now have a root buffer of
  their own, and every gate and that root are padded to the latest branch.
* **Estimates.** The clock arrivals of the same routed database at SS, once
  estimated and once extracted, disagree by branch:

  ============================ ============== ============ ===========
  figure (ps, SS)              placement est. global route extracted
  ============================ ============== ============ ===========
  tile clock pins, mean        362.8          440.7        385.7
  tile clock pins, each        -118 to +40    +29 to +96   (reference)
  hub registers, mean          579.0          593.4        552.8
  hub early against the tiles  -10            53           39
  ============================ ============== ============ ===========

  Neither estimate can place a leaf within the 25 ps budget, so the tree
  stage balances on placement estimates, global route delays the hub as a
  whole (its error against the tiles was 14 ps), and a new stage after
  detailed routing balances every branch again on extracted parasitics and
  routes the nets that it touched.
* **Grid vias.** The V6 markers were in the rail stacks (``M2`` to ``M7``),
  whose V6 arrays stood 34 nm apart; the M5 bends were in narrow stacks where
  an M7 strap covered the end of a rail at x = 241.976 µm. The stacks now take
  a 78 nm cut pitch, the M7 straps stand at least 56 nm clear of every rail
  end, and the grid stage fails on any V6 array narrower than a strap (it
  found 380 on the first layout's grid and none on the new one).
* **Tile models.** The tile's fast model was 3.6 ps optimistic for hold on
  ``bc_data[1]``: ``write_timing_model`` leaves the derates out of setup and
  hold checks and writes them at zero slew. The views now measure every check
  again with the derates over data and clock slew. The tile's output arcs
  still follow the latest path, about 20 ps late for hold at FF, so the top's
  repairs read ``flow/escallonia_gt/repair.sdc``, which derates the tiles'
  early arcs to 0.85.

Attempts
--------

================================ ==========================================================
attempt                          what it decided
================================ ==========================================================
padding on global routes         The tree stage's balance, done again on global-route
                                 estimates, chased its own target: a pad that overshot
                                 became the new latest branch, and after 12 rounds the
                                 hub's branches had moved from 542 to 698 ps. Targets are
                                 now fixed before the first pad. The same stage then
                                 stopped in the legalizer (``Signal 8`` in
                                 ``dpl::Opendp::pointOffMacro``) when a pad was inserted
                                 before any detailed placement in the session.
hold repair on global routes     With the hub delayed by seven pads to meet the tiles on
                                 global routes, the estimate showed 3,637 hold misses
                                 (-129.8 ps, into the tiles' ``cfg_addr``). They came from
                                 the estimate's tile clock pins, so hold repair moved to
                                 the ECO, after the clock balance on extracted parasitics.
post-route balance, first        Extraction in the same session dropped the router's
                                 patches: the route that followed reached 1.1 million
                                 markers and stopped on ``DRT-0206 checkConnectivity
                                 error``. Extraction now runs in a session of its own.
                                 An earlier try stopped on ``GRT-0703`` because the clock
                                 layers (M4 to M7) were set, which the incremental global
                                 route cannot restore on a routed top.
================================ ==========================================================

Stages
------

The last build ran with 8 threads (``make top-gds NUM_CORES=8``).

========================= ======== ==================================================
stage                     time     result
========================= ======== ==================================================
synthesis                 66 s     tiles as black boxes with the new views
power grid                117 s    no V6 array narrower than an M7 strap
placement, scan stitch    52 s     69% of the free area
clock trees, repair       344 s    H-tree with twin branches, 62 hub branches; 125
                                   pads; 2,605 hold buffers (margin 8 ps)
global route, repair      366 s    13.1% use, no overflow; hub delayed by 7 pads;
                                   166 slew buffers, 21 cells resized
detailed route            3,919 s  10,117 markers at pass 0, none at the end
clock balance (extracted) 2,613 s  58 pads, 83 nets routed again, one DRT-1231
                                   retry; 6 spacing markers left by the router
fill, extraction          89 s     setup +25.1 ps, hold -28.7 ps before the ECO
ECO, reroute              2,447 s  486 hold buffers in 1,038 new or moved cells,
                                   1,980 nets routed again, no marker; setup
                                   +25.4 ps, hold -3.0 ps, 4 slew pins over
GDS with the tile         37 s     merged with the tile's ECO GDS
========================= ======== ==================================================

Clock balance on extracted parasitics
-------------------------------------

The tree stage had balanced the trees to within 8 ps (tile pins) and 24 ps
(hub branches) on placement estimates. Extracted at SS after routing, the
same trees read::

    Clock balance, extracted: tile pins 405.9 to 527.8 ps, hub branches 689.4 to 711.6 ps,
      hub registers 701.8 ps, tile registers 671.6 ps
    Clock pads: 39 at tile leaves, 18 at hub branches, 1 ahead of the hub's root
    Clock balance, predicted: tile pins 517.0 to 540.2 ps, hub registers 734.5 ps,
      tile registers 732.6 ps

The project's clock report on the ECO database (``make top-clock`` and the
same script at FF, runs/reports/escallonia_gt-clock.txt) then reads:

======================================= ======== ======== ========
figure (ps)                             SS       TT       FF
======================================= ======== ======== ========
tile clock pins, spread (budget 25)     30.3     38.0     44.3
hub registers, spread (budget 50)       35.2     30.1     27.8
hub registers, mean                     697.5    524.3    423.1
tile registers, mean (pin + view)       703.6    535      485.5
clock-pin slew, max (limit 60 at TT)             38.4
======================================= ======== ======== ========

Against the first layout at TT, the tile pins went from 146.1 to 38.0 ps and
the hub's registers from 86.5 to 30.1 ps. The trees are balanced at SS, and
the wire-heavy outer branches lose less of their delay than the buffer-heavy
ones towards FF, so the tile pins spread again there. Why the symmetric tree
read 122 ps of spread after routing, against 8 ps on placement estimates,
was not traced to single nets.

Sign-off and project checks
---------------------------

``signoff run signoff/escallonia_gt.toml --record`` on the ECO database
ended in **SIGNOFF FAIL** with 24 checks passing. drc and clocks failed only
on pending rows of the first layout that nothing fails under any more (V6
spacing, M5 bends, port register skew at SS and TT); those rows are gone.
The real misses::

    FAIL  slack        hold/func/FF: -0.003257 ns, scan_in[0] to g_tile[0].u_tile/scan_in[0];
                       2 of 13131 endpoints miss (the other u_broadcast.bc_data[79] to g_tile[2], -2.7 ps)
    FAIL  electrical   slew/func/SS: 4 pins over; worst _19317_/Y 0.3458 ns (at most 0.32)
    FAIL  gatesim      synth/test=extremes and final/test=extremes: the bench's own stop from seed 3,
                       "no live pair for limit 10 of programming 0"

=================================== ============= =============
figure                              first layout  this build
=================================== ============= =============
setup slack, SS (tile views)        -18.0 ps      +25.4 ps
hold slack, FF (tile views)         -1.5 ps       -3.3 ps
slew pins over, SS / TT / FF        11 / 3 / 2    4 / 0 / 0
port register skew                  76.7 ps       within 50 ps
DRC markers judged                  43,192        0
IR drop                             1.88%         1.47%
power at TT, workload               86.3 mW       86.7 mW
mutants, top (all / control)        26/30, 17/20  29/30, 20/20
flat setup, SS                      +5.6 ps       +34.5 ps
flat hold, FF                       -5.1 ps       -1.9 ps
running-best loops, worst           +312.1 ps     +312.1 ps
=================================== ============= =============

* ``make top-final-check``: all passed (keep-out, edges, layers, SLVT 13.3%,
  17 chains, 5,020 of 5,020 scan flops).
* ``make top-scan``: every chain PASS. ``make netlist-latency``: 50 cycles for
  all 100 crossings, all words match.
* ``make flat-timing``: figures above; hold fails on one endpoint in each mode.
* The mutant run's equivalence and spread proofs were killed (``yosys exited
  with -9``) while a CI run shared the machine; the bars were met without them.

Hand-off
--------

``build/handoff`` was written from this build's final databases with the
committed views script of 5c3e5b7 and the steps of ``make handoff``; the
target itself was not run, since it would rebuild the top on the new views.
Files and sizes (bytes)::

    escallonia_gt.gds 181535776   escallonia_gt.lef 80229       escallonia_gt.v 3736160
    escallonia_gt.spef 79408652   escallonia_gt_ss.lib 1851453  escallonia_gt_ff.lib 1829203
    escallonia_gt_func.sdc 205680 escallonia_gt_shift.sdc 3688
    gt_tile.gds 44105404          gt_tile.lef 36248             gt_tile.v 3407616
    gt_tile.spef 50727910         gt_tile_ss.lib 630223         gt_tile_ff.lib 621978
    gt_tile_func.sdc 110513       gt_tile_shift.sdc 1519

The model check of these views against the routed top was not run.

Next run
--------

* A hold buffer at the scan input ports and a few ps more hold margin into
  the tiles, or an ECO hold margin against the new views.
* The ECO's repair_design on extracted slews (it found the 4 pins and
  fixed none).
* Pads of half a step for the last leaves, and the balance checked at TT.
* The window-edge probe of ``test=extremes`` made independent of the start
  state.
