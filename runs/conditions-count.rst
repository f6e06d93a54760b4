Conditions a tile from the first synthesis
==========================================

The tile's first synthesis with ``CONDITIONS`` = 12 gave 30,385 cells, well
over the planned 26,000. We synthesized the tile again at 8, 9 and 10
conditions with the same settings (ORFS synthesis at the WC corner, LVT first
with SLVT allowed, empty adder map, ``-noabc``) on the RTL of commit 3a02af9,
changing only the parameter's default in a scratch copy.

============ ======== ============== =========== ======================
conditions   cells    area (um2)     flip-flops  algorithm bits (x16)
============ ======== ============== =========== ======================
8            23,995   3,234          3,281       128
9            25,729   3,497          3,660       144
10           27,490   3,741          3,888       160
12           30,385   4,165          4,333       192
============ ======== ============== =========== ======================

A condition costs about 1,600 cells, of which about 190 are the flip-flops of
its nine threshold registers and its running best. The figures include the
repeater buffers that synthesis inserts (about 7% of the cells).

We set ``CONDITIONS`` to 9, the value nearest 26,000 cells (25,729, 1% under).
The block then has 144 conditions and a 144-bit algorithm word, inside the
range of 128 to 256 conditions that the requirements accept.

Not checked here: placed timing at 9 conditions, which is recorded with the
tile's placement run.
