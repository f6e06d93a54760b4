Escallonia-GT integration notes
===============================

Escallonia-GT is delivered as one hard block, ``escallonia_gt``, of
491.616 × 346.680 µm on ASAP7. It holds sixteen instances of the hardened tile
``gt_tile`` and has a hole on its south edge for the PLL. These notes give
what the chip team needs to place, connect and time it. The port list,
register map and transfer rules are in *Escallonia-GT interface*, and the
floorplan, clocking and reset derivations in *Escallonia-GT specification*.

Every figure of the hand-off (area, slack, power, IR drop) comes from the run
records under ``runs/``.

Hand-off
--------

The Makefile builds the hand-off views from a clean checkout.

``make handoff`` collects them in ``build/handoff``.

===================== ==============================================================
view                  contents
===================== ==============================================================
top GDS               the routed top with the tile merged in
top abstract (LEF)    size, pins, obstructions (including the PLL hole) and M9
                      power pins
tile GDS and LEF      the hardened ``gt_tile``, for the chip's own DRC and LVS runs
netlists              top and tile, after scan insertion, routing and the ECO
constraints           ``func``: the resolved SDC written by the final stage, with
                      every port delay against a named reference register;
                      ``shift``: the source SDC, which reads the sign-off's
                      ``at_mean_arrival`` helper and needs it on the path
timing models         Liberty of the block at SS (0.63 V, 100 °C) and at FF,
                      each written with one corner loaded
parasitics            SPEF of the top and of the tile
===================== ==============================================================

The timing models are written from the routed block with its own clock tree,
so the chip times the block's ports against the models and needs no tree
into the block beyond the clock pins.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) comes from the on-die PLL. It enters on the south edge
at the foot of channel 2|3, just west of the PLL hole, and the block's tree
starts there. ``fab_clk`` (250 MHz) enters on the north edge in the middle of
the AHB pins. The two clocks are asynchronous and the block synchronizes
everything that crosses between them. In the ``shift`` mode both run at
100 MHz.

========================== ================================================
reset                      what the chip must provide
========================== ================================================
``core_rst_n``             active low, asynchronous to ``core_clk``, at
                           least 2 ``core_clk`` cycles low
``ahb_hresetn``            the AHB-Lite HRESETn, released in step with
                           ``fab_clk``, at least 1 ``fab_clk`` cycle low
========================== ================================================

Either reset can be asserted alone. After ``core_rst_n`` rises in cycle
*R*, the first ``soc`` that the block takes is the one in cycle *R* + 24.
A core reset clears every tile register, so every condition is disabled and
software programs the block again. A fabric reset leaves the programming in
place. The slave takes a transfer in the first cycle in which
``ahb_hresetn`` is high.

AHB window
----------

The slave decodes all 16 bits of ``ahb_haddr``, so the chip's interconnect
selects it with ``ahb_hsel`` over one 64 KB window. The block's registers sit
at offsets 0x0000 to 0x0108 and the tiles at 0x4000 + 0x400 × *t*. Every
other address reads zero and ignores writes with an OKAY response. Only word
transfers are accepted. A core-domain access takes many fabric cycles with
``ahb_hreadyout`` low, so the interconnect must allow wait states.

Object ports
------------

The four link receivers must deliver slot 0 of a crossing on all four object
ports in the same cycle, with ``soc`` high, and the remaining slots in the
cycles after it, one crossing every 25 core cycles. This alignment is a rule
of the block. A port that is late by even one cycle sets its bit in
``ALIGN_ERROR`` and loses objects, and the block does not realign after the
first ``soc`` until the next core reset. There is no backpressure. At most twelve objects a port are
taken in a crossing, and words after slot 11 are dropped and counted in
``DROP_COUNT``.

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

Scan inputs are on the south edge west of the PLL hole, and scan outputs
east of it.

Power
-----

The block's supplies are VDD and VSS on M9 straps across the whole die. The
chip grid lands on them. Inside the block the static IR drop is held to 3% of
the supply from the M9 pins (2% in the top, 1% in each tile), so the drop of
the chip grid up to those pins comes on top of it.

PLL hole
--------

The hole is 50 µm wide and 60 µm high on the south edge, from x = 253.854 µm
to 303.854 µm and y = 0 to 60 µm of the block's origin (its south-west corner).
The block places no cells and routes no signals on M1 to M7 inside it, and
the PLL is placed there by the chip. The block's M8 and M9 power straps pass
over it. The PLL's output reaches ``core_clk`` on the south edge a few
micrometres west of the hole.

Port budgets
------------

The block's SDC assumes the budgets below at the pins. Each counts from the
mean clock arrival at the block's port registers, and the chip must meet it
with its own wiring. Inputs are modelled as driven by ``BUFx4_ASAP7_75t_L``
and outputs as loaded with 10 fF.

======================== ============ ======================================
ports                    clock        budget outside the block
======================== ============ ======================================
``obj_*``                ``core_clk`` input delay 400 ps of 1,000 ps
``alg_*``                ``core_clk`` output delay 450 ps
``ro_*``                 ``core_clk`` output delay 500 ps
``ahb_*``                ``fab_clk``  input and output delay 2.0 ns of 4.0 ns
``core_rst_n``           none         asynchronous, sampled by two flip-flops
``scan_*``               both         ``shift`` mode only, at 100 MHz
======================== ============ ======================================

Hold is checked at FF with no minimum delay credited outside the block.
