Fourth build: corrected tile views and a trimmed clock balance
==============================================================

Release 1.0 (escallonia_gt-route-3.rst) left three of the project's checks
failing: the tile clock pins spread 29.3 ps at SS against the plan's 25 ps,
and the tile's views read about 1 ps optimistic against flat timing. Two
changes answer them, and each changes every stage of the top:

* **Tile views** (0e46991, 04e0783). The tile's clock pin net is timed as
  flat timing joins it, driven by the top's tile clock leaf
  (``BUFx12f_ASAP7_75t_L``), instead of from an ideal ramp into a lumped pin
  capacitance (doc/integration.rst, Timing models).
* **Clock balance** (c60105c). The post-route pads are planned on estimated
  wires with each pad's own delay and load, a quarter-pad lag gets a pad,
  and each pad takes the size and Vt that lands its tile pin nearest the
  target; after the reroute a trim in a session of its own, on the new
  extraction, swaps pads and leaves between their LVT and SLVT twins, which
  share their layout. On the third build's frozen routed balance the trim
  alone took the spread from 28.6 to 15.4 ps at SS.

The build cache was empty at the start of this build (a new machine), so
both levels were built from the committed files: ``make tile-gds
NUM_CORES=12`` and then ``make top-gds NUM_CORES=12`` in a clean clone at
04e0783, and the clock balance again at aeb9f35, a3ae77a, 545428c,
3f79584, 046fea6 and 82efca9. The two levels are made in two ``make`` runs because the tile's view step names its database when
``make`` starts. The clock balance's reroute first stopped
on a tile pin, which the script now handles (aeb9f35), and then left router
markers in every form tried (c5be897, 3f79584, 82efca9), or,
when the whole top was routed again (046fea6), a clean layout whose clock
no longer met the plan. At 471e28d the clock balance routed clean with its marker rounds in
sessions of their own, and ``make signoff`` at e8552a2 took the build
through its ECO rounds to sign-off (the last three sections).

The tile, built again
---------------------

The tile's stages ran again from synthesis and gave the layout of release
1.0: the router's passes gave the same markers as gt_tile-route-1.rst
(7,908, 1,248, 867, 27, 5, 5 and 0), and ``signoff run
signoff/gt_tile.toml --record`` on it gave SIGNOFF PASS, 27 passed, with the
same figures as release 1.0::

    figures: synth_cells=26658 die_area_um2=6899 core_area_um2=6538.4 cell_area_um2=4130.7
      wire_length_um=1.7419e+05 power_mw=5.253 period_ns=1 setup_slack_ns=0.015768
      hold_slack_ns=0.004915 timed_endpoints=14248 exceptions=2 excepted_endpoints=0

``make tile-final-check``, ``tile-scan``, ``tile-scan-fail``, ``tile-clock``
(spread 38.1 ps, clock-pin slew 26.1 ps at TT) and ``tile-clock-fail``
passed on it. Stage times at 12 threads: detailed route 32 minutes, ECO
36 minutes (one ``DRT-1231`` retry), views 432 s (four sessions).

The top up to detailed route
----------------------------

=================================== ===================== =====================
figure                              third build (557d721) this build (04e0783)
=================================== ===================== =====================
global route, setup at SS, estimate -142.8 ps             -123.6 ps
global route overflow               0                     0
detailed route                      2,587 s, 0 markers    2,712 s, 0 markers
=================================== ===================== =====================

Stage times at 12 threads: synthesis 70 s, power grid 108 s, placement
52 s, clock tree 310 s, global route 320 s.

Clock balance
-------------

The balance read, on the routed top's extraction at SS, and planned::

    Clock balance, extracted: tile pins 427.7 to 494.0 ps, hub branches 668.4 to 690.7 ps,
      hub registers 680.5 ps, tile registers 664.2 ps
    Clock pads: 25 at tile leaves, 22 at hub branches, 0 ahead of the hub's root
    Clock balance, predicted: tile pins 488.3 to 494.6 ps, hub registers 689.0 ps,
      tile registers 699.5 ps
    Clock pads: 47 cells new or moved, 75 nets to route again

