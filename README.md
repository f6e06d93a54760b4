# Escallonia-GT

Escallonia-GT is the compute core of a Level-1 global trigger ASIC. Every 25
core cycles it takes one bunch crossing of muon, electron/photon, tau and jet
candidates on four object ports, keeps the four highest-pT objects of each
type with a shared pipelined sorter, and broadcasts them to sixteen condition
tiles. Each tile searches the pairs of its programmed type pair against nine
conditions (delta-R squared and half the invariant mass squared, with pT and
eta windows on each leg) and keeps the best passing pair of each condition.
The block returns a 144-bit algorithm word per crossing at a fixed latency of
50 cycles, and a readout stream of the winning pairs. Thresholds are written
over a 32-bit AHB-Lite slave on a 250 MHz fabric clock.

It is built on ASAP7 at 1.0 GHz as a top level (`escallonia_gt`) that holds
sixteen instances of one hardened tile (`gt_tile`), with no memory macros.

![escallonia_gt after its ECO, drawn from the merged GDS on M1 and M3: sixteen tiles with their cells and wiring, the hub in row 1 and the lower middle, and the PLL keep-out on the south edge](runs/pictures/escallonia_gt-final.png)

The tile is **signed off**: `signoff run` on the routed tile gave SIGNOFF
PASS again at commit c94f7aa with the outline in the limits
(runs/reports/gt_tile-signoff.txt). The block as a whole is **not signed
off**. The top's second build (runs/escallonia_gt-route-2.rst, built at
commit 2e62d72 with the tile views of that commit's `flow/scripts/views.tcl`)
ended its full `signoff run` with SIGNOFF FAIL: 24 checks passing and gatesim, drc, slack, clocks and electrical failing, where drc and clocks fail only on pending rows that nothing fails under any more. Every miss stands in
`signoff/pending` with its figure and cause. Its timing is read through the
tile's Liberty views (an abstract); flat timing with every tile's netlist
and parasitics is the measured figure across the hierarchy.

The views script was improved after that build (early and late output arcs,
commit 5c3e5b7). A third build on the new views (runs/escallonia_gt-route-3.rst,
557d721) reached the top's final stage with setup +44.1 ps at SS before the
ECO, but its ECO, GDS and sign-off were not run to the end. The figures below
come from the build at 2e62d72 and were not remade. Release 1.0 has not been
made.

RTL freeze: the RTL is frozen at commit cc4f195. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 crossing / 25 cycles | 25 cycles | top bench `+test=workload` in the top's sign-off run |
| latency, RTL | at most 60 cycles, same for every crossing | 50 cycles, spread 0 | top bench `+test=workload` |
| latency, final netlists | same for every crossing, within 60 | 50 cycles for all 100 crossings, 100 of 100 words match | `make netlist-latency` at 2e62d72, runs/reports/escallonia_gt-netlist-latency.txt |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | runs/reports/gt_tile-signoff.txt (c94f7aa) |
| tile setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +15.8 ps | runs/reports/gt_tile-signoff.txt |
| tile hold, FF | slack >= 0 | +4.9 ps | runs/reports/gt_tile-signoff.txt |
| tile IR drop | at most 1% (its share of 3%) | 0.21% | runs/gt_tile-route-1.rst |
| tile SLVT share | at most 35% | 10.4% | runs/reports/gt_tile-signoff.txt |
| tile utilization | 58% at the start | 58.0% placed, 63.7% routed | runs/gt_tile-route-1.rst |
| tile outline | at most 6,950 um2 | 68.904 x 100.44 um, 6,899 um2 (die) | runs/reports/gt_tile-signoff.txt |
| tile clock tree, TT | clock-pin slew at most 60 ps | 26.1 ps; insertion 152.6 to 190.7 ps, spread 38.1 ps | runs/reports/gt_tile-clock.txt |
| tile scan | every chain shifts | 4 chains, 872/873/872/873, PASS | runs/reports/gt_tile-scan.txt |
| coverage, lines and branches | 90% at each level | tile 100%/100%, top 100%/100% | sign-off runs |
| mutants | tile 26 of 30, control 14 of 20; top likewise | tile 30/30, 20/20; top 29/30, 20/20 (13 equivalent, shown in the bench notes) | sign-off runs |
| four-state run | no control output unknown after reset | PASS, 907 core and 230 fabric cycles | `make four-state` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passing and gatesim, drc, slack, clocks and electrical failing, where drc and clocks fail only on pending rows that nothing fails under any more | runs/escallonia_gt-route-2.rst |
| top setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +25.4 ps (tile views) | runs/escallonia_gt-route-2.rst |
| top hold, FF | slack >= 0 | -3.3 ps, 2 endpoints (pending) (tile views) | runs/escallonia_gt-route-2.rst |
| top slew | Liberty and SDC limits | 4 pins over at SS, worst 345.8 ps against 320 ps (pending); none at TT and FF | runs/escallonia_gt-route-2.rst |
| top port register skew | at most 50 ps | within 50 ps at SS, TT and FF | runs/escallonia_gt-route-2.rst |
| top IR drop | at most 2% (its share of 3%) | 1.47% | runs/escallonia_gt-route-2.rst |
| top outline | about 1.4:1, long side west-east, at most 171,500 um2 | 491.616 x 346.680 um, 1.42:1, 170,433 um2 | runs/escallonia_gt-route-2.rst |
| PLL keep-out | 50 x 60 um, south edge east of centre, no cells or M1-M7 routing | (253.854, 0) to (303.854, 60), floorplan check pass | `make top-final-check` at 2e62d72 |
| channels | at most 12 um | 11.88 um | doc/plan.rst |
| routing layers | tile M1-M6, top to M7, M8 and M9 for power | as specified, floorplan check pass | `make top-final-check` |
| top SLVT share | at most 35% | 13.3% | `make top-final-check` at 2e62d72 |
| top clock trees, SS and TT | tile clock pins within 25 ps, hub registers within 50 ps (plan) | tile pins 30.3 ps at SS, 38.0 ps at TT (pending); hub registers 35.2 ps at SS, 30.1 ps at TT; clock-pin slew 38.4 ps at TT | runs/reports/escallonia_gt-clock.txt |
| top scan | every chain shifts | 16 core chains of 3,796-3,797 flops through the tiles, fabric chain of 110, PASS | runs/reports/escallonia_gt-scan.txt |
| flat timing, running-best loops | no negative slack in any of the 16 instances | +312.1 ps in every instance; flat setup +34.5 ps at SS, flat hold -1.9 ps at FF on one broadcast bit into tile 2 (pending) | `make flat-timing`, runs/reports/escallonia_gt-flat-timing.txt |
| detailed routing | no marker | tile 0, top 0 | run records |
| DRC | no class of error beyond a stock block's | tile clean; top clean in the 350 windows judged (V6 spacing and M5 bends gone) | runs/escallonia_gt-route-2.rst |
| top power, workload at TT | | 86.7 mW | runs/escallonia_gt-route-2.rst |

