Escallonia-GT integration notes
===============================

Escallonia-GT is delivered as one hard block, ``escallonia_gt``, of
491.616 × 346.680 µm on ASAP7. It holds sixteen instances of the hardened tile
``gt_tile`` and has a hole on its south edge for the PLL. These notes give
what the chip team needs to place, connect and time it. The port list,
register map and transfer rules are in *Escallonia-GT interface*, and the
floorplan, clocking and reset derivations in *Escallonia-GT specification*.

These notes describe release 1.2, which adds a minimum quality to each leg
of a condition (*Escallonia-GT interface*, *Releases*) as a functional ECO
on release 1.1's routed databases: the tile takes 763 cells and the top
takes the new tile, with its pins, outline, placement and clock trees
unchanged. Every figure here names the release and the run that gave it.
Release 1.2's runs are those of the third build of the tile's timing rounds
(runs/gt_tile-eco-4.rst, build cache at 3fa3565); release 1.1's are
``make signoff`` at e8552a2 (tag release-1.1). Release 1.2 is not signed off
yet at the top, and has no tag: where a figure of release 1.2 is not
measured yet, release 1.1's is given and named as such. The open items are
listed in the README.

Hand-off
--------

``make eco-handoff`` collects the files below in ``build/eco/handoff`` from
release 1.2's final databases of both levels (``make handoff`` does the
same for release 1.1 in ``build/handoff``).

========================================= ======================================================
file                                      contents
========================================= ======================================================
``escallonia_gt.gds``                     the routed top with every tile merged
``escallonia_gt.lef``                     abstract: size, pins on their edges, obstructions over
                                          M1 to M7 (the PLL hole included) and the VDD and VSS
                                          pins on M9
``escallonia_gt.v``                       netlist after scan, routing and the ECO
``escallonia_gt.spef``                    parasitics of the top, tiles by their pins
``escallonia_gt_func.sdc``                functional constraints as the final stage resolved them
``escallonia_gt_shift.sdc``               scan shift constraints
``escallonia_gt_ss.lib``, ``_ff.lib``     timing models at SS (0.63 V, 100 °C) and FF
``gt_tile.gds``, ``.lef``, ``.v``,        the hardened tile, for the chip's own DRC, LVS and
``.spef``, ``_ss.lib``, ``_ff.lib``,      timing of the tile inside the block
``_func.sdc``, ``_shift.sdc``
========================================= ======================================================