The first run of the stage (at 04e0783) stopped: the reroute ended four
times in a row on a tile pin without an access point (``DRT-1231``), each
time on the next bit of one bus on the west edge of tile 6 (``bc_data[12]``,
``[13]``, ``[14]``, ``[15]``), whose wire repeaters sit beside the H-tree's
west node (``clock_tile_west`` at (87.1, 173.1) um). Each attempt passed the pin
whose net the one before had stripped, and the stage gave up at its fourth
attempt.
At aeb9f35 a tile pin without an access point strips every net on that
tile's pins within 15 um of it (45 nets for ``bc_data[12]``), and the stage
may try six times. Run again (at aeb9f35), the stage passed the same pin
at its second attempt and balanced the trees (the stage's own lines, on its
own extraction at SS)::

    Clock pads: net1122 and 44 nets beside it lose their wires for g_tile\[6\].u_tile/bc_data[12] (attempt 1)
    Clock balance, routed: tile pins 487.7 to 504.1 ps, hub branches 678.6 to 705.5 ps,
      hub registers 690.0 ps, tile registers 702.4 ps
    Clock trim: clock_tile_pad15_238211 becomes BUFx6f_ASAP7_75t_SL
    Clock trim: clock_tile_pad4_218209 becomes BUFx3_ASAP7_75t_SL
    Clock trim: clock_tile_pad12_178205 becomes BUFx5_ASAP7_75t_SL
    Clock balance, trimmed, 3 swaps: tile pins 487.7 to 499.1 ps, hub branches 678.6 to 705.5 ps,
      hub registers 690.0 ps, tile registers 701.4 ps

The tile clock pins spread 66.3 ps before the balance, 16.4 ps after the
reroute and 11.4 ps after the trim, against the plan's 25 ps; the third
build's balance had read 19.3 ps by its own prediction and 29.3 ps on the
final extraction. These are the stage's own figures at SS on a layout that
was not clean, and ``make top-clock`` has not run on this build.

But the reroute ended with 287 router markers, unchanged over its last 60
passes, and the stage went on without a word; ``6_final`` and the first ECO
round started from it, and the round was ended once the markers were read.
The markers (``reports/6_clock_drc.rpt``): 235 metal spacing, 22 shorts, 18
cut spacing, 7 rechecks, 3 end-of-line and 2 cut shorts, on 138 signal
nets. 200 of them name VDD or VSS, most of them against a clock net on M1 or
M2 beside the hub's BUFx24 clock buffers (for example
``clknet_0_g_type[1].u_regfile.g_word[9].u_gate.gated_clk``, a net with a
non-default rule), and 32 lie on ``clock_tile_group3_out``, which feeds
three new tile pads along the east edge and was routed onto the M5 track of
``clock_tile_east_out`` (13 shorts at x = 483.8 um, one every 4 um from
y = 175.5 to 223.4 um). The routed top's detailed route had ended with no
marker on the same nets, so the reroute, not the layout, left them.

.. figure:: pictures/escallonia_gt-clock-markers.png

   The 287 markers of the second clock balance run over the tile outlines
   (``flow/scripts/picture.tcl`` with ``PICTURE_MARKERS=DRC`` on that run's ``6_clock.odb``, 0.6 um
   per pixel): most in the hub's gated clock branches in the middle of row 1,
   a column on the east edge where ``clock_tile_group3_out`` lies on
   ``clock_tile_east_out``.

At a3ae77a the nets named in markers that are left lose their wires and are
routed again, twice at most, and markers left after that stop the stage.
That run (06:06 on the same inputs) passed ``bc_data[12]`` at its second
attempt as before and ended its route with the same 287 markers; with the
138 nets stripped and routed again from scratch, the router's passes went
806, 323, 306, 290 and then held at 287 again::

    Clock pads: 287 markers left on 138 nets, which lose their wires (round 1)
    [INFO DRT-0199]   Number of violations = 806.
    [INFO DRT-0199]   Number of violations = 323.
    [INFO DRT-0199]   Number of violations = 306.
    [INFO DRT-0199]   Number of violations = 290.
    [INFO DRT-0199]   Number of violations = 287.
    Clock pads: 287 markers left on 138 nets, which lose their wires (round 2)

