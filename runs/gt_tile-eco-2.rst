Leg quality cut spliced into release 1.1's tile, second to fourth runs
======================================================================

The build cache of the first run (runs/gt_tile-eco-1.rst) survived, with
release 1.1 built at both levels from a clean clone of 4117013. The splice
ran again in ``build/eco/gt_tile`` at eight threads (``ECO_THREADS``), with
nothing of the top's build beside it, and with the router's log written to
``build/eco/gt_tile/logs/8_splice_route.log.N`` as it ran
(``eco/tile/router_log.tcl``). Until the route, every run spliced the same
633 cells into the same places, with the same chains (892, 893, 892, 893)
and the same 861 nets whose pins changed, as the first run did.

Routing the changed nets through release 1.1's wires
----------------------------------------------------

The second run (9940679) stripped the wires of the 861 nets and routed them
with the detailed router, the other nets keeping release 1.1's wires. Its
log shows what the first run could not:

========== ================ ==========================================
pass       splice, markers  release 1.1's route of the whole tile
========== ================ ==========================================
1          13,988           7,908
2          5,493            1,248
3          about 5,050      867
========== ================ ==========================================

After the second pass, 889 of the markers were shorts on M2 and 757 on M3,
and 915 and 624 end-of-line keep-outs on the same layers. The passes took
about 11 minutes each. At that pace the route would not have ended within
hours, which is what the first run's 2 h 52 min without an end had shown.
The run was stopped after 30 minutes.

The incremental global route of the splice ran before any routing rule was
set, so the guides of the touched nets could use M2 and M3 at full capacity
and put clock nets on M2. The tile's own global route (``flow/gt_tile/
groute.tcl``) derates M2 to 0.50 and M3 to 0.40 and keeps clock nets on M3
and above. The third run (30d518d) set those rules before the incremental
global route. Its first pass gave 13,988 markers again, with the same counts
by kind and layer as the second run's, so the guides were not the cause. It
was stopped after that pass.

The new logic adds about 12,000 µm of wire: 187,512 µm after the first pass,
against release 1.1's 175,098 µm. Most of it is on the nets of the objects'
quality bits, each of which now reaches the compares of all nine conditions.
These nets cross a tile that release 1.1's wires already fill, and the
router has to push those wires aside a region at a time.

Routing the tile again on its placement
---------------------------------------

The fourth run (bdde44d) keeps the splice's placement and strips the wires
of every signal net of the tile. It then routes the tile as release 1.1's
route stage does: the global route under the tile's rules, then the
detailed route. No cell moves. Pins, outline, placement and clock tree are
what ``[frozen]`` keeps, and all of them stay. The routing is new
throughout, and ``nets_rerouted`` counts it.

Global route: 29,021 nets, no overflow, 248,476 µm (release 1.1's global
route: 28,275 nets, 225,307 µm).

The detailed route ended with no marker after eleven passes, in 71 minutes
at eight threads. The stage then stopped at its fill. ``filler_placement``
takes no account of fill cells that stand already, and it placed 82,662
cells over the release 1.1 fill that the splice had put back.
``check_placement`` failed, and the routed database had not been written.
The fifth run (d9fb5a5) writes the routed database before fill
(``8_splice_routed.odb``) and places the fill again over the whole tile, as
the tile's ECO stages do. It ran at twelve threads and gave the same
markers pass by pass as the fourth run:

===== ================ ================ ==================================
pass  splice, markers  wire (µm)        release 1.1's route, markers
===== ================ ================ ==================================
1     9,681            191,938          7,908
2     2,439            191,162          1,248
3     1,879            191,069          867
4     318              191,147          27
5     287              191,142          5
6     161              191,153          5
7     101              191,152          0
8     57               191,148
9     57               191,148
10    9                191,148
11    0                191,148
===== ================ ================ ==================================

The route took 54 min 45 s, and the whole stage took 3,342 s. It ended with
no marker, so there was no round apart. The antenna report is empty. The
tile's wire is 191,148 µm, 9.8% more than release 1.1's 174,156 µm.

