Escallonia-GT integration notes
===============================

Escallonia-GT is delivered as one hard block, ``escallonia_gt``, of
491.616 × 346.680 µm on ASAP7. It holds sixteen instances of the hardened tile
``gt_tile`` and has a hole on its south edge for the PLL. These notes give
what the chip team needs to place, connect and time it. The port list,
register map and transfer rules are in *Escallonia-GT interface*, and the
floorplan, clocking and reset derivations in *Escallonia-GT specification*.

These notes describe release 1.2, which adds a minimum quality to each leg
of a condition and takes ``TILE_TYPES`` once a crossing (*Escallonia-GT
interface*, *Releases* and *Where requests meet*). Release 1.2 is a new
layout of both levels by the main flow (``make signoff``), not an ECO on an
earlier database. Its pins and outline are those of release 1.1 (commit
e8552a2, tag release-1.1): the tile keeps release 1.1's outline of
68.688 × 100.44 µm (flow/gt_tile/settings.tcl), and the top's floorplan
scripts have not changed.

Every figure here names the release and the run that gave it. The tile of
release 1.2 is signed off (its fifth layout, runs/gt_tile-route-2.rst), and
its top is built only through its final stage, ahead of the ECO rounds
(runs/escallonia_gt-route-5.rst), so no signed-off figure of the new top
exists yet. Where one is missing, the figure of release 1.1
from ``make signoff`` at e8552a2 is given and named as such. Release 1.1 is
the last layout signed off at both levels. Release 1.2 is not signed off and
has no tag. The databases of the functional ECO of the same change
(``eco/``, which runs at commit bcaeaaf) are not release 1.2. The open items
are listed in the README and in ``signoff/pending``.

Hand-off
--------

``make handoff`` writes the files below to ``build/handoff``, in one folder
for each level (``escallonia_gt/`` and ``gt_tile/``), from the final
databases of both levels. ``make signoff`` runs it.

========================================= ======================================================
file                                      contents
========================================= ======================================================
``escallonia_gt.gds``                     the routed top with every tile merged
``escallonia_gt.lef``                     abstract: size, pins on their edges, obstructions,
                                          and the VDD and VSS pins on M9. The PLL hole is free
                                          of obstructions on M1 to M7, where only the M8 and
                                          M9 power straps cross it.
``escallonia_gt.v``                       netlist after scan, routing and the final repair
                                          rounds
``escallonia_gt.spef``                    parasitics of the top, tiles by their pins
``escallonia_gt_func.sdc``,               functional and scan shift constraints, plain SDC
``escallonia_gt_shift.sdc``               resolved on the final database (below)
``escallonia_gt_ss.lib``, ``_ff.lib``     timing models at SS (0.63 V, 100 °C) and FF
``gt_tile.gds``, ``.lef``, ``.v``,        the hardened tile, for the chip's own DRC, LVS and
``.spef``, ``_ss.lib``, ``_ff.lib``,      timing of the tile inside the block
``_func.sdc``, ``_shift.sdc``
========================================= ======================================================

Each mode's SDC of each level is read on that level's final database with
its SS parasitics and written back as plain SDC
(flow/scripts/handoff_sdc.tcl). The files source no script and need nothing
beyond an SDC reader. Their numbers are in ps and fF, the units of the
ASAP7 libraries, and they hold no ``set_units``. Every port delay counts
from the clock pin of one register, named as its reference pin
(``-reference_pin``), which the sign-off command's ``at_mean_arrival``
chose on the final database as the register nearest the mean clock arrival.
The tile's functional SDC carries each port's minimum delay derived from
release 1.1's flat timing (*Escallonia-GT specification*, *Hold margin
across the tile boundary*).