It was ended in its second round, which would have stopped the stage.
Since fresh wires give the same markers, the wires are not what holds them.
What the reroute does differently from the routed top's route is its global
route: the incremental global route that gives the rerouted nets their
guides ran with signal layers alone and the kit's full M2 and M3 capacity,
where the routed top's global route (``groute.tcl``) keeps clock nets on M4
to M7 and takes capacity off M2 and M3. Of the 287 markers left by the second run, 233
lie on M1 and M2 (73 and 160), 22 on M5 and 11 on M4, around rerouted
clock nets with a non-default rule. The clock balance now sets the
same layers and adjustments before its incremental global route (c5be897).
That was the likely cause, not a shown one; the fourth run below shows
that it was not.

The fourth run of the stage (at 545428c, 07:51, with the layers and
adjustments of c5be897) stopped on ``bc_data[12]`` of tile 6 at its first
attempt as before, passed at its second, and ended its route with the same
287 markers, held over its last passes::

    Clock pads: net1122 and 44 nets beside it lose their wires for g_tile\[6\].u_tile/bc_data[12] (attempt 1)
    [INFO DRT-0199]   Number of violations = 287.
    Clock pads: 287 markers left on 138 nets, which lose their wires (round 1)

So the guides' layers are not what holds them. It was ended in its first
round, which had given 287 again in the third run. Two things the reroute
did that the routed top's route did not:

* The hand-built trees' nets were held (``setDoNotTouch``) before the
  reroute, so that repair leaves them alone. Two held nets share the one
  gcell column of the east channel at x = 483.4 to 483.9 um that their
  guides give them: ``clock_tile_east_out`` keeps its old M5 wire on the
  track at x = 483.804 um from y = 173.8 to 223.4 um, and the rerouted
  ``clock_tile_group3_out`` steps between the tracks at 483.612 and
  483.708 um with an M4 jog every 8 um and shorts the old wire every 4 um
  (the 13 shorts). That the router does not rip up a held net is likely,
  not shown.
* The clock nets with the tree builder's double-spacing rule keep it when
  they are routed again, and the markers against the rails beside the
  hub's BUFx24 clock buffers are those of the tile's ECO route
  (gt_tile-route-1.rst: 569 markers, all on such nets), with which the
  tile's sign-off run passed its routing check.

At 3f79584 the clock balance took ``route_clean`` from ``reroute.tcl``,
which the top's ECO rounds share, with the trees' nets held only after the
route, and a clock net named in a marker losing that rule with its wires.
That run (08:32) stopped on ``bc_data[12]`` and passed at its second attempt
as before, and the route ended with the same 287 markers; the first round
took the rule off 100 of the 138 nets and routed them again, and gave 287
once more::

    Clock pads: 287 markers left on 138 nets, which lose their wires (round 1)
    Clock pads: 100 of them lose the non-default rule
    [INFO DRT-0199]   Number of violations = 287.
    Clock pads: 287 markers left on 138 nets, which lose their wires (round 2)

It was ended in its second round. So neither the hold nor the rule holds
the markers. The 13 shorts have a cause that the wires show: the routed
top (``6_route.odb``) had ``clock_tile_group3_out`` straight on M5 at
x = 484.524 um, one gcell column east of the column whose M5 track at
x = 483.804 um ``clock_tile_east_out`` takes from y = 173.8 to 223.4 um. The
incremental global route of the reroute gave the rerouted
``clock_tile_group3_out`` guides in ``clock_tile_east_out``'s column, where
the detailed router does not find it room. The 200 spacing markers beside
the hub's BUFx24 clock buffers have no cause shown.