The added cells stand mostly in one cluster on the west side of the tile.
That is where the leg registers of all nine conditions sit, and each compare
is pulled to the centre of what it connects. The picture below is drawn by
``make eco-pictures``' tile commands from the final ``9_eco.odb``. It shows
in red the 728 cells that release 1.1's tile lacks: the splice's 633 and the
95 buffers of the two timing rounds. No cell of release 1.1 is missing.

.. image:: pictures/gt_tile-1.2.png

Timing rounds
-------------

Release 1.2's tile constraints (``eco/tile/func.sdc``, from release 1.1's
flat timing; doc/plan.rst, *Hold margin across the tile boundary*) ask
more hold at many of the tile's ports than release 1.1's. On the spliced
tile they read setup +14.9 ps at SS and hold −73.5 ps at FF. The worst hold
is ``cfg_wdata[31]`` into ``access_data[31]``: its input has a minimum delay
of −48.1 ps and a path of one buffer and one gate. Eighteen flops' D pins
were over the slew limit at up to 635 ps, on the four write-data nets of
``qual_min``.

The first round (``9_eco_1``, 384c614; it ran as ``9_eco`` at d9fb5a5 with
the same inputs and settings, and its outputs were taken under the new name
with the same stage digest) repaired to no margin. It added 19 buffers for
slew and 44 hold buffers: 17 endpoints from −73.45 ps to +0.19 ps, on
wire-load estimates for the new nets. Its route of 98 nets passed 1,512,
514, 411, 320, 278, 237, 158, 139, 109, 61, 12, 7 and 7 markers and ended
with none, in 56 min 28 s (stage 3,514 s). Once routed and extracted, hold read −1.5
ps: the new flop ``access_data[28]`` into the scan input of
``u_math.pt_carry[17]``, a chain link with no hold buffer of its own.
Nine pins of the quality compares were up to 2.3 ps over the 320 ps slew
limit.

