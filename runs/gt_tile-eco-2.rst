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

The added cells, in red, stand mostly in one cluster on the west side of
the tile. That is where the leg registers of all nine conditions sit, and
each compare is pulled to the centre of what it connects:

.. image:: pictures/gt_tile-1.2-added.png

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

RESULT-PENDING