At 046fea6 the clock balance routes the whole top again after its pads,
from a new global route under ``groute.tcl``'s rules and with
``route.tcl``'s antenna repair, as the routed top was routed with no
marker. ``route_clean`` no longer takes the rule off; a round that leaves
as many markers as before ends the rounds, a short that is left stops the
stage, and other markers that are left are counted by kind and layer and
left to sign-off's routing and DRC checks.

The fifth run (at 046fea6, 09:41) routed the whole top again after the
pads: 31,067 nets lost their wires, the global route took 58 s with no
overflow, and the antenna check found nothing. The detailed route went
9,247, 2,109, 1,720, 121, 21, 10, 10, 5 and 0 markers in about 37 minutes,
clean, as the routed top's own route had been. But the clock moved::

    Clock pads: 47 cells new or moved; 31067 nets lose their wires and the top is routed again
    Clock pads: detailed route ended with no marker
    Clock balance, routed: tile pins 500.5 to 557.4 ps, hub branches 651.1 to 679.2 ps,
      hub registers 662.8 ps, tile registers 732.5 ps
    Clock balance, trimmed, 8 swaps: tile pins 500.5 to 544.4 ps, hub branches 651.1 to 679.2 ps,
      hub registers 662.8 ps, tile registers 730.2 ps

The plan had been 488.3 to 494.6 ps. The H-tree's own wires came out
slower: with the arrivals at SS read on both extractions (the routed top
with ``6_clock_before.spef``, this run's ``6_clock.odb`` with
``6_clock_routed.spef``), the wire delay from each H-tree buffer's output to
the next one's input was

=============================================== ======== ======== =======
wire                                            routed   rerouted change
=============================================== ======== ======== =======
``clock_tile_trunk`` to ``east_repeater``       52.1 ps  59.1 ps  +7.0
``clock_tile_east_repeater`` to ``east``        50.6 ps  74.3 ps  +23.7
``clock_tile_west_repeater`` to ``west``        54.3 ps  51.4 ps  -2.9
``clock_tile_west`` to ``group0``               62.5 ps  82.5 ps  +20.0
``clock_tile_west`` to ``group1``               48.4 ps  73.5 ps  +25.1
``clock_tile_east`` to ``group2``               57.4 ps  68.0 ps  +10.6
``clock_tile_east`` to ``group3``               42.0 ps  63.2 ps  +21.2
=============================================== ======== ======== =======

so a balance planned on one route does not hold on another: the trees'
long nets take their layers from the global route, which sees a different
set of nets at each run. The stage's ``6_final`` read setup +21.4 ps and
hold -75.4 ps with the tile registers 67 ps after the hub's. The first ECO
round started on it and was ended, since the layout misses the plan's
25 ps by far.

A sixth run, outside the flow in a scratch folder, balanced once more on
that clean layout (its ``6_clock.odb`` as the routed top) with the partial
reroute of 3f79584. Its plan needed 16 tile pads, 40 hub branch pads and
3 delay pads ahead of the hub's root, and put the hub's registers at
754.3 ps, 91 ps later than on the routed top, which the output ports'
budgets would pay for. It was ended during its first route.

At 82efca9 a tile's pads go behind its leaf, between the leaf and the tile
pin, so that the H-tree's nets, the group nets among them, keep their
wires, and the reroute is again of the touched nets only. The pad that
drives the tile pin is a ``BUFx12f`` like the leaf, the pin driver that the
tile's views assume (``VIEW_CLOCK_DRIVER``); the pads between may take any
buffer of the list. A trial of the stage's planning on the routed top,
outside the flow, gave::

    Clock pads: 34 at tile leaves, 22 at hub branches, 0 ahead of the hub's root
    Clock balance, predicted: tile pins 492.7 to 494.2 ps, hub registers 689.0 ps,
      tile registers 700.2 ps