``make eco-handoff`` wrote release 1.2's files on the build cache at 3fa3565
(runs/gt_tile-eco-4.rst); the tile's SDC there is release 1.2's
(``eco/tile/func.sdc``: release 1.1's with each port's minimum delay from
release 1.1's flat timing). Release 1.1's ``make handoff`` ran in
``make signoff`` at e8552a2.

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
  conditions; a reader that merges them would take one for both checks.
* Input pins carry the range of their net's capacitance inside the block,
  and output pins none, since the level above counts the net itself.
* The tile's clock pin feeds about 1 kOhm of wire inside the tile. Timed
  from an ideal ramp at the pin, with its capacitance lumped, that net
  clocked the tiles about 1.2 ps late against flat timing. The tile's views
  are therefore measured with the net timed as flat timing joins it, driven
  by the cell that drives each tile clock pin at the top, a
  ``BUFx12f_ASAP7_75t_L`` (the leaf, or the clock balance's last pad behind
  it, either of which may be trimmed to its SLVT twin): at each clock slew
  of the tables, the delay and slew at the net's loads are those of flat
  timing less the leaf's delay into the lumped pin. A different driver
  shifts the result by a few tenths of a ps (at one tile pin the correction
  was 1.49 ps for ``BUFx8``, 1.39 ps for ``BUFx12f`` and 1.13 ps for
  ``BUFx24``). The top's own views keep the ideal ramp at their clock pins,
  whose driver the chip chooses.
* Port exceptions (the core reset's bound) are not in the models. The chip
  gives ``core_rst_n`` its own exception, as the block's SDC does.

Release 1.2's views have not been model-checked yet (``make
eco-model-check`` needs the top's ECO sign-off outputs); the figures below
are release 1.0's and release 1.1's. The top's views were checked against
the routed top's own timing at its ports (``make model-check`` in ``make
signoff`` at 5fdeaf4, ports driven with
10 ps clock slew and 20 ps data slew, loaded with 4 fF). Every arc of every
one of the 487 timed ports is within 0.05 ps at SS (setup) and FF (hold);
the table gives the worst port of each group (lowest slack) and the error
(view less block) over the group, from ``build/model_check/top/top_table_SS.txt``
and ``top_table_FF.txt``:

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - worst port at SS
     - worst port at FF
     - error at SS and FF
   * - ``obj_*_data`` inputs
     - 144
     - ``obj_tau_data[31]``
     - ``obj_jet_data[33]``
     - within 0.05 ps
   * - ``obj_*_soc`` and ``obj_*_valid`` inputs
     - 8
     - ``obj_jet_soc``
     - ``obj_jet_valid``
     - within 0.05 ps
   * - ``ahb_*`` inputs
     - 56
     - ``ahb_haddr[0]``
     - ``ahb_hwdata[8]``
     - within 0.05 ps
   * - ``scan_in``
     - 17
     - ``scan_in[13]``
     - ``scan_in[0]``
     - within 0.05 ps
   * - ``alg_bits`` and ``alg_valid``
     - 145
     - ``alg_bits[67]``
     - ``alg_bits[143]``
     - within 0.05 ps
   * - ``ro_*``
     - 66
     - ``ro_first``
     - ``ro_data[17]``
     - within 0.05 ps
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - 34
     - ``ahb_hrdata[5]``
     - ``ahb_hrdata[4]``
     - within 0.05 ps
   * - ``scan_out``
     - 17
     - ``scan_out[13]``
     - ``scan_out[16]``
     - within 0.05 ps

The tile's views are checked against flat timing of the top with every
tile's netlist and parasitics, on the worst 20 paths into and out of the
tiles (``make model-check``; a view may read at most 0.5 ps optimistic and
5 ps pessimistic). The views of release 1.0 (5fdeaf4) timed the tile's
clock pin from an ideal ramp with its capacitance lumped: at SS they read
setup into the tiles 1.1 to 1.4 ps optimistic (20 of the 40 paths over the
bound), and at FF hold out of the tiles 0.7 to 0.9 ps optimistic. The views
written since 0e46991 time the clock pin's net as described above. Their
model half, run against the third build's flat path lists and sign-off
layouts (the layout of release 1.0, SS and FF, ``scripts/model_check.sh
-k``), reads at SS setup into the tiles 0.0 to 0.2 ps pessimistic and out of
them 0.1 to 0.3 ps optimistic (one path, ``res_data[10]``, 1.4 ps
pessimistic), and at FF hold into the tiles 0.0 to 0.3 ps optimistic and
out of them 0.0 to 0.3 ps pessimistic: all 40 paths within bounds at both
corners. About 0.3 ps of what is left is the top's wire from the clock leaf
to the tile pin (100 to 233 Ohm), which the view cannot know. The TT view
was not model-checked. The ``gt_tile_*_clock.txt`` insertion figures and
the views' clock tree path scalars are still measured from the ideal ramp
and read about 1.4 ps late. On the top built on these views (the fourth build), ``make model-check``
in ``make signoff`` at e8552a2 read the tile's views at SS setup into the
tiles 0.0 to 0.3 ps optimistic and out of them up to 0.3 ps optimistic and
1.6 ps pessimistic, and at FF hold into the tiles 0.1 to 0.3 ps optimistic
and out of them 0.0 to 0.4 ps pessimistic: all 40 paths within bounds at
both corners; the top's own views match the routed top within 0.05 ps at
all 487 ports at SS and FF.
Flat timing of the whole block, with every tile's netlist and parasitics,
has no negative slack in either mode (``make flat-timing``, see below).

Pins
----

The table is written from the final database by ``flow/scripts/pin_table.tcl``.

.. include:: pins.rst

Supply and IR drop
------------------

The block's supplies are VDD and VSS, on M9 straps across the whole die (1.6 µm
wide, 21.6 µm pitch), and the chip grid lands on them. The specification
allows 3% of static drop per rail. We share it out as 2% for the top from
its M9 pins and 1% for each tile from its M6 straps, so the drop of the
chip's own grid up to the block's M9 pins comes on top of the block's 3%.
Release 1.2's tile has 0.21% of static drop at TT (1.47 mV, ``signoff run
signoff/gt_tile_eco.toml``, runs/reports/gt_tile_eco-signoff-3.txt), with the
supplies ideal at its pins. The top's drop in release 1.1 was 1.75% on VDD
and 1.49% on VSS (top sign-off run of ``make signoff`` at e8552a2); release
1.2's top sign-off has not finished yet.

