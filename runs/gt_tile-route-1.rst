Tile from placement to GDS, first full sign-off
===============================================

The run took ``gt_tile`` from synthesis to GDS on commit d093b4f with
``make tile-gds NUM_CORES=8``, and ``signoff run signoff/gt_tile.toml`` was
run on the result. Timing is at SS (0.63 V, 100 C) and FF with 5% derates,
30 ps setup and 10 ps hold uncertainty, propagated clocks and extracted
parasitics.

Stages
------

========================= ======== ===============================================
stage                     time     result
========================= ======== ===============================================
synthesis                 91 s     26,658 cells, 3,490 flops, 114 clock gates
floorplan, scan swap      4 s      68.688 x 100.44 um die, 3,490 SDFH
power grid                9 s      M1/M2 rails, M5/M6 straps, M6 pins
placement, scan stitch    80 s     4 chains of 872 and 873, WNS +135.0 ps
clock tree, repair        50 s     29 leaf buffers, depth 3, 1,776 hold buffers
global route, repair      48 s     36.8% use, no overflow, 108 hold buffers
detailed route            2,561 s  7,908 markers at pass 0, none after pass 6
fill, extraction, GDS     64 s     28,191 cells, 63.7% utilization
========================= ======== ===============================================

The detailed route ran while other jobs held about seven of the fifteen
cores. Its passes gave 7,908, 1,248, 867, 27, 5, 5 and 0 markers. Most of
the early markers were end-of-line keep-outs on M2 (363 of 867 at pass 2).

Clock tree
----------

The first tree report read 154 ps of skew, but that figure mixed the fast
corner's earliest register (114 ps) with the slow corner's latest (268 ps).
At SS alone the register arrivals spread over about 43 ps after the tree and
46.8 ps at sign-off, against the 50 ps that the tile's port budgets leave
for skew. Adding ``-balance_levels`` left the arrivals unchanged; it stays in the stage.

The hold margin was first 15 ps, which took 3,330 hold buffers at the tree
stage (utilization 65.3%), almost all on the scan paths from one flop's QN to
the next flop's SI. At 8 ps it took 1,776 (63.5%). Flat timing is expected
to read hold inside a tile 4 to 6 ps worse than the tile alone.

Sign-off
--------

The first full run ended in SIGNOFF FAIL with 24 checks passing::

    FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]]:
                       cfg_wdata[28], cfg_wdata[29], cfg_wdata[30], cfg_wdata[31]
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
    ERROR record       runs/signoff.csv has no row for gt_tile

================================ ==========
figure                           value
================================ ==========
setup slack, SS                  +20.2 ps
hold slack, FF                   +5.1 ps
register arrival spread, SS      46.8 ps
port register skew               19.6 ps
clock-pin slew, TT               26.1 ps
router markers                   0
DRC markers judged               0
IR drop                          0.21% (limit 1%)
power at TT, workload            5.25 mW
coverage, lines and branches     100%, 100%
mutants                          100%, control 100%
================================ ==========

The unread inputs are the top four bits of the configuration word, which the
tile's widest field (28 bits) does not use. They are now listed under
``[[allow]]`` with that reason. ``scan_out[0]`` was driven straight by the
last flop of chain 0: the chain's port had no buffer, because the port had
been tied low before stitching and ``buffer_ports`` skips constant outputs.
The ECO stage adds a buffer to every output port that lacks one. The record
row comes from a run with ``--record``.

Not checked in this run: flat timing with the top, and the scan shift
simulation on this netlist (run later on the same netlist, see the run
table).

ECO and second sign-off run
---------------------------

``make tile-eco`` (flow/scripts/eco.tcl) added ``port_buffer_scan_out_0_``
(BUFx4) on the routed database and found no setup or hold miss to repair,
since its margins are zero. Two nets were marked for routing again. The
router stopped once with::

    [ERROR DRT-1231] Pin u_config.g_condition\[2\].u_leg_a_pt.value\[4\]$_DFF_P_/SE does not have access point

on a scan-enable net that the ECO had not touched. The stage took that net's
wires away and routed again, as it does for this error. The second route
kept 569 markers to the end (192 on M1, 377 on M2). Every one is a spacing
marker on a clock gate's output net, the root of a gated tree, which carries
the tree builder's double-spacing rule: 499 against the rails, the rest
against the gates' own cells and a few signal nets. Sign-off's router check
reads the technology LEF's spacing and found none. The whole stage took about 45
minutes, most of it in detailed routing passes over the whole die.

The stage wrote all of its results and then stopped on a Tcl error in its
last line, because the script had been edited while it ran. The netlist was
written again from ``7_eco.odb`` and compared equal, and the stage's stamp
was then written from its unchanged inputs. It was written once more after
the stage learned to skip routing when no net is touched, a branch that
this run, with two touched nets, does not take.

``signoff run signoff/gt_tile.toml --record`` on ``7_eco.odb`` and
``7_eco.gds`` gave **SIGNOFF PASS** (26 passed; frozen, macros, antenna,
rebuilt, levels, goals, faults and record not applicable). Excerpt in
``runs/reports/gt_tile-signoff.txt``.

================================ ============ ============
figure                           first run    after ECO
================================ ============ ============
verdict                          FAIL         PASS
setup slack, SS                  +20.2 ps     +15.8 ps
hold slack, FF                   +5.1 ps      +4.9 ps
placed cells                     28,191       28,192
power at TT                      5.25 mW      5.25 mW
================================ ============ ============