with every tile pin driven by a ``BUFx12f_ASAP7_75t_L``. The stage's run
at 82efca9 (11:13) planned the same, stopped on ``bc_data[12]`` of tile 6
at its first attempt as every run had, and ended its second with 255
markers, 32 fewer than before: none is on ``clock_tile_group3_out`` or
``clock_tile_east_out`` any more. A round of routing the 136 named nets
again gave 255 once more, and the stage stopped on the shorts among them::

    Clock pads: 56 cells new or moved, 89 nets to route again
    Clock pads: net1122 and 44 nets beside it lose their wires for g_tile\[6\].u_tile/bc_data[12] (attempt 1)
    Clock pads: 255 markers left on 136 nets, which lose their wires (round 1)
    Clock pads: marker left: 157 Metal Spacing on M2
    Clock pads: marker left: 73 Metal Spacing on M1
    Clock pads: marker left: 1 Metal Spacing on M4
    Clock pads: marker left: 4 Metal Spacing on M5
    Clock pads: marker left: 3 Short on M5
    Clock pads: marker left: 5 Short on M4
    Clock pads: marker left: 1 Short on M3
    Clock pads: marker left: 3 Lef58EolKeepOut on M2
    Clock pads: marker left: 5 Lef58CutSpacingTable on V4
    Clock pads: marker left: 3 Lef58CutSpacingTable on V3
    Error: clock_eco.tcl, 419 detailed route: 255 markers left after the reroute, 9 of them shorts

Seven of the nine shorts lie in the hub between one of its tree's leaf
nets or a new hub pad's net and a signal net on M4 or M5 (for example
``clknet_3_3__leaf_hub_clk5247`` against ``_17512_`` at x = 210.4 um,
y = 159.5 and 163.5 um); two are ``clock_tile_leaf7_out`` against VSS on M3
and M4 at (327.2, 173.3) um, beside tile 7's leaf. The spacing markers are
again clock nets against the rails beside the hub's clock buffers.

Across the runs the markers that a round of stripping leaves came back in
the same number: 287 after the third run's round with the rule kept, 287
after the fifth's with the rule taken off 100 nets, 255 after the
seventh's. That the round's second ``detailed_route`` in the same session
does not see the wires that were destroyed before it, or does not rip up
the clock nets that it read from the database, would explain it; neither
is shown. Routing the round in a session of its own, from a written
database, was the next test: outside the flow, the second run's
``6_clock.odb`` (287 markers, 24 of them shorts) was read in a new session,
the 138 nets named in its markers lost their wires, and the router went
519, 36, 19, 2, 2 and 0 markers in about 20 minutes::

    before: 287 markers, 24 shorts, 138 nets
    nets with guides: 138 of 138
    Fresh session: detailed route ended with no marker

So a round routed in the session that routed before it does not mend what
a round in a session of its own mends. At ab415db the
clock balance writes the routed top after its route and gives the markers
that are left rounds of their own sessions on that database
(``route_rounds_apart`` and ``reroute_round.tcl``).

Clock balance with its marker rounds apart (471e28d)
----------------------------------------------------

``make top-final NUM_CORES=12`` in a clean clone at 471e28d ran the clock
balance (3,841 s) and the final stage (82 s); every earlier stage of both
levels was taken from the build cache by content. From the stage's log
(``build/escallonia_gt/logs/6_clock.log``), all figures at SS::

    Clock balance, extracted: tile pins 427.7 to 494.0 ps, hub branches 668.4 to 690.7 ps, hub registers 680.5 ps, tile registers 664.2 ps
    Clock pads: 34 at tile leaves, 22 at hub branches, 0 ahead of the hub's root
    Clock balance, predicted: tile pins 492.7 to 494.2 ps, hub registers 689.0 ps, tile registers 700.2 ps
    Clock pads: 56 cells new or moved, 89 nets to route again
    Clock pads: net1122 and 44 nets beside it lose their wires for g_tile\[6\].u_tile/bc_data[12] (attempt 1)
    Clock pads: 255 markers left on 136 nets, which lose their wires in a session of their own (round 1)
    [INFO DRT-0199]   Number of violations = 518.   (then 37, 19, 2, 2)
    [INFO DRT-0199]   Number of violations = 0.
    Clock pads: detailed route ended with no marker
    Clock balance, routed: tile pins 492.5 to 494.9 ps, hub branches 678.0 to 705.6 ps, hub registers 689.8 ps, tile registers 700.3 ps
    Clock balance, trimmed, 0 swaps: tile pins 492.5 to 494.9 ps, hub branches 678.0 to 705.6 ps, hub registers 689.8 ps, tile registers 700.3 ps

