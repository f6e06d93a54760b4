Leg quality cut, second complete build of both levels
=====================================================

The build cache of the earlier runs (runs/gt_tile-eco-2.rst) survived:
release 1.1 built at both levels, and the first complete build of the
tile's ECO, whose splice had the fault in ``res_data[15:12]``. This build
starts again from the splice, with the fixed glue (f931197), at twelve
threads (``ECO_THREADS``).

The tile's new wires inside release 1.1's abstract
--------------------------------------------------

The top's sign-off trial on the first build found 8 shorts of top nets into
the tiles. Release 1.1's tile abstract has one obstruction rectangle on each
of M1 to M6 and on the implant layers, the extent of the tile's shapes
(``write_abstract_lef -bloat_occupied_layers``), from y 1.057 to 99.644 µm
over the tile's whole width. Release 1.1's tile has no signal shape below
y 1.1 µm; its lowest shape is the VSS strap on M5 at 1.057 µm. The first
build's final tile had 15 signal nets below that rectangle, on M2, M3 and
VIA23 down to y 0.877 µm, under the first row (read from its ``9_eco.odb``
by a scratch script). Its abstract grew to 0.877 µm, and release 1.1's top
routes nets in that band.

The fix is at the tile (9e0d9d5). Every routing session of the tile's ECO
holds routing obstructions outside release 1.1's rectangle on M1 to M6
(``eco/tile/bands.tcl``), made after each ``read_db`` and taken away around
each ``write_db`` and ``write_def``. ``make eco-tile-abstract``
(``eco/tile/abstract_within.py``) compares the new abstract with release
1.1's, and the top's ECO starts only after it passes. On the first build's
abstract the check fails on all ten layers (0.877 against 1.057 µm), and
``make eco-tile-abstract-fail`` sees it fail on an abstract grown by
0.18 µm.

Splice
------

648 cells added (80 flops, 564 glue cells, 4 port buffers), 885 nets whose
pins changed, chains of 892, 893, 892 and 893 flops, every signal net
routed again (29,036). Global route: no overflow. The detailed route, with
the bands held, passed these markers:

===== ================ ================
pass  markers          wire (µm)
===== ================ ================
1     9,577            192,373
2     2,297            191,568
3     1,972            191,495
4     433              191,573
5     170              191,589
6     108              191,593
7     66               191,591
8     66               191,591
9     2                191,588
10    0                191,589
===== ================ ================

The route took 55 min 51 s and the stage 3,413 s. No signal shape of the
spliced tile lies outside y 1.1 to 99.6 µm (the same scratch script on
``8_splice.odb``).

Timing rounds
-------------

On the spliced tile, release 1.2's tile constraints read setup +17.2 ps at
SS and hold −75.5 ps at FF, with the write-data nets of ``qual_min`` over
the slew limit at up to 663 ps.

The first round (``9_eco_1``) added 19 buffers for slew, sized 7 cells for
their extracted slews and added 83 hold buffers (52 endpoints from
−75.5 ps to +3.15 ps on estimates). Its route passed 2,392, 797, 577, 437,
285, 217, 180, 146, 100, 98, 73, 15, 1, 1, 9 and 0 markers in 1 h 8 min
53 s (stage 4,266 s). The router routes every net of the tile again from
the global route's guides, not only the 177 nets that the round touched,
so a round costs about as much as the splice's route. Once extracted, the
tile read setup +17.4 ps, hold +1.9 ps, and 17 inputs of the quality
compares up to 1.5 ps over the 320 ps slew limit.

The second round, as the first build had it (``ECO_WHEN_FAILING``, 3 ps of
hold margin), added 2 buffers for slew and 2 hold buffers, and routed in
801 s. It read setup +17.4 ps, hold +3.2 ps and no slew miss.

Sign-off of that build (``signoff run signoff/gt_tile_eco.toml
--record``; its rows in ``runs/signoff.csv`` were not committed, since the
run failed) passed 27 checks and failed one:

* ``frozen`` placement: 2 changes, ``_31089_`` (was 8.64 45.09 MX, is
  8.532 45.09 MX) and ``_46080_`` (was 14.202 38.07 MX, is 13.554 38.34
  R0). The first round had sized both of these release 1.1 cells up for
  their extracted slews (NOR2x1 to NOR2x2, INVx1 to INVx2), and the
  legaliser moved them. Their nets are release 1.1's own: the splice routes
  every net again, so some of release 1.1's slews change.
* ``equiv``, ``rtl`` and ``gatesim`` (24 of 24) passed on the fixed
  splice, as did ``power`` (5.72 mW), ``ir``, ``drc``, ``lvs``,
  ``routing``, ``slack`` (setup +17.4 ps, hold +3.3 ps) and the rest
  (runs/reports/gt_tile_eco-signoff-2.txt).