## Open items

Each sign-off miss of the top stands in `signoff/pending` with its figure and
cause (runs/escallonia_gt-route-2.rst):

- Hold at FF: -3.3 ps on the scan input `scan_in[0]` into tile 0 and -2.7 ps
  on a broadcast bit into tile 2 (both modes).
- Slew: 4 pins over the 320 ps limit at SS (worst 345.8 ps), on long channel
  nets.
- Gate-level runs of the top bench stopped in the bench's own window-edge
  probe from random seed 3 (`test=extremes`). The probe's pair search is
  fixed in the bench (30 of 30 seeds pass at RTL); the rows stay until a
  sign-off run shows the gate-level runs passing.
- Clock report: the sixteen tile clock pins spread 30.3 ps at SS and 38.0 ps
  at TT against the plan's 25 ps, after the post-route balance took them from
  122 ps.
- Flat timing: hold -1.9 ps at FF on `u_broadcast.bc_data[79]` into tile 2
  (both modes), the path that sign-off reads at -2.7 ps.

Not run or not met for other reasons:

- `make signoff` from a clean checkout has not been run, and release 1.0
  has not been made. The third build's ECO (slew sizing on extracted
  parasitics, hold in two rounds) has not run to the end.
- `make handoff` was not run end to end: its views were written by the
  committed views script from the build's final databases, with the same
  settings as the target (runs/escallonia_gt-route-2.rst). A clean run of the
  target rebuilds the top on the new views.
- The ECO rounds take 30 to 45 minutes, most of it in whole-die routing
  passes, and each stopped once on `DRT-1231` and routed on the second
  attempt.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. ImageMagick's
`convert` shrinks the layout pictures.

## Test command

```
make test
```

It runs, side by side: the generated tables and vector files against their
generators, the four-state Icarus run and its failing case,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
tile's flow through placement with scan stitching (which fails on an
unconstrained endpoint, an SDC line that matches nothing or an unconnected
supply pin), `signoff run --early` on the placed tile, the floorplan and scan
chain check and its failing case, the scan shift simulation of the placed
tile's chains, and the top's synthesis with `signoff run --early` on its
netlist. It ends with a line `N passed, N failed`.

## Building and sign-off

A stage reruns when the content of its inputs changes. `NUM_CORES` pins the
thread count (8 by default).

| target | what it does |
|---|---|
| `make tile-gds` | tile from synthesis through scan, power grid, placement, clock tree, routing, fill, extraction and the ECO stage to GDS |
| `make top-gds` | the tile's views, then the top through the same stages, a clock balance on extracted parasitics after routing, and GDS with the tile merged |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels, and the project's own checks below |
| `make tile-scan`, `make top-scan` | scan shift simulation through every chain (`-fail` targets break a chain) |
| `make tile-clock`, `make top-clock` | clock tree insertion delay, spread and clock-pin slew (`tile-clock-fail` on an unbuilt tree) |
| `make flat-timing` | flat timing across the hierarchy from both levels' sign-off outputs (`flat-timing-fail` without parasitics) |
| `make netlist-latency` | the sustained workload on the final netlists, latency of every crossing (`-fail` on a broken tile) |
| `make four-state` | Icarus run after both resets, no output unknown (`four-state-fail` releases the core reset early) |
| `make tile-check`, `make top-check` | floorplan, scan chain and Vt targets on a placed level |
| `make model-check` | the tile's views against flat timing and the top's views against the routed top at its ports (`model-check-fail` on a view without early arcs) |
| `make pictures` | the small layout pictures of both levels from their merged GDS |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gt_cosh_table.sv` and `gt_cos_table.sv` are generated by `model/gen_tables.py` |
| `model/` | the reference model, the table generator and the vector generator |
| `tb/`, `tests/cases/` | the tile and top testbenches, the four-state, scan and netlist benches, and the vector files that they read |
| `flow/` | synthesis settings, constraints by level and mode, and the floorplan, scan, power-grid, placement, clock-tree, routing, final and ECO stages |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | the plan (specification with floorplan and clocking), the interface, the review table and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and layout pictures |