The route in the stage's own session left the same 255 markers as the
seventh run (9 shorts); the one round in a session of its own took them
to none, so the routed top is clean with only the touched nets and the
nets named in markers routed again. The sixteen tile pins spread 2.4 ps on
the stage's extraction, against 66.3 ps before the pads and the plan's
25 ps; the trim found nothing to swap. The tile registers' mean arrival is
10.5 ps after the hub registers'. Memory peaked at about 36 GB while the
round's session ran beside the stage's session, which holds its database.
The final stage (``6_final_timing.txt``) then read worst setup slack
+48.0 ps and worst hold slack -34.8 ps (the ECO's to mend), with two pins
over the slew limit (``wire3859/A`` 328.7 ps, ``wire2054/A`` 327.5 ps).

ECO rounds with their marker rounds apart (e8552a2)
---------------------------------------------------

``make signoff NUM_CORES=12`` in a clean clone at e8552a2 took both levels'
stages through the final stage from the cache, signed off the tile
(SIGNOFF PASS, 27 passed, the figures of release 1.0) and ran the top's ECO
rounds. The first round (5,465 s; ``build/escallonia_gt/logs/7_eco_1.log``)::

    ECO: 9 pins over the slew margin of 10% after sizing
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 3300 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -34.835 | -820.862 | g_tile[0].u_tile/scan_in[0]
    final |       0 |      23 |            0 |    +0.2% |  14.702 |   0.000 | g_tile[2].u_tile/bc_data[94]
    ECO: 3550 cells new, moved or resized, 6851 nets to route again
    [INFO DRT-0199]   Number of violations = 5022.    (then 656)
    ECO: net4974 and 0 nets beside it lose their wires for u_readout.beat0_data\[194\]$_DFF_P_/SE (attempt 1)
    [INFO DRT-0199]   Number of violations = 5683.    (then 1317, 1258, 682, 659, 657, and 656 to the last pass)
    ECO: 656 markers left on 644 nets, which lose their wires in a session of their own (round 1)
    [INFO DRT-0199]   Number of violations = 1907.    (then 250, 178, 14, 2, 1, 1, 1, 1)
    [INFO DRT-0199]   Number of violations = 0.
    ECO: detailed route ended with no marker

In the ECO's own session the route held 656 markers through its last
passes, 345 of them shorts on M2 and M3 and 217 spacing markers on M1 and
M2; the round in a session of its own took them to none, as in the clock
balance. The round's timing on the new extraction
(``7_eco_1_after.txt``): worst setup slack +42.1 ps, worst hold slack
-6.5 ps (``scan_in[0]`` of tiles 1 and 0, and ``bc_data[77]`` of tile 2 at
-2.5 ps), no pin over the slew limit. Memory peaked at about 40 GB while
the round's session ran beside the ECO's.

The second round (1,776 s; ``7_eco.log``) sized four drivers and split five
nets for their extracted slew, repaired hold to 10 ps, and routed its 54
touched nets to no marker in its own session (207, 2, 2, 0), so it ran no
round apart. On its extraction (``7_eco_after.txt``): worst setup slack
+40.1 ps, worst hold slack +0.2 ps (``bc_data[107]`` into tile 2), no pin
over the slew limit. The GDS took 39 s.

Sign-off of the fourth build (make signoff at e8552a2)
------------------------------------------------------

The same ``make signoff`` then wrote the views, drew the pictures, signed off
the top and ran the project's checks. From its logs
(``build/logs/signoff-*``; excerpts in ``runs/reports/``)::

    SIGNOFF PASS gt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS escallonia_gt: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS | 0.040145 ns (at least 0), u_broadcast.bc_data[86]$_DFF_P_/QN to g_tile[15].u_tile/bc_data[86]
    hold/func/FF  | 0.000188 ns (at least 0), u_broadcast.bc_data[107]$_DFF_P_/QN to g_tile[2].u_tile/bc_data[107]
    slew/func/SS  | 0 pins over; worst wire1985/A 0.2957 ns (at most 0.32)
    pass  core_clk arrival spread at macro clock pins 3.3 ps at most 25 ps      (SS; TT 14.3 ps, FF 22.6 ps)
    pass  core_clk arrival spread 34.6 ps at most 50.0 ps                       (SS; TT 29.5 ps, FF 26.3 ps)
    setup WNS 37.7 ps, TNS 0.0 ps                                               (flat, func, SS)
    hold WNS 0.0 ps, TNS 0.0 ps                                                 (flat, func and shift, FF)
    model_check: all 40 paths within bounds                                     (tile views, SS and FF)
    model_check: all 487 timed ports within bounds                              (top views, SS and FF)
    netlist latency: PASS (50 cycles for all 100 crossings)

Before and after, against release 1.0 (third build):

==========================================  =====================  =====================
figure                                      release 1.0 (5fdeaf4)  fourth build (e8552a2)
==========================================  =====================  =====================
tile clock pins, SS / TT / FF               29.3 / 22.7 / 18.1 ps  3.3 / 14.3 / 22.6 ps
hub registers' spread, SS / TT / FF         35.1 / 30.5 / 28.3 ps  34.6 / 29.5 / 26.3 ps
top setup (sign-off, SS)                    +39.6 ps               +40.1 ps
top hold (sign-off, FF)                     +9.7 ps                +0.2 ps
worst slew (SS)                             289.1 ps               295.7 ps
flat setup SS / hold FF                     +48.4 / +4.9 ps        +37.7 / +0.0 ps
tile views against flat timing, SS setup    1.1 to 1.4 ps optim.   at most 0.3 ps optim.
tile views against flat timing, FF hold     0.7 to 0.9 ps optim.   at most 0.3 ps optim.
top IR drop VDD / VSS                       1.57 / 1.60%           1.75 / 1.49%
project checks in make signoff              20 passed, 3 failed    23 passed, 0 failed 
==========================================  =====================  =====================

The balance that meets the plan's 25 ps at SS runs 22.6 ps at FF, since the
pads are chosen at SS; the plan budgets SS and TT. Hold at FF is where the
fourth build has lost margin: the tile registers arrive later against the
hub's broadcast registers than in release 1.0, and the ECO's hold repair
(to 15 ps, then 10 ps) ends at +0.2 ps once routed.

``signoff run --release`` then ran in the same clone at both levels::

    SIGNOFF PASS gt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS escallonia_gt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is e8552a2 (tag release-1.1).

What failed and what is open
----------------------------

* Every clock balance, and the first ECO round of this build, stopped once
  on ``DRT-1231`` and passed at the second attempt; each stop costs a whole
  detailed route (about 15 minutes).
* In the routing session's own rounds the router's markers did not move
  (255 in the clock balance, 656 in the first ECO round); in a session of
  their own they went to none. Why is not known. The two sessions side by
  side took about 40 GB.
* Hold at FF: +0.2 ps in sign-off and +0.0 ps in flat timing, with no
  stated margin left at the end of the ECO.
* The tile's ECO (``flow/scripts/eco.tcl``) does not use reroute.tcl; its
  569 clock spacing markers stand, as the tile's sign-off passed them.
* The whole-top reroute (046fea6) and the pads ahead of the leaves were
  given up for the pads behind the leaves with rounds apart; their runs are
  recorded above.
* The second and the fifth run's marker reports went with the runs that
  followed them (each round deletes the report before it routes); their
  figures above are from the logs and from the copy of the second run's
  report kept with its database outside the build folder.
* The tile's first sign-off of this build matched release 1.0, but its
  ``--record`` row went with the clone it ran in; the verdict lines of that
  run are from its log; the sign-off in ``make signoff`` at e8552a2 wrote
  its row to ``runs/signoff.csv``.