That tile is drawn below (``flow/scripts/layout_dump.tcl`` and
``layout_picture.py`` from its ``9_eco.odb``, as ``make eco-pictures``
draws it), with the 754 cells that release 1.1's tile lacks in red: the
splice's 648, the first round's 102 and the second's 4. No cell of release
1.1 is missing.

.. image:: pictures/gt_tile-1.2-build-2.png

The second round now keeps release 1.1's cells as release 1.1 has them
(6dd3ca4, ``eco/tile/keep_places.tcl``): cells of release 1.1 that stand
elsewhere than in release 1.1's DEF go back with their master, no cell of
release 1.1 is sized, and a slew that sizing would have mended gets a
buffer ahead of the pins over the margin. After the legalisation the stage
stops if any cell of release 1.1 stands elsewhere. It always runs, since
the cells that go back need their nets routed again.

The run of that round (6dd3ca4) put ``_31089_`` and ``_46080_`` back,
moved the first round's slew buffer ``load_slew4696`` off ``_46080_``'s
place, kept ``_31089_`` at its size where the round's sizing asked for
NOR2x2 again, and added 6 buffers (``BUFx4_ASAP7_75t_L``) ahead of 2 to 12
pins on the nets ``_03210_``, ``_03024_``, ``_18857_``, ``_04385_``,
``_00493_`` and ``_03205_``: 11 cells new, moved or resized, 21 nets to
route again. Once legalised, every cell of release 1.1 stood where release
1.1's DEF has it.

Its detailed route did not converge:

===== ========= ==================
pass  markers   time of the pass
===== ========= ==================
1     2,170     5 min 9 s
2     813
3     719
4     557
5     510
6     481
7     436
8     416
9     338
10    312       9 min 4 s
11    275
12    253
13    253
14    253       10 min 8 s
===== ========= ==================

The 253 markers of the last passes were 72 shorts, 117 end-of-line
keep-outs, 25 end-of-line and 24 metal spacing markers on M2 to M5, and 15
cut spacing markers. From the tenth pass on, each pass ran on one thread
(CPU time equal to elapsed time), so the markers stand in a few regions of
the tile. The router writes its marker report only when it ends, and with
``-droute_end_iter 64`` it would have run for hours more, so the stage was
stopped after the fourteenth pass, 1 h 33 min in. No output of the round
was written, and where the markers stand is not known.

A scratch run of the same round (the same inputs, with the router's
passes cut to four by a wrapper in a scratch script, not in the project)
gave the same markers pass by pass (2,170, 813, 719, 557), so the route
repeats exactly at twelve threads. Its 557 markers on 260 nets then went to
a round apart, in a session of its own. That round's router also assigned
tracks to every wire of the tile (152,113 vertical and 108,975 horizontal
in track assignment, as in the round's own session), so it too routes the
whole tile again. Its first pass read 4,237 markers, and the run was stopped there. Every
net of ``9_eco_1.odb`` but two carries both its wires and its global route
guides (29,138 of 29,140, read by a scratch script). A second scratch run tested that: on ``9_eco_1.odb``, 27 signal nets
(every thousandth, clock nets left out) lost their wires and kept their
guides, and every other net kept its wires and lost its guides
(``clearGuides``). The router then assigned tracks to 150 vertical and 138
horizontal wires only, and ended after three passes with 97, 1 and 0
markers, in 9 min 23 s at twelve threads, with 191,516 µm of wire. So the
router routes again every net that has guides, and a round whose untouched
nets lose their guides routes only what it touched. That run wrote no
database, and neither the wires it kept nor its timing were read.

What this build leaves
----------------------

* The tile's splice and first round are built and in the cache
  (``8_splice``, ``9_eco_1``). The second round has to be run again, and
  its route, and the rounds apart's, should first clear the guides of the
  nets that keep their wires, as the second scratch run did. That change
  is not made yet.
* The first attempt's second round (``ECO_WHEN_FAILING``) gave a tile that
  passed every check of ``signoff run signoff/gt_tile_eco.toml`` but frozen
  placement. Its views and GDS were built, and ``make eco-tile-abstract``
  passed on them (obstructions from y 1.057 to 99.383 µm, inside release
  1.1's 1.057 to 99.644 µm), as did ``make eco-tile-abstract-fail``. On
  those views the top's ECO found worst hold +11.6 ps at FF and no slew
  miss, and kept its start. These are not results of release 1.2.
* ``make eco-four-state`` passed on the patched RTL (core outputs checked
  in 907 cycles and AHB outputs in 230 fabric cycles), and
  ``make eco-four-state-fail`` failed as it should (``alg_valid``
  unknown).
* Not run on this build: ``make eco-tile-flat``, the top's GDS, views and
  sign-off, the project's checks at both levels, the release runs and the
  tag.
