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

![escallonia_gt of release 1.1, drawn by make pictures from its final database as rebuilt from a clean clone of 4117013: the tiles with their own cells in green (flops darker), the hub and its buffers in orange, and the PLL keep-out hatched in red on the south edge](runs/pictures/escallonia_gt-final.png)

The current layout is the top's fourth build (runs/escallonia_gt-route-4.rst)
on the tile of release 1.0. `make signoff NUM_CORES=12` ran once from a
clean clone of commit e8552a2 (the stages that were current in the build
cache were taken as they were, by the content of their inputs; the top's
ECO rounds, GDS and views were made in that run, after its clock balance
and final stage at 471e28d). `signoff run --release` then passed at both
levels in the same clone (runs/reports/gt_tile-release.txt,
runs/reports/escallonia_gt-release.txt). Release 1.1 is commit e8552a2
(tag release-1.1); the commits after it change records and docs only.

| level | `signoff run` in `make signoff` at e8552a2 | `signoff run --release` |
|---|---|---|
| `gt_tile` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `escallonia_gt` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

Both levels are **signed off** by the project's sign-off command
(runs/reports/gt_tile-signoff.txt, runs/reports/escallonia_gt-signoff.txt).
The top is timed there through the tile's Liberty views; flat timing with
every tile's netlist and parasitics, also run by `make signoff`, has no
negative slack in either mode at SS or FF, the clock report meets the
plan's budgets at SS, TT and FF, and the model check finds the tile's and
the top's views within its bounds. `make signoff` ended with 23 passed and 0 failed, in 3 h 40 min (runs/escallonia_gt-route-4.rst).

Release 1.0 is commit 5fdeaf4 (tag release-1.0), on the top's third build
(runs/escallonia_gt-route-3.rst): both levels SIGNOFF PASS, with three of
the project's checks failing (the tile clock pins at 29.3 ps against 25 ps
at SS, and the tile views' model check).

Release 1.2, in progress, adds a minimum quality to each leg of a
condition (`qual_min` in bits 31:28 of `LEG_A_PT` and `LEG_B_PT`, see
*Escallonia-GT interface*, *Releases*). It is a functional ECO on release
1.1's routed databases, kept in `eco/` (doc/plan.rst, *Release 1.2: leg
quality cut*), and `make eco-quality-cut` builds it from a clean checkout.
Release 1.1's RTL, benches and flow are unchanged, and `make signoff` still
builds release 1.1. `make test` runs the lock, design and bench groups of
both ECO configurations on the patched RTL. The ECO's tile constraints take
each port's minimum delay from release 1.1's flat timing (`eco/tile/func.sdc`,
`make eco-tile-sdc`).

