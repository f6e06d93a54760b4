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

Release 1.0 is commit 5fdeaf4. `make signoff` ran once from a clean clone
of that commit (the stages that were current in the build cache were taken
as they were, by the content of their inputs), and then
`signoff run --release` at both levels.

| level | `signoff run` in `make signoff` | `signoff run --release` |
|---|---|---|
| `gt_tile` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `escallonia_gt` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

Both levels are **signed off** by the project's sign-off command
(runs/reports/gt_tile-signoff.txt, runs/reports/escallonia_gt-signoff.txt).
The top is timed there through the tile's Liberty views; flat timing with
every tile's netlist and parasitics, also run by `make signoff`, has no
negative slack in either mode at SS or FF. Three of the project's own checks
in `make signoff` fail, and stay open in `signoff/pending` and below: the
plan's 25 ps budget for the tile clock pins at SS (29.3 ps), and the model
check of the tile's views against flat timing (about 1 ps optimistic, where
the check allows 0.5 ps), with its failing case. `make signoff` ended with
20 passed and 3 failed (`top-clock`, `model-check`, `model-check-fail`).

The layout comes from the top's third build (runs/escallonia_gt-route-3.rst:
stages at 557d721, ECO rounds at c3ea5d8 and dc2a622) and the tile's build of
runs/gt_tile-route-1.rst, whose ECO ran again for the ECO script of c3ea5d8
and gave the same database byte for byte.

A fourth build of the top, on corrected tile views and a trimmed clock
balance, has reached the clock balance after detailed routing and stops
there (runs/escallonia_gt-route-4.rst, and Open items below); until it is
signed off, every figure below is release 1.0's.

RTL freeze: the RTL is frozen at commit cc4f195. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Figures are from `make signoff` at 5fdeaf4 unless the run column says
otherwise.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 crossing / 25 cycles | 25 cycles | top bench `+test=workload` in the top's sign-off run |
| latency, RTL | at most 60 cycles, same for every crossing | 50 cycles, spread 0 | top bench `+test=workload`, top sign-off run |
| latency, final netlists | same for every crossing, within 60 | 50 cycles for all 100 crossings, 100 of 100 words match (485,121 cells) | `make netlist-latency`, runs/reports/escallonia_gt-netlist-latency.txt |
| clocks and modes | `core_clk` 1.0 GHz, `fab_clk` 250 MHz; `func` and `shift` at SS, TT and FF | both clocks at their periods in both modes, every corner timed | both sign-off runs |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | runs/reports/gt_tile-signoff.txt |
| tile setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +15.8 ps | runs/reports/gt_tile-signoff.txt |
| tile hold, FF | slack >= 0 | +4.9 ps | runs/reports/gt_tile-signoff.txt |
| tile IR drop | at most 1% (its share of 3%) | 0.21% VDD, 0.17% VSS | tile sign-off run |
| tile SLVT share | at most 35% | 10.4% | `make tile-final-check` |
| tile utilization | 58% at the start | 58.0% placed, 63.7% routed | `make tile-final-check`, runs/gt_tile-route-1.rst |
| tile outline | at most 6,950 um2 | 68.688 x 100.44 um, 6,899 um2 (die) | tile sign-off run (goals) |
| tile routing layers | M1 to M6 | no net above M6 | tile sign-off run (routing) |
| tile clock tree, TT | clock-pin slew at most 60 ps | 26.1 ps; insertion 152.6 to 190.7 ps, spread 38.1 ps | `make tile-clock`, runs/reports/gt_tile-clock.txt |
| tile scan | every chain shifts | 4 chains, 872/873/872/873, PASS | `make tile-scan`, runs/reports/gt_tile-scan.txt |
| coverage, lines and branches | 90% at each level | tile 100%/100%, top 100%/100% | both sign-off runs |
| mutants | all at least 85%, control at least 70% | tile 30/30, 20/20; top 29/30, 20/20 (survivor 13 is shown equivalent in the bench notes) | both sign-off runs |
| four-state run | no control output unknown after reset | PASS, 907 core and 230 fabric cycles | `make four-state` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | runs/reports/escallonia_gt-signoff.txt |
| top setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +39.6 ps (`alg_bits[67]`), +49.6 ps into a tile (tile views) | top sign-off run |
| top hold, FF | slack >= 0 | +9.7 ps, broadcast bit 134 into tile 7 (tile views) | top sign-off run |
| top slew | Liberty and SDC limits (320 ps) | 0 pins over at SS, TT and FF; worst 289.1 ps at SS | top sign-off run |
| port budgets | object inputs 400 ps, `alg_*` 450 ps, `ro_*` 500 ps, AHB 2.0 ns, scan 400 ps (SDC) | met: worst output setup +39.6 ps at SS (`alg_bits[67]`), worst input hold +25.4 ps at SS and TT (`obj_mu_data[9]`) and above the block's +9.7 ps at FF; the top's views match the routed top within 0.05 ps at all 487 ports | top sign-off run; `make model-check` |
| top port register skew | at most 50 ps | 19.1 ps SS, 18.3 ps TT, 17.7 ps FF | top sign-off run (clocks) |
| top IR drop | at most 2% (its share of 3%) | 1.57% VDD, 1.60% VSS | top sign-off run |
| top outline | about 1.4:1, long side west-east, at most 171,500 um2 | 491.616 x 346.680 um, 1.42:1, 170,433 um2 | `make top-final-check`; top sign-off run (goals) |
| PLL keep-out | 50 x 60 um, south edge east of centre, no cells or M1-M7 routing | (253.854, 0) to (303.854, 60), no cell, obstruction on M1 to M7 | `make top-final-check` |
| channels | at most 12 um | 11.88 um | doc/plan.rst |
| routing layers | tile M1-M6, top to M7, M8 and M9 for power | no signal net above M7, supply on M9 | top sign-off run (routing); `make top-final-check` |
| top SLVT share | at most 35% | 12.2% (34,049 cells of its own beside the 16 tiles) | `make top-final-check` |
| top clock trees | tile clock pins within 25 ps, hub registers within 50 ps (plan) | tile pins 29.3 ps at SS (pending), 22.7 ps at TT, 18.1 ps at FF; hub registers 35.1 / 30.5 / 28.3 ps; clock-pin slew 44.6 ps at TT | `make top-clock`, runs/reports/escallonia_gt-clock.txt |
| top scan | every chain shifts | 16 core chains of 3,796-3,797 flops through the tiles, fabric chain of 110, PASS | `make top-scan`, runs/reports/escallonia_gt-scan.txt |
| flat timing | no negative slack in either mode at SS or FF, running-best loops in all 16 instances | setup +48.4 ps at SS, hold +4.9 ps at FF (+10.6 ps across the boundaries), both modes; every running-best loop +312.1 ps | `make flat-timing`, runs/reports/escallonia_gt-flat-timing.txt |
| detailed routing | no marker | tile 0 after its route, top 0; the tile's ECO route kept 569 spacing markers on clock nets under the tree builder's double-spacing rule, none against the technology LEF's rules | run records (runs/gt_tile-route-1.rst); both sign-off runs (routing) |
| DRC | the kit's deck | both levels pass (the top on 350 of its 1,750 windows, as the deck samples them) | both sign-off runs |
| top power, workload at TT | | 86.7 mW (each tile 5.25 mW) | top sign-off run |

