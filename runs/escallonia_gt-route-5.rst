Release 1.2's top, first build
==============================

The top of release 1.2 is built by the main flow on the tile's fifth layout
(gt_tile-route-2.rst), in release 1.1's floorplan, with the clock balance
on mean arrivals (43d00e4) and the shift SDC that times ``scan_en``
(5f3241b). ``make top-gds NUM_CORES=12`` ran in /work/main at 6953c18
(the tile's stages ran in the same checkout just before), from the tile's
views on. The build was stopped at the landing limit of the session, in the
stage named in the last section; nothing after it is claimed here.

Stages
------

Stage times at 12 threads (s): tile views 551 (four sessions), synthesis
90, floorplan 3, power grid 186, placement 97, clock tree 595, global route
569, detailed route 5,489.

=================================== ==========================================
figure                              this build (6953c18)
=================================== ==========================================
die                                 491.616 x 346.680 um (release 1.1's)
global route overflow               0 (M2 22.4%, M3 23.6%, M4 13.9% of capacity)
global route wire length            679,721 um
global route, setup at SS, estimate −216.7 ps, ``scan_in[4]`` to tile 4
global route, hold at FF, estimate  −30.9 ps, ``u_readout.beat0_data[45]``
detailed route                      5,489 s; 9,672, 2,147, 1,852, 99, 28, 25,
                                    24, 24 and 0 markers
=================================== ==========================================

.. figure:: pictures/escallonia_gt-1.2-congestion.png

   Global-route usage of this build (the stage's own picture,
   reports/congestion.png): the tiles read full because their abstract
   blocks M1 to M6; the hub in the middle of rows 1 and 0 and the row
   channels carry the top's wires, with no overflow.

The detailed route took twice as long as release 1.1's fourth build
(2,712 s): the router held at 24 to 28 markers for three passes before the
last cleared them.

The setup miss at global route is on the kind of path that release 1.1's
builds also missed there and met once extracted (escallonia_gt-route-3.rst:
−142.8 ps estimated, +62.3 ps extracted): a core scan input on the south
edge, through five or six wire repeaters, into chain 0 of a far tile. Its
budget of 400 ps counts from the hub's mean clock arrival. Release 1.1's
hub registers were 24.6 to 27.9 ps ahead of the tiles' registers at SS;
balanced to them on the mean, the hub launches this budget later by about
as much, so the path has that much less time than in release 1.1. On placement estimates at the same stage the
path into tile 4 read::

        400.00 1278.73 v input external delay
          2.63 1281.35 v scan_in[4] (in)
        ...    (input222, wire4822, wire4821, wire8723, wire4820, wire4819)
         23.47 1561.62 v g_tile[4].u_tile/scan_in[0] (gt_tile)
         1.00 1433.68 ^ g_tile[4].u_tile/core_clk (gt_tile)
       -30.00 1403.68   clock uncertainty
        60.08 1463.76   library setup time
               -97.86   slack (VIOLATED)

Clock balance
-------------

The tree stage and global route balanced the hub to the tiles on estimated
wires (the stages' own lines at SS)::

    Clock balance, after repair: tile pins 309.2 to 315.4 ps, hub branches 527.9 to 548.6 ps,
      hub registers 539.6 ps, tile registers 536.0 ps
    Clock balance, global routes, 5 ahead of the hub: tile pins 381.3 to 441.1 ps,
      hub branches 602.7 to 624.3 ps, hub registers 614.2 ps, tile registers 634.8 ps

On the routed top's extraction the hub came out 46.5 ps after the tiles'
registers, and the balance after routing planned pads at the tile leaves
only, which bring the tiles up to the hub::

    Clock balance, extracted: tile pins 405.6 to 484.9 ps, hub branches 696.4 to 723.3 ps,
      hub registers 710.8 ps, tile registers 664.3 ps
    Clock pads: 47 at tile leaves, 19 at hub branches, 0 ahead of the hub's root
    Clock balance, predicted: tile pins 482.5 to 485.3 ps, hub registers 721.3 ps,
      tile registers 708.8 ps
    Clock pads: 66 cells new or moved, 99 nets to route again

The predicted offset is 12.5 ps at SS against the plan's 15 ps; it is the
stage's own prediction, and ``make top-clock`` has not run on this build.

The reroute of the 99 nets stopped twice on a pin without an access point
(``DRT-1231``), each time on a scan pin of a hub register in the type
register files, which the route had not touched: the scan enable of
``g_type[2].u_regfile.g_word[2].word[25]`` about 9 minutes into the first
attempt, and the scan input of ``g_type[3].u_regfile.g_word[10].word[32]``
in the third pass of the second attempt. Each time the stage stripped that
pin's net and routed again. A pass of the second attempt took about 20
minutes over the whole die (420 and then 345 markers before the stop).
Release 1.1's fourth build stopped in the same way on tile pins
(escallonia_gt-route-4.rst); here both pins are on hub registers. Whether
the 19 hub-branch pads, which detailed placement put among the hub's
registers, took those pins' access was not looked at.

The build was stopped for that session's landing during the third
attempt.

Clock balance, second run
-------------------------

``make top-gds NUM_CORES=12`` ran again in /work/main at e8e31e0, which
adds ``row_neighbour_nets`` (reroute.tcl): the nets on cells that abut a
new or moved cell in its row lose their wires ahead of the route. The
stages through detailed route came from the build cache under the same
input hashes, and the clock balance ran from its start (12,529 s). It
placed the same 66 pads and made the same prediction as in the first run;
131 nets on abutting cells joined the 99 that the pads touch::

    Clock pads: 66 cells new or moved, 230 nets to route again, 131 of them on cells that abut those in their rows

The reroute stopped on the same two pins as in the first run, in the same
order: the scan enable of ``g_type[2].u_regfile.g_word[2].word[25]`` at
30 to 40% of the first pass, and the scan input of
``g_type[3].u_regfile.g_word[10].word[32]`` at 90% of the third pass of
the second attempt. The third attempt ran all 64 passes and kept 466
markers from its sixth pass on (222 spacing on M2, 107 on M1, 82 shorts,
mostly on M3). The round in a session of its own stripped their 242 nets
and ended with none (890, 90, 45, 5, 3, 3 and 0 markers). The routed top,
extracted in a session of its own, read (the stage's lines at SS)::

    Clock balance, routed: tile pins 484.1 to 486.5 ps, hub branches 710.8 to 735.1 ps,
      hub registers 721.3 ps, tile registers 709.4 ps
    Clock balance, trimmed, 0 swaps: (the same)

That is 2.4 ps between tile clock pins and 11.9 ps from the tiles' mean to
the hub's, by the stage's own measure; ``make top-clock`` has not run on
this build.

Why the two pins stop the router was looked at on the database of the
replayed stage, with the pads placed and the nets stripped, just before
the route (scratch sessions outside the build):

- the two registers are 6.8 um and 27.0 um from the nearest new cell, and
  no wire of their nets lies within 0.3 um of one, so neither abuts a pad;
- ``pin_access`` on that database gives every standard-cell pin an access
  point (``stdCellPinNoAp = 0``), and of the 102,475 signal pins only the
  136 on nets without wires (the new and moved cells' nets) change their
  preferred access points; the two pins keep theirs.

So the cause that ``row_neighbour_nets`` names is not the cause of these
stops, and its comment is wrong in that. It is not changed yet, because a
change to reroute.tcl reruns the clock balance (3.5 hours here). What makes
the router lose these pins is not known.

Final stage
-----------

``6_final`` (137 s) on the balanced top, its own report
(``reports/6_final_timing.txt``)::

    worst slack max -2.5
    worst slack min -15.8
    wire3857/A                            320.00  350.39  -30.39 (VIOLATED)
    (5 pins over 320 ps, the last wire2042/A at 322.65)
    g_tile[4].u_tile/scan_in[0] (gt_tile) 1480.3 1482.9   -2.5 (VIOLATED)
    g_tile[7].u_tile/bc_data[97] (gt_tile)  497.2  481.4  -15.8 (VIOLATED)

The scan input into tile 4 that read -216.7 ps on the global route's
estimate reads -2.5 ps extracted. The ECO rounds are to mend these.

Clock report on the final stage
-------------------------------

``make top-clock`` reads the last ECO round's database. Its script
(flow/scripts/clock_report.tcl) was run by hand on ``6_final.odb`` and
``6_final.spef`` with the target's limits, at 3 threads, one corner a
session, before the ECO rounds:

======================================= ========= ========= =========
core_clk (ps)                           SS        TT        FF
======================================= ========= ========= =========
hub registers, mean                     721.3     541.8     436.8
hub registers, spread (at most 50)      28.7      23.1      21.7
tile clock pins, mean                   485.1     400.0     350.5
tile clock pins, spread (at most 25)    2.3       18.9      28.8 (fail)
tile view's own mean insertion          224.3     171.2     141.3
tiles' registers from the hub's mean    -11.9     +29.4     +55.1
                                                  (fail)    (reported)
clock-pin slew, TT (at most 60)                   36.9
======================================= ========= ========= =========

The offset holds at SS and misses the plan's 15 ps at TT by 14.4 ps. From
SS to TT the hub's registers come 24.9% earlier and the tiles' registers
19.5% earlier: the tiles' path from the port carries the top's long
H-tree wires, whose delay changes little between corners, and the hub's
carries gates. Balanced at SS, the tiles therefore lag the hub at TT and
FF. The offsets of the two corners differ by 41.3 ps, more than the 30 ps
that the ±15 ps budget leaves, so no choice of pads at the hub or the
tiles meets both corners on this tree; a tile path with less of its delay
in wire would. Release 1.1's figures (integration notes) have the same
sign: 24.6 to 27.9 ps at SS with the tiles late, and more at FF. The
tile clock pins' spread at FF (28.8 ps) is over the 25 ps that the
report holds at every corner; the pads chosen at SS are of several sizes
and thresholds, which scale apart at FF.

First ECO round
---------------

The first ECO round (``7_eco_1``) started at e8e31e0, from the final
stage's extraction: setup -2.5 ps on ``scan_in[4]`` into tile 4, which
the repair did not move, and 3,185 endpoints under its 15 ps hold margin,
the worst -20.0 ps at ``g_tile[3].u_tile/scan_en``. After the repair it
counted 3,414 cells new, moved or resized and 6,600 nets to route again,
and ``row_neighbour_nets`` added 9,361 nets on abutting cells. That round
was stopped, since the clock balance had shown that cause not to hold, and
the round started again at 105a2c9 without that call.

At 105a2c9 the round inserted 112 hold buffers (its hold table ends at
+14.96 ps against its 15 ps margin, "Unable to repair all hold checks
within margin") and sized the slew repeaters as before; setup stayed at
-2.5 ps on ``scan_in[4]``. It again counted 3,414 cells new, moved or
resized and 6,600 nets to route again, although its legalization moved
only the 112 new cells (1,915 um in all, at most 7.5 um) and about a dozen
repeaters changed size; why the count is so large was not looked at. Its
route went 4,065 and then 666 markers in the first two passes and stopped
on ``DRT-1231`` early in the third, on the D pin of
``u_readout.beat1_data[200]`` (net ``net4411``, untouched), about 45
minutes in. The second attempt was running when the build was stopped for
the session's landing, so the first ECO round did not finish, and the
second round, the GDS, the hand-off and every top check did not run on
this build.

The first ECO round started again, and stopped by a restart
------------------------------------------------------------

The round ran again from its start at 5b074a0 (its inputs those of
105a2c9) and repeated the run above step for step: the same slew sizing
(12 pins still over the margin after sizing), the same 112 hold buffers,
the same 3,414 cells and 6,600 nets to route again. Its route stopped on
``DRT-1231`` twice: on the D pin of ``u_readout.beat1_data[200]`` (net
``net4411``) after 4,065 and 666 markers, and in the second attempt on the
D pin of ``u_readout.beat0_data[22]`` (net ``net4147``) after 4,730 and
1,336 markers, each about half an hour into its attempt. Both registers
are SDFHx1 at x = 232.254 um (y = 206.82 um, R0, and y = 162.27 um, MX),
and each net joins three readout D pins and a gate input behind a wire
repeater (``wire4411``, ``wire4147``); why the router loses these pins was
not found. The third attempt ran all its passes and ended with 1,340
markers on 681 nets that no longer moved (its estimate: setup TNS
−6.7 ps, worst hold +3.7 ps). The marker round in a session of its own
had started when the machine was restarted, which ended every run, so the
round did not finish and wrote no database.

The build started again (27ac449)
---------------------------------

The machine was then replaced, and its build folder came back empty. The
tile's fifth layout was built again from synthesis with the same figures
(gt_tile-route-2.rst), and ``make top-gds NUM_CORES=12`` started at
27ac449 from the tile's views. At 27ac449 the ECO rounds print, for each
repair step and the legalization, the cells new, gone, moved or of
another master and the nets new or gone (flow/escallonia_gt/eco.tcl), to
find the step that makes the 3,414 cells; the only other change to the
top's stage inputs is a comment in reroute.tcl.

Stage times at 12 threads (s): tile views 394, synthesis 64, floorplan 2,
power grid 114, placement 57, clock tree 368, global route 387, detailed
route 2,798. Each stage repeated the first build's figures: the clock
tree's balance (after repair: tile pins 309.2 to 315.4 ps, hub registers
539.6 ps, tile registers 536.0 ps), the global route (no overflow, 679,721
um, estimates −216.7 ps of setup and −30.9 ps of hold) and the router's
passes (9,672, 2,147, 1,852, 99, 28, 25, 24, 24 and 0 markers). The clock
balance after routing was running when the session landed; nothing after
detailed route is claimed for this build.

Clock balance and final stage of the rebuilt top (27ac449)
----------------------------------------------------------

The clock balance after routing (``6_clock``, 7,070 s) repeated the first
build: its route stopped twice on ``DRT-1231``, on the SE pin of
``g_type[2].u_regfile.g_word[2].word[25]`` and on the SI pin of
``g_type[3].u_regfile.g_word[10].word[32]``, and its third attempt left 466
markers on 242 nets, which its round in a session of its own took to none.
Its own lines (``build/escallonia_gt/logs/6_clock.log``)::

    Clock balance, predicted: tile pins 482.5 to 485.3 ps, hub registers 721.3 ps, tile registers 708.8 ps
    Clock balance, routed: tile pins 484.1 to 486.5 ps, hub branches 710.8 to 735.1 ps, hub registers 721.3 ps, tile registers 709.4 ps

The final stage (103 s) read setup -2.5 ps and hold -15.8 ps, as in the
first build.

What the first ECO round changes
--------------------------------

The first ECO round at 27ac449 prints what each step changed
(``7_eco_1.log``)::

    ECO step repair_design: 0 new, 0 gone, 0 moved, 0 resized, 0 status, nets 0 new, 0 gone, 0 with another pin count
    ECO step repair_timing -setup: 0 new, 0 gone, 0 moved, 11 resized, 0 status, nets 0 new, 0 gone, 0 with another pin count
    [INFO RSZ-0046] Found 3185 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 112 hold buffers.
    ECO step repair_timing -hold: 3403 new, 0 gone, 0 moved, 0 resized, 0 status, nets 3403 new, 0 gone, 268 with another pin count

So the hold repair makes the count: it leaves 3,403 new BUFx2 buffers
(``hold8795`` to ``hold12203``), where its own message reads 112. A probe
(the round's script stopped at its legalization, on the same database,
at 8 threads) read each new buffer from the database: all 3,403 are
placed, with a driver on the input net and one to three loads on the
output net; 3,217 stand alone on their net and the rest form chains of two
or three; they stand at 3,364 distinct places. Read from the round's netlist
(``7_eco_1.v``), 1,716 of them drive the SI pin of a hub scan flop,
1,195 drive a hold buffer of an earlier stage, and the rest drive logic
gates, repeaters and 59 D pins. They are real delay on
3,185 endpoints that were under the round's 15 ps hold margin, so the
round's 6,600 nets to route again follow from the margin, not from an
error of the flow. The legalization that follows moved 3,016 cells
(its own summary counts 112, the same number as the repair's message)::

    ECO step detailed_placement: 0 new, 0 gone, 3016 moved, 0 resized, 11 status, nets 0 new, 0 gone, 0 with another pin count
    ECO: 3414 cells new, moved or resized, 6600 nets to route again Release 1.1's first round showed the same
(23 hold buffers in the message, 3,550 cells new, moved or resized,
escallonia_gt-route-4.rst). Why the repair's message counts fewer buffers
than it leaves was not looked at in the tool's source.

The round (8,385 s at 12 threads) then repeated the earlier build's route:
``DRT-1231`` on the D pins of ``u_readout.beat1_data[200]`` and
``u_readout.beat0_data[22]``, 1,340 markers on 681 nets after the third
attempt, and the round in a session of its own took them to none (1,630,
209, 190, 17, 5, 5 and 0). On the round's extraction
(``reports/7_eco_1_after.txt``)::

    worst slack max -6.2
    worst slack min 3.3
    wire2164/A                            320.00  386.08  -66.08 (VIOLATED)
    (4 pins over 320 ps)
    g_tile[4].u_tile/scan_in[0] (gt_tile) 1480.4 1486.5   -6.2 (VIOLATED)

The setup miss is the path that read -2.5 ps on the final stage: from the
port ``scan_in[4]`` at the west of the south edge, around the PLL hole,
through six repeaters to tile 4 in the east. Its budget counts from a hub
register at 770.3 ps, and its slowest stage is the 100 um wire from
``wire4820`` to ``wire4819`` (104.8 ps with the buffer). The setup repair
made no move on it in either round. At 4c483be the last round splits the
longest wire (over 30 ps) of each path left under the setup margin
(flow/escallonia_gt/eco_last.tcl).

Second ECO round, GDS and sign-off (4c483be)
--------------------------------------------

The second round (``7_eco``, 1,834 s) split eight nets for their extracted
slew and the setup path's longest wire::

    ECO: setup -6.1 ps at g_tile[4].u_tile/scan_in[0]: net4820 (58.0 ps from wire4820/Y) split at (332.1, 30.7) um
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: 11 cells new, moved or resized, 22 nets to route again

Its route ended with no marker (216, 2, 2, 0). On its extraction
(``reports/7_eco_after.txt``): worst setup slack +23.1 ps
(``scan_in[0]`` of tile 4), worst hold slack +11.6 ps (``cfg_valid`` of
tile 7), no pin over the slew limit; 34,411 cells, 12.2% SLVT, 69.6% of
the core. The GDS took 37 s.

``signoff run signoff/escallonia_gt.toml --record -j 8`` on it
(runs/reports/escallonia_gt-1.2-signoff.txt) gave SIGNOFF FAIL, 27 passed,
with setup +23.8 ps, hold +11.6 ps and 96.6 mW, and two failures:

* ``crossings``: in the shift mode, ``core_rst_n`` into
  ``u_reset_sync.sample_first`` has no ``[[crossing]]`` entry (the
  configuration lists the reset crossing for the functional mode only).
* ``ir``: a static drop of 2.03% on VDD (14.2 mV at
  ``clock_tile_pad6_428771``) against the 2% limit.

The project's checks on the same database: ``top-final-check``,
``top-scan`` and ``top-scan-fail``, ``top-abstract-check`` and its
``-fail`` passed. ``top-clock`` failed as the plan's offset and the FF
spread predict: SS passes (tiles' registers -12.0 ps from the hub's),
TT fails (+29.3 ps against 15 ps), FF fails on the tile clock pins'
spread (28.8 ps against 25 ps). ``netlist-latency`` ran 100 crossings
at 50 cycles each, but none of the 100 words matched the model; the cause
was not looked at. ``make handoff`` stopped in the top's timing views:
the sign-off command's SDC script refuses to unset the input delay of
``scan_en``, which the functional SDC now times from both clocks with a
reference pin; flow/scripts/views.tcl now leaves out the input delays of
a port that the SDC times against two clocks, and a view written so at SS
on this database (in a scratch folder, by hand) passed the script's own
comparison with write_timing_model. Since the hand-off did not run, the
hand-off SDC check, flat timing (it needs the sign-off run's parasitics
and ran before them) and the model check did not run on this build.

``make pictures`` drew the top from ``7_eco``
(runs/pictures/escallonia_gt-1.2-eco.png, written by ``make pictures`` at
4c483be and copied under this name).

At 0027c67 ``make handoff NUM_CORES=6`` wrote the hand-off from ``7_eco``
(about 17 minutes), and ``make handoff-sdc-check`` (every mode of both
levels, plain SDC), ``handoff-sdc-check-fail`` and ``top-abstract-check``
on the hand-off LEF passed.