The exceptions are written without the comments of the flow's SDCs. Their
reasons (the bounds between the clocks, the core reset's bound and the
shift mode's bounds on ``scan_en``) are given in the flow SDCs
flow/escallonia_gt/func.sdc, flow/escallonia_gt/shift.sdc,
flow/gt_tile/func.sdc and flow/gt_tile/shift.sdc.

``make handoff`` runs two checks on the folder that it writes, and each
can also be run alone:

* ``make handoff-sdc-check`` (flow/scripts/handoff_sdc_check.py) fails on an
  SDC that sources a file, loads a package, sets a Tcl variable, names a
  path under ``/opt`` or calls a command that is not SDC, and on a level
  without both of its modes.
* ``make top-abstract-check`` (flow/scripts/abstract_check.tcl) reads the
  top's LEF against the keep-out of the final database and fails on an
  obstruction or signal pin shape over the PLL hole on M1 to M7.

Neither check has run on release 1.2's files yet. The hand-off of release
1.1 (``make handoff`` in ``make signoff`` at e8552a2) differs in two ways:
its top LEF obstructs the PLL hole on M1 to M7, and its shift SDCs source
the sign-off command's script, which the chip team does not have.

Timing models
~~~~~~~~~~~~~

Each model is written from the routed block with its own clock tree and
extracted parasitics, in a session that loads one corner, from the block's
SDC without ``set_driving_cell`` (which would add the driver of the clock
port into every arc) and without case analysis, so that one model serves
both modes.

* Setup and hold checks at the data pins are measured with the block's 5%
  derates, over data-pin and clock-pin slew. The level above applies no
  derate to a check.
* Every output has a late arc (the latest path, with ``when`` on the clock
  pin high) and an early arc (the earliest path, clock pin low), measured
  without derates over clock slew and load, so that the level above derates
  them as it does its own cells. OpenSTA keeps the two arcs apart by their
  conditions, and a reader that merges them would take one for both checks.
* Input pins carry the range of their net's capacitance inside the block,
  and output pins none, since the level above counts the net itself.
* The tile's clock pin feeds about 1 kOhm of wire inside the tile. Timed
  from an ideal ramp at the pin, with its capacitance lumped, that net
  reads about 1 ps late against flat timing (release 1.0's views,
  ``make model-check`` at 5fdeaf4). The tile's views are therefore measured
  with the net timed as flat timing joins it, driven by the cell that drives
  each tile clock pin at the top, a ``BUFx12f_ASAP7_75t_L`` (the leaf, or
  the clock balance's last pad behind it, either of which may be trimmed to
  its SLVT twin). At each clock slew of the tables, the delay and slew at
  the net's loads are those of flat timing less the leaf's delay into the
  lumped pin. A different driver shifts the result by a few tenths of a ps.
  The top's own views keep the ideal ramp at their clock pins, whose driver
  the chip chooses.
* Port exceptions (the core reset's bound) are not in the models. The chip
  gives ``core_rst_n`` its own exception, as the block's SDC does.

``make model-check`` has not run on release 1.2, and the figures below are
release 1.1's (``make model-check`` in ``make signoff`` at e8552a2). The
top's views are checked against the routed top's own timing at its ports,
driven with 10 ps clock slew and 20 ps data slew and loaded with 4 fF.
Every arc of every one of the 487 timed ports is within 0.05 ps at SS
(setup) and FF (hold):

============================================= ===== ==========================
group                                         ports error (view less block)
============================================= ===== ==========================
``obj_*_data`` inputs                         144   within 0.05 ps
``obj_*_soc`` and ``obj_*_valid`` inputs      8     within 0.05 ps
``ahb_*`` inputs                              56    within 0.05 ps
``scan_in``                                   17    within 0.05 ps
``alg_bits`` and ``alg_valid``                145   within 0.05 ps
``ro_*``                                      66    within 0.05 ps
``ahb_hrdata``, ``ahb_hreadyout``,            34    within 0.05 ps
``ahb_hresp``
``scan_out``                                  17    within 0.05 ps
============================================= ===== ==========================

The tile's views are checked against flat timing of the top with every
tile's netlist and parasitics, on the worst 20 paths into and out of the
tiles. A view may read at most 0.5 ps optimistic and 5 ps pessimistic. In
release 1.1 the views read setup at SS into the tiles 0.0 to 0.3 ps
optimistic, and out of them up to 0.3 ps optimistic and 1.6 ps pessimistic.
They read hold at FF into the tiles 0.1 to 0.3 ps optimistic and out of
them 0.0 to 0.4 ps pessimistic, so all 40 paths are within bounds at both
corners. Part of what is left is the top's wire from the clock leaf to the
tile pin, which the view cannot know. The TT view is not model-checked. The
``gt_tile_*_clock.txt`` insertion figures and the views' clock tree path
scalars are measured from the ideal ramp and read about 1.4 ps late.

Flat timing of the whole block of release 1.1, with every tile's netlist
and parasitics, has no negative slack in either mode. Its worst setup slack
is +37.7 ps at SS, and its worst hold slack is +0.0 ps at FF, on broadcast
bit 107 into tile 2 (``make flat-timing`` in ``make signoff`` at e8552a2,
runs/reports/escallonia_gt-flat-timing.txt).

Pins
----

The table is written from the final database by ``flow/scripts/pin_table.tcl``.
The pins are placed by the floorplan scripts, which are the same in releases
1.1 and 1.2, so the table holds for both.

.. include:: pins.rst

Supply and IR drop
------------------

The block's supplies are VDD and VSS, on M9 straps across the whole die (1.6 µm
wide, 21.6 µm pitch), and the chip grid lands on them. The specification
allows 3% of static drop per rail. We share it out as 2% for the top from
its M9 pins and 1% for each tile from its M6 straps, so the drop of the
chip's own grid up to the block's M9 pins comes on top of the block's 3%.

In release 1.1 the static drop at TT, with the supplies ideal at the pins,
is 1.75% on VDD and 1.49% on VSS in the top and 0.21% and 0.17% in the tile
(both sign-off runs of ``make signoff`` at e8552a2). The drop of release
1.2's tile and top have not been measured yet.

Clocks
------

``core_clk`` (1.0 GHz) comes from the on-die PLL. It enters on the south edge
at x = 250.812 µm, just west of the PLL hole, and the block's tree starts at
the pin. ``fab_clk`` (250 MHz) enters on the north edge at x = 212.172 µm in
the middle of the AHB pins. The two clocks are asynchronous and the block
synchronizes everything that crosses between them. In the ``shift`` mode both
run at 100 MHz. The chip's clock plan sees each clock pin as the root of the
block's own tree.

The top balances its trees on mean arrivals (the mean of the early and late
rising edge). The mean arrival at the hub's registers is brought to that of
the tiles' registers, which is the arrival at the tile clock pin plus the
tile's own mean insertion delay as its timing view states it.
``make top-clock`` judges this offset within 15 ps at SS and TT, and reports
it at FF, beside the spread budgets of 25 ps over the tile clock pins and
50 ps over the hub's registers, which it judges at all three corners. The
tree meets the offset at SS only: release 1.2's first build reads -11.9 ps
at SS and +29.4 ps at TT on its final stage, before the ECO rounds
(runs/escallonia_gt-route-5.rst), with the tiles' registers late.

Release 1.2's top is not finished, so the insertion delays below are
release 1.1's. The chip must assume them from the clock pin to the
registers. They come from the project's clock report on the final database
with extracted parasitics (``make top-clock``,
runs/reports/escallonia_gt-clock.txt) and from flat timing (``make
flat-timing``, func mode, runs/reports/escallonia_gt-flat-timing.txt), both
in ``make signoff`` at e8552a2.

============================================= ============ ============ ============
from the clock pin to (ps)                    SS           TT           FF
============================================= ============ ============ ============
``core_clk``, hub registers, mean             646.8        490.5        399.1
``core_clk``, hub registers, range            632 to 667   480 to 509   391 to 417
``core_clk``, tile clock pins                 461.8 to     374.8 to     322.9 to
                                              465.1        389.1        345.5
``core_clk``, tiles' registers, flat timing   671.4 to     not run      454.0 to
                                              674.7                     476.8
``fab_clk``, registers, mean                  204.8        160.6        135.7
============================================= ============ ============ ============

A tile's registers follow its clock pin by the tile's own insertion delay,
152.6 to 190.7 ps (mean 171.3 ps) at TT in release 1.1 (``make
tile-clock``, runs/reports/gt_tile-clock.txt); release 1.2's is not
measured yet. Release 1.1 misses the offset budget (``signoff/pending``). Its hub
registers are at 646.8 ps at SS and the tiles' registers at 671.4 to
674.7 ps, 24.6 to 27.9 ps apart against 15 ps. At FF they are 399.1 ps against 454.0 to 476.8 ps.

Resets
------

========================== ================================================
reset                      what the chip must provide
========================== ================================================
``core_rst_n``             active low, asynchronous to ``core_clk``, at
                           least 2 ``core_clk`` cycles low, and also 2
                           ``fab_clk`` cycles when ``fab_clk`` runs below
                           125 MHz
``ahb_hresetn``            the AHB-Lite HRESETn, released in step with
                           ``fab_clk``, at least 1 ``fab_clk`` cycle low
========================== ================================================

Either reset can be asserted alone, in any order, when it stays low for at
least the time in the table. After ``core_rst_n`` rises in cycle *R*, the
first ``soc`` that the block takes is the one in cycle *R* + 24. A core reset
clears every tile register, so every condition is
disabled and software programs the block again. A fabric reset leaves the
programming in place. The slave takes a transfer in the first cycle in which
``ahb_hresetn`` is high. While the core domain is in reset, as ``STATUS``
shows, a core-domain access ends with an ERROR response.

AHB window
----------

The slave decodes all 16 bits of ``ahb_haddr``, so the chip's interconnect
selects it with ``ahb_hsel`` over one 64 KB window. The block's registers sit
at offsets 0x0000 to 0x0108 and the tiles at 0x4000 + 0x400 × *t*. Every
other address reads zero and ignores writes with an OKAY response. Only word
transfers are accepted. A core-domain access takes several fabric cycles
with ``ahb_hreadyout`` low, so the interconnect must allow wait states.

Object ports
------------

The four link receivers must deliver slot 0 of a crossing on all four object
ports in the same cycle, with ``soc`` high, and the remaining slots in the
cycles after it, one crossing every 25 core cycles. This alignment is a rule
of the block. A port that is late by even one cycle sets its bit in
``ALIGN_ERROR`` and loses objects, and the block does not realign after the
first ``soc`` until the next core reset. There is no backpressure. At most
twelve objects a port are taken in a crossing, and words after slot 11 are
dropped and counted in ``DROP_COUNT``.

Port budgets
------------

The block's SDC assumes the budgets below at the pins. Each counts from the
clock arrival at the register that the hand-off SDCs name as reference pin
(*Hand-off*), and the timing models carry that arrival. The chip must meet
each budget with its own wiring. Inputs are modelled as driven by
``BUFx4_ASAP7_75t_L`` and outputs as loaded with 10 fF. Hold is checked at
FF with no minimum delay credited outside the block.

============================== ======== ============ ======================================
ports                          mode     clock        budget outside the block
============================== ======== ============ ======================================
``obj_*``                      func     ``core_clk`` input delay 400 ps of 1,000 ps
``alg_*``                      func     ``core_clk`` output delay 450 ps
``ro_*``                       func     ``core_clk`` output delay 500 ps
``ahb_*``                      func     ``fab_clk``  input and output delay 2.0 ns of 4.0 ns
``scan_in``, ``scan_out``      func     both         input and output delay 400 ps
``core_rst_n``                 both     none         asynchronous, sampled by two flip-flops
every input and output         shift    both         the shift mode's 10 ns period
============================== ======== ============ ======================================

Note that in the shift mode ``scan_en`` is timed from its pin to every scan
enable and clock-gate test enable with the scan ports' 2.0 ns budget from
both clocks. Where it reaches the other clock's registers it is bounded by
one shift period (10 ns, without clock latency) and has no hold check.

PLL hole
--------

The hole is 50 µm wide and 60 µm high on the south edge, from x = 253.854 µm
to 303.854 µm and y = 0 to 60 µm of the block's origin (its south-west
corner). The block places no cells and routes no signals on M1 to M7 inside
it, and the PLL is placed there by the chip. Only the block's M8 and M9 power
straps cross it, and the chip may route its own signals to the PLL on M1 to
M7 inside the hole. The block's clock root stands above the hole, outside it.