The second round (``9_eco``, ``ECO_WHEN_FAILING``, 3 ps of hold margin, on
the first round's extracted parasitics) added 2 buffers for slew and 30
hold buffers: 36 endpoints from −1.54 ps to +3.05 ps, 63 nets routed again.
Its route passed 171, 57, 29, 7 and 0 markers in 16 min 14 s (stage 1,103
s). Once routed and extracted, the tile reads setup +14.9 ps at SS and hold
+2.2 ps at FF under release 1.2's constraints, and no pin is over the slew
limit (``reports/9_eco_after.txt``).

Sign-off of the first complete build
------------------------------------

``make eco-tile-all`` then wrote the views, the GDS and the chain trace, and
``signoff run signoff/gt_tile_eco.toml --record`` ran on the result at
384c614 (runs/reports/gt_tile_eco-signoff-1.txt). It failed, 23 passed:

* Everything about the layout passed: ``frozen`` (pins, outline, placement,
  and the clock tree with its 80 listed sinks), ``placement``, ``grid``,
  ``routing``, ``drc`` (36 of 77 windows), ``lvs``, ``parasitics``,
  ``slack`` (setup +15.1 ps at SS, hold +2.2 ps at FF, under release 1.2's
  constraints), ``corners``, ``electrical``, ``clocks``, ``sdc``,
  ``constrained`` and ``exceptions``. The bench, coverage and mutants on the
  patched RTL passed too.
* ``equiv`` and ``rtl`` failed on the same four registers,
  ``u_result.res_data[12]`` to ``[15]``. Their next states differ from the
  patched synthesis and from the RTL. ``gatesim`` failed every test on the
  final netlist: the ``regs`` test counted 306 mismatches, each a read
  beat of the result lane with bits 15:12 zero (``data 0fff, expected
  ffff``). ``power`` and ``ir`` could not run, since their workload fails
  on the final netlist.

The cause is a fault of the splice. The result lane carries ``read_data
[31:16]`` in the cycle after a read's first beat (``gt_tile_result``). In
release 1.1 bits 31:28 of ``read_data`` are zero, so the synthesis of
``res_data[15:12]`` has no term for that beat. The splice added the
``read_data[31:28]`` registers, but nothing that carries them into
``res_data[15:12]``. The glue now has that term (f931197): the present
input of each of the four registers ORed with the second beat's bit. The
beat is decoded from ``step[6:4]``, ``read_valid`` and ``read_second`` with
the reset, as the RTL orders them. A trial splice at f931197 (before its
route) passes ``equiv`` and ``frozen``, and ``gatesim`` passes all 24 runs
on its netlist (``signoff run --only`` on a copy of the configuration that
names the trial's database): 648 cells added (564 glue cells) and 885 nets
whose pins changed. The bench's read-back test (tile
``regs``, design review row 20) passes on the RTL, where the path exists.
It failed on the final netlist in ``gatesim``, as it should.

The project's tile checks ran on this build as well. They are to be run
again on the next build:

* ``make eco-tile-scan``: chains of 892, 893, 892 and 893 flops shift;
  ``eco-tile-scan-fail`` sees chain 2 one flop short.
* ``make eco-tile-clock`` at TT: insertion 153.4 to 193.6 ps, spread
  40.2 ps, clock-pin slew at most 38.3 ps (release 1.1: 152.6 to 190.7 ps,
  38.1 ps, 26.1 ps). The ``qual_min`` flops load the gated clocks of their
  words.

The top, on this build's views
------------------------------

``make eco-top-synth eco-top-eco eco-top-gds eco-top-views`` ran on the
views of this build. Release 1.1's top read worst hold +10.3 ps at FF with
the new tile views, against +0.2 ps with release 1.1's views, and no slew
miss. So the round kept ``8_start`` as ``9_eco``, with no cell added. The
tile's own hold repairs at its ports (``eco/tile/func.sdc``) gave the
margin that the top's repairs had not. The top's sign-off on these views
is not a result of release 1.2, since the views change with the fixed
splice. It ran all the same, without ``--record``, to find what the top's
configuration and stages lack (runs/reports/escallonia_gt_eco-signoff-trial.txt,
at 8b7a805). It was stopped after ``ir`` to leave memory for CI.

Before it, ``frozen`` had refused to run at all. The top's final database
was release 1.1's, byte for byte, and a start that is the final layout
itself is refused. The start is now release 1.1's DEF (8b7a805), and all
five kept kinds pass (pins, outline, placement, clock tree, logic).

In the run, two checks failed:

* ``macros``: the database kept release 1.1's tile abstract, 10
  differences (obstructions on the implant layers and on M1 to M6) from the
  new LEF. The top's ECO now starts from release 1.1's DEF read with the new
  tile LEF (``eco/top/start.tcl``, 9344a97). On that start, ``macros`` and
  ``frozen`` pass.
* ``lvs``: 8 shorts between top nets and the inside of five tiles (for
  example ``net4568`` into ``g_tile[10]``). The tile was routed again, so
  its wires on M1 to M6 no longer match release 1.1's abstract. Release
  1.1's top routes some nets over the tiles where that abstract left room,
  and a few of them now cross the new tile wires. The top's ECO must
  therefore route again every top net that overlaps an obstruction of the
  new abstract, a round of its own that the top's stages do not yet have.
  This is the next step at the top.

``slack`` (setup and hold at every corner through the new views),
``equiv``, ``rtl``, ``gatesim``, ``bench``, ``coverage``, ``power``,
``ir``, ``placement``, ``grid``, ``parasitics``, ``electrical`` and
``corners`` passed.

Now running, and not done
-------------------------

* The splice at f931197, and the ECO chain after it (``make
  eco-tile-all``), started at 17:30. These runs end when the session stops.
  Whatever stages have finished by then stay in the build cache.
* Not run on any build: ``make eco-tile-flat`` (flat hold of the ECO's tile
  in release 1.1's top), the top's sign-off on the final views, the
  project's checks at the top (flat timing, model check, netlist latency,
  scan), ``signoff-eco``, the release run and its tag.
