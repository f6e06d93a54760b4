Leg quality cut spliced into release 1.1's tile, first run
==========================================================

Release 1.1 was built again from a clean clone of 4117013 with
``make tile-gds NUM_CORES=12`` and ``make tile-views top-gds NUM_CORES=12``,
since the build cache was empty. The tile came out as release 1.1's did: the
same DRT-1231 retry on ``u_config.g_condition[2].u_leg_a_pt.value[4]`` in
``7_eco`` and the same 569 router markers at its end. The ECO stages then ran
at 56ab57a (``eco/eco.mk``) with ``ECO_THREADS=4``, beside the top's build.

Synthesis and glue
------------------

``make eco-tile-synth`` synthesised the patched RTL as release 1.1's tile is
synthesised: 27,134 cells and 3,570 flops, 80 more than release 1.1's 3,490.
This netlist is what the ECO's ``equiv`` proves the spliced tile against.
``make eco-tile-glue`` mapped ``eco/tile/gt_tile_qual_glue.sv`` onto the
kit's LVT cells: 549 cells.

Splice
------

``make eco-tile-splice`` (``eco/tile/splice.tcl``) on ``7_eco.odb``:

.. code-block:: text

   Splice: 80 flops added
   Splice: 549 gates added
   total displacement       1593.3 u
   max displacement           10.4 u
   Splice: 85723 fill cells in the start, 82501 put back, 3222 under new cells
   Splice: chain 0 holds 872 flops before the change
   Splice: chain 0 holds 892 flops after the change
   Splice: 116 clock root rules, 232 layer rules at the default spacing on M1 and M2
   Splice: 633 cells added, 861 nets to route

The 633 cells are the 80 scan flops, the 549 glue cells and the four input
buffers on ``cfg_wdata[31:28]``. Legalization moved only the new cells, 2.5
µm on average from where the pull had put them and 10.4 µm at most. No cell
of release 1.1 moved, changed or was removed (the stage stops otherwise).

=========== =========== ===========
chain       release 1.1 spliced
=========== =========== ===========
0           872         892
1           873         893
2           872         892
3           873         893
=========== =========== ===========

Clock root rule
---------------

Release 1.1's tile ended its ECO route with 569 markers, all spacing on the
clock gates' output nets, which carry the tree builder's double-spacing rule
on M1 to M7. That route read all 569 at its first pass and kept them through
64 passes. Two trials on release 1.1's ``6_route.odb`` at four threads found
the cause:

* The 237 nets with the rule lost their wires and were routed again in one
  session. The passes gave 706, 43, 1 and 0 markers, in 32 minutes.
* A new session then read that database and routed with one pass. It found
  754 markers on 251 nets, 360 on M1, 393 on M2 and one on M3, none a short.
  They lie where the nets reach their pins beside the rails, at the default
  spacing of 18 nm, and the rule asks for 36 nm.

So the route meets the rule only in the session that makes it, and every
later session reads markers on M1 and M2 that no route can remove. The
splice sets the rule's spacing on M1 and M2 to the layer default and keeps
double spacing on M3 to M7, where the trunks run. This is a change of
routing rule, not of the specification's limits, whose routing check reads
the technology LEF's spacing.

Route
-----

The route of the 861 nets was still in its repair passes when the kernel's
out-of-memory killer stopped it, after 10,301 s (2 h 52 min) at four
threads. The top's first ECO round and its marker session held about 40 GB
of the machine's 47 GB at that time, and the splice about 10 GB. The splice
ran with an OOM score of 500, so it was the one stopped and the top's build
went on. Its log is held by ``route_with_retries`` until the router returns,
so neither the pass count nor any DRT-1231 retry was seen. Each such retry
starts the route again from pin access, and nothing after the route
(``9_eco``, GDS, views, sign-off of ``gt_tile_eco``) has run.

For the next run:

* Run the splice's route when the top's build does not hold the memory, or
  alone.
* Write the router's log to a file as it runs, so that passes and retries
  can be read.
* Judge whether the new cells need padding for pin access before routing.

Not run
-------

* The ECO's timing round, GDS, views and chain trace, and ``signoff run
  signoff/gt_tile_eco.toml``.
* The port minimum delays from release 1.1's flat timing (``make
  eco-tile-sdc``).
* The top's ECO and its sign-off.
