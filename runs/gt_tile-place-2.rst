Tile placement with nine conditions and a registered reset
==========================================================

The run placed ``gt_tile`` at its designed outline on commit f6909fc with
``make tile-place NUM_CORES=8``: ORFS synthesis at the WC corner (LVT first,
SLVT allowed, empty adder map, ``-noabc``), then the project's floorplan, scan
swap, power grid and placement stages. Timing is at SS (0.63 V, 100 C) with
scan flops in place of plain flops, the clock gates, 5% derates, 30 ps
uncertainty and ideal clocks. Port budgets are 650 ps outside the tile on
every input and output.

Cause and fix
-------------

The run before it (twelve conditions, outline 93.744 x 87.48 um) met timing
by 0.2 ps after the final ``repair_timing``, and its ten worst endpoints were
all ``rst_n`` into synchronous-reset flops::

     0.2  10  rst_n -> g_condition[5].u_condition.pass/D
     0.4   9  rst_n -> g_condition[1].u_condition.leg_b[2]/D

The pin drove about 3,500 reset loads within the 350 ps that the tile keeps
after its port budget, and a clock tree would have taken that margin. The
tile now registers ``rst_n`` once at the pin, and the top drives the tiles'
reset one stage earlier, so the block still leaves reset on the same edge.
``CONDITIONS`` went from 12 to 9 in the same commit (see the cell-count
record), and the outline was made 100.44 um high so that the top's row pitch
is 26 strap pitches and the die comes out near 1.4:1.

Results
-------

================================ ==================== ====================
figure                           before (12, 87.48)   after (9, 100.44)
================================ ==================== ====================
cells placed                     29,396               25,923
outline (um)                     93.744 x 87.48       68.904 x 100.44
utilization (cells and taps)     57.4%                57.4%
SLVT share                       12.8%                9.1%
WNS at SS (ps)                   +0.2                 +139.7
TNS at SS (ps)                   0                    0
worst register to register (ps)  +256.7               +259.6
================================ ==================== ====================

The worst endpoints are now the clock-gate enables behind the broadcast type
(``bc_type[0]`` to ``u_capture.u_gate_a``, +139.7 ps) and the output
registers (+191.6 ps). The worst register-to-register paths are the
best-record tree in ``gt_tile_result`` and the product sum in
``gt_pair_math``, both near +260 ps. ``make tile-check`` passed all 14 items
and ``signoff run signoff/gt_tile.toml --early`` gave SIGNOFF PARTIAL with
lock, placement (taps), sdc, constrained and exceptions passing.

Not checked here: propagated clocks, hold, the shift mode's timing and
routing. The picture is ``pictures/gt_tile-place.png``.