## Open items

Each stands in `signoff/pending` with its figure and cause:

- Tile clock pins spread 29.3 ps at SS against the plan's 25 ps (22.7 ps at
  TT, 18.1 ps at FF). Three attempts were made: twin H-tree branches,
  tree-stage padding on placement estimates, and post-route padding on
  extracted parasitics, which predicted 19.3 ps. Padding works in whole pads
  of about 25 ps, and the final extraction reads 10 ps more than the
  balance's own. Sign-off's clock checks, hold and flat timing all pass
  with it.
- The fourth build (runs/escallonia_gt-route-4.rst) has no clock balance
  that both routes clean and meets the plan. Routing only the nets that the
  pads touch keeps the balance (11.4 ps over the tile clock pins at SS after
  the trim, by the stage's own extraction, with the pads ahead of the
  leaves) but leaves router markers that no round of routing the named nets
  again has moved: 287 with the pads ahead of the leaves, 22 of them shorts
  where the incremental global route put one H-tree net into the gcell
  column that another keeps; 255 with the pads behind the leaves (82efca9),
  which keeps the H-tree's wires, 9 of them shorts between hub clock nets
  and signal nets and one tile leaf's net against VSS. Most of the rest are
  spacing markers of clock nets against the rails beside the hub's clock
  buffers. Routing the whole top again after the pads (046fea6) was clean,
  but the H-tree's own wires came out 7 to 25 ps slower a segment, and the
  balance read 43.9 ps after the trim, with the tile registers 67 ps after
  the hub's. The rounds had run in the session that routed before them: in
  a session of its own, routing the nets named in 287 of these markers
  again ended with none. The clock balance now gives its marker rounds
  sessions of their own, which has not run in the stage. The ECO,
  sign-off, `make top-clock` and `make model-check` have not run on this
  build.
- The top's ECO rounds and the clock balance route through
  flow/escallonia_gt/reroute.tcl: a short left after its rounds stops the
  stage, but other markers left are counted by kind and layer and left to
  sign-off's routing and DRC checks, as the tile's ECO route's 569 clock
  spacing markers were. The ECO's rounds still run in the ECO's own
  session, where they have not mended markers. The tile's ECO (flow/scripts/eco.tcl) does not use
  it yet, since changing that script reruns the tile's ECO and, through its
  views, every stage of the top.
- Model check of the tile's views against flat timing (the top's own views
  match the routed top within 0.05 ps at every port, at SS and FF). At SS
  the tile's view reads setup into the tiles 1.1 to 1.4 ps optimistic
  (20 of the 40 worst boundary paths over the check's 0.5 ps bound), because
  it gives the tile's clock pin one lumped capacitance. In `make signoff` the
  FF half stopped on a scan path inside tile 11 that the path search
  returned although it crosses no tile pin, and `model-check-fail` failed
  with it. With the search fixed (commit fcc42a7, such paths are
  counted and left out), the FF view reads hold out of the tiles 0.7 to
  0.9 ps optimistic and into the tiles about 1 ps pessimistic, and
  `model-check-fail` passes again. The views are
  not corrected in this release: the top is timed and repaired against
  them, so a new view means a new build of the top. Flat timing, which does
  not use the views, has no negative slack. The views written since 0e46991
  time the clock pin's net as flat timing joins it; their model half against
  the third build's flat path lists has all 40 paths within bounds at SS and
  FF (doc/integration.rst, Timing models), and the full check waits for the
  fourth build.
- In `make signoff`, `make top-clock` stopped at the first corner that
  failed, so TT and FF were run by hand with the same script on the same
  database. The target now runs SS, TT and FF and fails at the end (the
  commit after the release records); run so, it gives the same three
  reports.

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
generators, the ECO route's retries and marker rounds against a scripted
router with the cases that must stop it (`make reroute-test`), the
four-state Icarus run and its failing case,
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