Scan
----

=================== ===================================================
port                use
=================== ===================================================
``scan_en``         shift enable and test enable of every clock gate,
                    timed in the shift mode, held low (case analysis)
                    in functional mode
``scan_in[15:0]``   16 core-clock chains, each through the chains of one tile
``scan_out[15:0]``
``scan_in[16]``     one chain on ``fab_clk``
``scan_out[16]``
=================== ===================================================

Core chain *t* runs from ``scan_in[t]`` through the four chains of tile *t*
and then through the hub's flops of its share to ``scan_out[t]``. In release
1.1 a core chain holds 3,796 or 3,797 flops and the fabric chain 110, and
the scan shift simulation of the final netlists passes on every chain
(``make top-scan`` in ``make signoff`` at e8552a2,
runs/reports/escallonia_gt-scan.txt). In release 1.2 the tile's four chains
hold 893, 894, 894 and 894 flops (``make tile-scan`` on the tile's fourth
layout, runs/gt_tile-route-2.rst, 85 more than release 1.1's 872, 873, 872
and 873). The chains of release 1.2's top have not been
measured yet.

Scan inputs are on the south edge west of the PLL hole, and scan outputs
east of it. Every chain shifts on the rising edge. The scan flops have only
an inverted output, so each flop inverts the shifted data, and a chain of odd
length returns its input inverted.

Cells and threshold voltages
----------------------------

Only LVT and SLVT cells are used. In release 1.1, SLVT cells are 12.3% of
the top's own cells and 10.4% of the tile's (``make top-final-check`` and
``make tile-final-check`` in ``make signoff`` at e8552a2), against the
specification's 35% at each level. Its final netlists hold 33,992 cells of
the top's own and 28,192 in each tile, 485,064 in all (``make
netlist-latency`` in the same run,
runs/reports/escallonia_gt-netlist-latency.txt). Release 1.2's tile in
release 1.1's outline has not been measured yet. The top of release 1.2
has not been measured yet.