Clocks
------

``core_clk`` (1.0 GHz) comes from the on-die PLL. It enters on the south edge
at x = 250.812 µm, just west of the PLL hole, and the block's tree starts at
the pin. ``fab_clk`` (250 MHz) enters on the north edge at x = 212.172 µm in
the middle of the AHB pins. The two clocks are asynchronous and the block
synchronizes everything that crosses between them. In the ``shift`` mode both
run at 100 MHz. The chip's clock plan sees each clock pin as the root of the
block's own tree, and must assume these insertion delays from the pin to the
registers:

==================================== ============ ============ ============
from the clock pin to (ps)           SS           TT           FF
==================================== ============ ============ ============
``core_clk``, hub registers, mean    646.8        490.5        399.1
``core_clk``, hub registers, range   632 to 667   480 to 509   391 to 417
``core_clk``, tile clock pins        461.8 to     374.8 to     322.9 to
                                     465.1        389.1        345.5
``fab_clk``, registers, mean         204.8        160.6        135.7
==================================== ============ ============ ============

The figures are release 1.2's, from the project's clock report on the top's
final database with extracted parasitics (``make eco-top-clock`` on the
build cache at 3fa3565, runs/reports/escallonia_gt_eco-clock.txt). The top's
ECO changed no clock net, and at SS they are those of release 1.1's
``make top-clock`` in ``make signoff`` at e8552a2. A tile's registers follow
its clock pin by the tile's own insertion delay, 154.6 to 193.0 ps (mean
172.9 ps) at TT in release 1.2 (``make eco-tile-clock``,
runs/reports/gt_tile_eco-clock.txt), against 152.6 to 190.7 ps (mean
171.3 ps) in release 1.1. Release 1.1's flat timing read the tiles'
registers at 671 to 700 ps at SS and 467 to 485 ps at FF against the hub's
653 and 401 ps (``make flat-timing`` at e8552a2); release 1.2's flat timing
has not run yet.
The trees are balanced at SS.

The port budgets below count from the mean clock arrival at the block's
registers, so the chip times the block's ports against that arrival, which
the timing models carry.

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
mean clock arrival at the block's registers, and the chip must meet it with
its own wiring. Inputs are modelled as driven by ``BUFx4_ASAP7_75t_L`` and
outputs as loaded with 10 fF. Hold is checked at FF with no minimum delay
credited outside the block.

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
``scan_en``         shift enable and test enable of every clock gate, held
                    low in functional mode
``scan_in[15:0]``   16 core-clock chains, each through the chains of one tile
``scan_out[15:0]``
``scan_in[16]``     one chain on ``fab_clk``
``scan_out[16]``
=================== ===================================================

Core chain *t* runs from ``scan_in[t]`` through the four chains of tile *t*
and then through the hub's flops of its share to ``scan_out[t]``. It holds
3,876 or 3,877 flops in release 1.2 (80 more than release 1.1's: the tile's
new flops, 20 in each of its chains). The fabric chain holds 110 flops. The
scan shift simulation of release 1.2's final netlists passes on every
chain (``make
eco-top-scan`` on the build cache at 3fa3565, runs/reports/escallonia_gt_eco-scan.txt).

Scan inputs are on the south edge west of the PLL hole, and scan outputs
east of it. Every chain shifts on the rising edge. The scan flops have only
an inverted output, so each flop inverts the shifted data, and a chain of odd
length returns its input inverted.

Cells and threshold voltages
----------------------------

Only LVT and SLVT cells are used. In release 1.2, SLVT cells are 12.3% of
the top's own cells and 10.2% of the tile's (``make eco-final-check`` on the
build cache at 3fa3565), against the specification's 35% at each level.
Release 1.2's tile has 28,955 placed cells (``signoff run
signoff/gt_tile_eco.toml``: release 1.1's 28,192 and 763 added), and the
top's ECO added no cell. Release 1.2's final netlists hold 33,992 cells of
the top's own and 28,955 in each tile, 497,272 in all (``make
eco-netlist-latency`` on the build cache at 3fa3565).