Release 1.2 is not signed off yet at the top. Its tile is: the third
build of the tile's timing rounds (runs/gt_tile-eco-4.rst, build cache at
3fa3565) keeps release 1.1's cells where and as release 1.1 has them in
both rounds, buffers the slews that sizing would have mended
(`eco/tile/keep_places.tcl`), keeps the new wires inside release 1.1's tile
abstract (`eco/tile/bands.tcl`, `make eco-tile-abstract`), and routes to no
marker. `signoff run signoff/gt_tile_eco.toml --record` gave SIGNOFF PASS,
28 passed, `frozen` and `equiv` among them: 763 cells added, none removed,
resized or moved, 21,005 nets routed again, setup +17.2 ps, hold +3.2 ps
(runs/reports/gt_tile_eco-signoff-3.txt). On its views release 1.1's top
needed no ECO round (hold +11.4 ps at FF); its GDS, views and
`build/eco/handoff` were written. The top's ECO sign-off, flat timing, the
model check, the release run from a clean checkout and the tag are still
to be done (see *Open items*). The netlist latency (50 cycles for all 100
crossings of release 1.2's workload), scan shift, clock reports and
floorplan checks pass on release 1.2's databases, and flat hold at FF of
release 1.1's top with the new tiles is at least +11.2 ps across the tile
boundary in both modes (`make eco-tile-flat`; release 1.1: +0.0 ps).

RTL freeze: the RTL is frozen at commit cc4f195. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Figures are from `make signoff` at e8552a2 (fourth build of the top) unless
the run column says otherwise; the tile's are the same as release 1.0's.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 crossing / 25 cycles | 25 cycles | top bench `+test=workload` in the top's sign-off run |
| latency, RTL | at most 60 cycles, same for every crossing | 50 cycles, spread 0 | top bench `+test=workload`, top sign-off run |
| latency, final netlists | same for every crossing, within 60 | 50 cycles for all 100 crossings, 100 of 100 words match (485,064 cells) | `make netlist-latency`, runs/reports/escallonia_gt-netlist-latency.txt |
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
| top setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +40.1 ps, broadcast bit 86 into tile 15 (tile views); outputs +68.4 ps (`ro_first`) | top sign-off run |
| top hold, FF | slack >= 0 | +0.2 ps, broadcast bit 107 into tile 2 (tile views) | top sign-off run |
| top slew | Liberty and SDC limits (320 ps) | 0 pins over at SS, TT and FF; worst 295.7 ps at SS (`wire1985/A`) | top sign-off run |
| port budgets | object inputs 400 ps, `alg_*` 450 ps, `ro_*` 500 ps, AHB 2.0 ns, scan 400 ps (SDC) | met: worst output setup +68.4 ps at SS (`ro_first`), worst input hold +27.2 ps at SS (`obj_tau_data[11]`); the top's views match the routed top within 0.05 ps at all 487 ports at SS and FF | top sign-off run; `make model-check` |
| top port register skew | at most 50 ps | 17.0 ps SS, 16.7 ps TT, 16.5 ps FF | top sign-off run (clocks) |
| top IR drop | at most 2% (its share of 3%) | 1.75% VDD, 1.49% VSS | top sign-off run |
| top outline | about 1.4:1, long side west-east, at most 171,500 um2 | 491.616 x 346.680 um, 1.42:1, 170,433 um2 | `make top-final-check`; top sign-off run (goals) |
| PLL keep-out | 50 x 60 um, south edge east of centre, no cells or M1-M7 routing | (253.854, 0) to (303.854, 60), no cell, obstruction on M1 to M7 | `make top-final-check` |
| channels | at most 12 um | 11.88 um | doc/plan.rst |
| routing layers | tile M1-M6, top to M7, M8 and M9 for power | no signal net above M7, supply on M9 | top sign-off run (routing); `make top-final-check` |
| top SLVT share | at most 35% | 12.3% | `make top-final-check` |
| top clock trees | tile clock pins within 25 ps, hub registers within 50 ps (plan) | tile pins 3.3 ps at SS (461.8 to 465.1 ps), 14.3 ps at TT, 22.6 ps at FF; hub registers 34.6 / 29.5 / 26.3 ps; clock-pin slew 44.0 ps at TT | `make top-clock`, runs/reports/escallonia_gt-clock.txt |
| top scan | every chain shifts | 16 core chains of 3,796-3,797 flops through the tiles, fabric chain of 110, PASS | `make top-scan`, runs/reports/escallonia_gt-scan.txt |
| flat timing | no negative slack in either mode at SS or FF, running-best loops in all 16 instances | setup +37.7 ps at SS (func), hold +0.0 ps at FF in both modes (broadcast bit 107 into tile 2; the check fails below zero), TNS 0; every running-best loop +312.1 ps | `make flat-timing`, runs/reports/escallonia_gt-flat-timing.txt |
| detailed routing | no marker | tile 0 after its route, top 0 after its route, its clock balance and both ECO rounds; the tile's ECO route kept 569 spacing markers on clock nets under the tree builder's double-spacing rule, none against the technology LEF's rules | run records (runs/gt_tile-route-1.rst, runs/escallonia_gt-route-4.rst); both sign-off runs (routing) |
| DRC | the kit's deck | both levels pass (the top on 350 of its 1,750 windows, as the deck samples them) | both sign-off runs |
| top power, workload at TT | | 86.9 mW (each tile 5.25 mW) | top sign-off run |

## Open items

`signoff/pending` is removed, since no row is left in it: the three checks
that failed in release 1.0's `make signoff` (`top-clock`, `model-check`,
`model-check-fail`) pass on the fourth build. Weaknesses and steps not taken:

- Hold at FF is met with almost no margin: +0.2 ps in the top's sign-off
  (through the tile views) and +0.0 ps in flat timing, on broadcast bit 107
  into tile 2. The ECO rounds repair hold to 15 ps and then 10 ps on their
  own estimates, and the routing of the new cells takes most of it back
  (the first round +14.7 ps repaired, -6.5 ps once routed and extracted;
  runs/escallonia_gt-route-4.rst). An integration whose extraction reads
  these nets a little faster sees a hold miss there.
- The top's clock balance and ECO rounds route once in their own openroad
  session and route the nets named in the router's markers again in a
  session of their own on the written database
  (flow/escallonia_gt/reroute.tcl): in the routing session the markers did
  not move (255 in the clock balance, 656 in the first ECO round), in a
  session of their own they went to none. Why a second route in the same
  session does not mend them is not known. The session of its own runs
  beside the stage's session, which holds its database: about 40 GB
  together on the top, so nothing else of size can run beside it.
- Every clock balance and the first ECO round stopped once on `DRT-1231`
  (a pin without an access point) and passed at the second attempt; each
  stop costs a whole detailed route, about 15 minutes.
- The tile's ECO (flow/scripts/eco.tcl) does not use reroute.tcl, since
  changing that script reruns the tile's ECO and, through its views, every
  stage of the top; its route kept 569 clock spacing markers under the tree
  builder's double-spacing rule, which the tile's sign-off passed.
- The DRC deck ran on 350 of the top's 1,750 windows, as the sign-off
  command samples them; the other windows were not run on this build.
- Release 1.2 (issue: leg quality cut) is open. Not yet run on its
  databases: `signoff run signoff/escallonia_gt_eco.toml`, `make
  eco-flat-timing` (with its 5 ps hold target across the tile boundary),
  `make eco-model-check`, the release run
  (`make eco-quality-cut` from a clean checkout, then `signoff run
  --release` on both ECO configurations) and the tag. Results of the other
  project checks on them are in runs/gt_tile-eco-4.rst.
- Each timing round of release 1.2's tile routes the whole tile again from
  the global route's guides (21,005 nets routed again, about an hour a
  round at twelve threads), since every net keeps its guides. Routing only
  the touched nets, with or without the nets beside them, stalled or ran
  passes on one thread, and was dropped (runs/gt_tile-eco-4.rst).
- `make eco-tile-clock` times release 1.2's tile with release 1.1's tile
  SDC (`flow/gt_tile/func.sdc`); the clocks are the same, the ports'
  minimum delays of `eco/tile/func.sdc` play no part in the clock report.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout (its Python module draws
the layout pictures) and Python 3.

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
| `make pictures` | the small layout pictures of both levels from their final databases |
| `make eco-quality-cut` | release 1.2: the patch, the tile's splice and two timing rounds on release 1.1's tile, its GDS and views, the top's round on release 1.1's top with them, GDS, views and `build/eco/handoff` |
| `make eco-tile-sdc` | the tile's release 1.2 constraints from release 1.1's flat timing at FF (`eco/tile/func.sdc`, `port_delays.txt`) |
| `make eco-tile-abstract` | the ECO's tile abstract against release 1.1's: same macro, size and pins, every obstruction inside release 1.1's (`eco-tile-abstract-fail` on a grown abstract) |
| `make eco-tile-flat` | flat hold of the ECO's tile in release 1.1's top at FF, both modes, against the 5 ps boundary target |
| `make signoff-eco` | release 1.2: both levels' ECOs, `signoff run` on both ECO configurations and the project's checks on their results |
| `make eco-pictures` | release 1.2's pictures, the cells that the ECO added drawn in red |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gt_cosh_table.sv` and `gt_cos_table.sv` are generated by `model/gen_tables.py` |
| `model/` | the reference model, the table generator and the vector generator |
| `tb/`, `tests/cases/` | the tile and top testbenches, the four-state, scan and netlist benches, and the vector files that they read |
| `flow/` | synthesis settings, constraints by level and mode, and the floorplan, scan, power-grid, placement, clock-tree, routing, final and ECO stages |
| `signoff/` | sign-off configurations, the specification's limits (and `signoff/pending` when an item is open) |
| `doc/` | the plan (specification with floorplan and clocking), the interface, the review table and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and layout pictures |
