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

Release 1.2 is being laid out anew by the main flow (`make signoff`) from
`rtl/`. It adds a minimum quality to each leg of a condition (`qual_min` in
bits 31:28 of `LEG_A_PT` and `LEG_B_PT`) and takes `TILE_TYPES` once a
crossing, so that a write while the tile works gives the crossing in flight
the old type pair or the new one (*Escallonia-GT interface*, *Releases* and
*Where requests meet*). Its flow balances the top's clock trees on mean
arrivals and judges the hub-to-tile offset, times `scan_en` in the shift
mode, writes a top abstract that leaves the PLL hole free, and hands off
every mode's SDC resolved on the final database. Release 1.2 as a whole is not
signed off yet. Its RTL passes both levels' benches, coverage and
mutants. Its tile's fifth layout, in release 1.1's outline, is signed off
(SIGNOFF PASS, 27 passed; runs/gt_tile-route-2.rst); release 1.2's top is
not signed off yet.

Release 1.1 is commit e8552a2 (tag release-1.1), the last layout signed off
at both levels: the top's fourth build (runs/escallonia_gt-route-4.rst) on
the tile of release 1.0. `make signoff NUM_CORES=12` ran once from a clean
clone of e8552a2, and `signoff run --release` then passed at both levels in
the same clone (runs/reports/gt_tile-release.txt,
runs/reports/escallonia_gt-release.txt). A checkout of the tag rebuilds it
with `make signoff`.

| level | `signoff run` in `make signoff` at e8552a2 | `signoff run --release` |
|---|---|---|
| `gt_tile` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `escallonia_gt` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |

Release 1.0 is commit 5fdeaf4 (tag release-1.0), on the top's third build
(runs/escallonia_gt-route-3.rst): both levels SIGNOFF PASS, with three of
the project's checks failing (the tile clock pins at 29.3 ps against 25 ps
at SS, and the tile views' model check).

The leg quality cut was first made as a functional ECO on release 1.1's
routed databases. Its patches and scripts stay in `eco/`, outside the build
and CI, and run at commit bcaeaaf (`make eco-quality-cut` there). Its tile
was signed off there (`signoff/gt_tile_eco.toml`, SIGNOFF PASS, 28 passed,
runs/gt_tile-eco-4.rst); its top's ECO sign-off never ran, and it was not
released.

RTL freeze: the RTL is frozen at commit cc4f195. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

Release 1.1's figures are from `make signoff` at e8552a2 (fourth build of
the top) unless the run column says otherwise; its tile's are the same as
release 1.0's. Release 1.2's are from the runs named in its column.

| target | specification | release 1.1 (`make signoff` at e8552a2) | release 1.2 (new layout) | run |
|---|---|---|---|---|
| throughput | 1 crossing / 25 cycles | 25 cycles | 25 cycles (top bench, CI at 2206feb) | top bench `+test=workload` in the top's sign-off run |
| latency, RTL | at most 60 cycles, same for every crossing | 50 cycles, spread 0 | 50 cycles, spread 0 (top bench, CI at 2206feb) | top bench `+test=workload`, top sign-off run |
| latency, final netlists | same for every crossing, within 60 | 50 cycles for all 100 crossings, 100 of 100 words match (485,064 cells) | FAIL: 50 cycles for all 100 crossings, 0 of 100 words match the model (cause not found) | `make netlist-latency`, runs/reports/escallonia_gt-netlist-latency.txt |
| clocks and modes | `core_clk` 1.0 GHz, `fab_clk` 250 MHz; `func` and `shift` at SS, TT and FF | both clocks at their periods in both modes, every corner timed | not measured yet | both sign-off runs |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 27 passed (fifth layout, built by `make tile-gds` at 6953c18; runs/reports/gt_tile-1.2-signoff.txt); the fourth layout failed only the die goal | runs/reports/gt_tile-signoff.txt, runs/reports/gt_tile-1.2-signoff.txt |
| tile setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +15.8 ps | +24.4 ps, `bc_type[0]` into `objects_a[83]` | runs/reports/gt_tile-signoff.txt |
| tile hold, FF | slack >= 0 | +4.9 ps | +2.2 ps, scan input of `u_math.mass[9]` | runs/reports/gt_tile-signoff.txt |
| tile IR drop | at most 1% (its share of 3%) | 0.21% VDD, 0.17% VSS | 0.23% VDD, 0.18% VSS | tile sign-off run |
| tile SLVT share | at most 35% | 10.4% | 11.8% | `make tile-final-check` |
| tile utilization | 58% at the start | 58.0% placed, 63.7% routed | 59.6% at the start (release 1.1's outline), a miss against 58% (`signoff/pending`); 65.1% placed | `make tile-final-check`, runs/gt_tile-route-1.rst |
| tile outline | at most 6,950 um2 | 68.688 x 100.44 um, 6,899 um2 (die) | 68.688 x 100.44 um, 6,899 um2 (die); the fourth layout was 7,083.4 um2 (over) | tile sign-off run (goals) |
| tile routing layers | M1 to M6 | no net above M6 | no net above M6 | tile sign-off run (routing) |
| tile clock tree, TT | clock-pin slew at most 60 ps | 26.1 ps; insertion 152.6 to 190.7 ps, spread 38.1 ps | 49.4 ps; insertion 166.6 to 207.2 ps, spread 40.6 ps (runs/reports/gt_tile-1.2-clock.txt) | `make tile-clock`, runs/reports/gt_tile-clock.txt |
| tile scan | every chain shifts | 4 chains, 872/873/872/873, PASS | 4 chains, 893/894/894/894, PASS (runs/reports/gt_tile-1.2-scan.txt) | `make tile-scan`, runs/reports/gt_tile-scan.txt |
| coverage, lines and branches | 90% at each level | tile 100%/100%, top 100%/100% | both levels pass (CI at 2206feb); tile 100%/100% at 7c90238 | both sign-off runs |
| mutants | all at least 85%, control at least 70% | tile 30/30, 20/20; top 29/30, 20/20 (survivor 13 is shown equivalent in the bench notes) | both levels pass (CI at 2206feb); tile 30/30, 20/20 at 7c90238 | both sign-off runs |
| four-state run | no control output unknown after reset | PASS, 907 core and 230 fabric cycles | PASS, 907 core and 230 fabric cycles (CI at 2206feb) | `make four-state` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF FAIL, 27 passed; failed: crossings (reset in the shift mode unlisted), ir (runs/reports/escallonia_gt-1.2-signoff.txt) | runs/reports/escallonia_gt-signoff.txt |
| top setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +40.1 ps, broadcast bit 86 into tile 15 (tile views); outputs +68.4 ps (`ro_first`) | +23.8 ps (sign-off); `scan_in[4]` into tile 4 at +23.1 ps in the ECO's own report | top sign-off run |
| top hold, FF | slack >= 0 | +0.2 ps, broadcast bit 107 into tile 2 (tile views) | +11.6 ps (sign-off) | top sign-off run |
| top slew | Liberty and SDC limits (320 ps) | 0 pins over at SS, TT and FF; worst 295.7 ps at SS (`wire1985/A`) | not measured yet | top sign-off run |
| port budgets | object inputs 400 ps, `alg_*` 450 ps, `ro_*` 500 ps, AHB 2.0 ns, scan 400 ps (SDC) | met: worst output setup +68.4 ps at SS (`ro_first`), worst input hold +27.2 ps at SS (`obj_tau_data[11]`); the top's views match the routed top within 0.05 ps at all 487 ports at SS and FF | not measured yet | top sign-off run; `make model-check` |
| top port register skew | at most 50 ps | 17.0 ps SS, 16.7 ps TT, 16.5 ps FF | not measured yet | top sign-off run (clocks) |
| top IR drop | at most 2% (its share of 3%) | 1.75% VDD, 1.49% VSS | 2.03% VDD, a miss (14.2 mV at `clock_tile_pad6_428771`) | top sign-off run |
| top outline | about 1.4:1, long side west-east, at most 171,500 um2 | 491.616 x 346.680 um, 1.42:1, 170,433 um2 | not measured yet | `make top-final-check`; top sign-off run (goals) |
| PLL keep-out | 50 x 60 um, south edge east of centre, no cells or M1-M7 routing | (253.854, 0) to (303.854, 60), no cell, obstruction on M1 to M7 | not measured yet | `make top-final-check` |
| channels | at most 12 um | 11.88 um | not measured yet | doc/plan.rst |
| routing layers | tile M1-M6, top to M7, M8 and M9 for power | no signal net above M7, supply on M9 | not measured yet | top sign-off run (routing); `make top-final-check` |
| top SLVT share | at most 35% | 12.3% | 12.2% | `make top-final-check` |
| top clock trees | tile clock pins within 25 ps, hub registers within 50 ps (plan) | tile pins 3.3 ps at SS (461.8 to 465.1 ps), 14.3 ps at TT, 22.6 ps at FF; hub registers 34.6 / 29.5 / 26.3 ps; clock-pin slew 44.0 ps at TT | on the final stage, before the ECO rounds (runs/escallonia_gt-route-5.rst): tile pins 2.3 ps at SS (484.1 to 486.5 ps), 18.9 ps at TT, 28.8 ps at FF (over 25); hub registers 28.7 / 23.1 / 21.7 ps; clock-pin slew 36.9 ps at TT | `make top-clock`, runs/reports/escallonia_gt-clock.txt |
| top scan | every chain shifts | 16 core chains of 3,796-3,797 flops through the tiles, fabric chain of 110, PASS | 16 core chains of 3,882, fabric chain of 110, PASS | `make top-scan`, runs/reports/escallonia_gt-scan.txt |
| flat timing | no negative slack in either mode at SS or FF, running-best loops in all 16 instances | setup +37.7 ps at SS (func), hold +0.0 ps at FF in both modes (broadcast bit 107 into tile 2; the check fails below zero), TNS 0; every running-best loop +312.1 ps | not measured yet | `make flat-timing`, runs/reports/escallonia_gt-flat-timing.txt |
| detailed routing | no marker | tile 0 after its route, top 0 after its route, its clock balance and both ECO rounds; the tile's ECO route kept 569 spacing markers on clock nets under the tree builder's double-spacing rule, none against the technology LEF's rules | not measured yet | run records (runs/gt_tile-route-1.rst, runs/escallonia_gt-route-4.rst); both sign-off runs (routing) |
| DRC | the kit's deck | both levels pass (the top on 350 of its 1,750 windows, as the deck samples them) | not measured yet | both sign-off runs |
| top power, workload at TT |  | 86.9 mW (each tile 5.25 mW) | 96.6 mW (each tile 5.85 mW) | top sign-off run |
| `TILE_TYPES` written while the tile works | the crossing in flight on one type pair, each with its own objects | the same fault as release 1.2's first RTL: a crossing can mix pairs | the tile bench's TILE_TYPES case passes (0 crossings on the new pair, 75 on the old, 45 alike); it fails on the RTL before 870fbfd | tile bench `+test=tables` |
| hub-to-tile clock offset | the tiles' registers within 15 ps of the hub's on the mean, at SS and TT (plan) | missed: hub registers 646.8 ps at SS (`make top-clock`), tiles' registers 671.4 to 674.7 ps (`make flat-timing`), 24.6 to 27.9 ps apart | missed at TT on the final stage, before the ECO rounds (the report's script on `6_final`, runs/escallonia_gt-route-5.rst): tiles' registers -11.9 ps from the hub's at SS (met), +29.4 ps at TT (missed), +55.1 ps at FF (reported). Cause: the tiles' clock path carries the H-tree's long wires, whose delay changes little between corners, so the two corners differ by 41.3 ps, more than the 30 ps that ±15 ps leaves | `make top-clock` (`top-clock-fail` with the tiles stated 40 ps late) |
| `scan_en` in the shift mode | setup and hold with the 2.0 ns shift budget | not timed in any mode (held by case analysis) | not measured yet; the SDC passes the early checks (CI) | top sign-off run, shift mode |
| hand-off abstract | PLL hole free of obstructions on M1 to M7 | obstructed on M1 to M7 | free: `make top-abstract-check` passed on the hand-off LEF written at 0027c67 from 7_eco | `make top-abstract-check` (`-fail` on a copy with M4 over the block) |
| hand-off SDCs | every mode of both levels in plain SDC | both shift SDCs source the sign-off command's script | plain: `make handoff-sdc-check` passed on the hand-off written at 0027c67 from 7_eco, and its `-fail` copy failed | `make handoff-sdc-check` (`-fail` on a copy that sources it) |
| boundary hold in flat timing | at least +5 ps at FF across every tile boundary, both modes (plan) | +0.0 ps (broadcast bit 107 into tile 2) | not measured yet | `make flat-timing` |

## Open items

`signoff/pending` lists the tile's starting utilization (below) and four
items that release 1.1 misses and that release 1.2's flow mends but has not
yet shown on a layout: the hub's
registers 24.6 to 27.9 ps ahead of the tiles' at SS against the plan's
15 ps, `scan_en` timed in no mode, a top abstract that obstructs the PLL
hole, and hand-off SDCs that source the sign-off command's script.
Weaknesses and steps not taken:

- Release 1.2's top was built through its ECO rounds and GDS at 4c483be
  (runs/escallonia_gt-route-5.rst) and is not signed off: its sign-off
  run failed on the reset crossing in the shift mode, which the
  configuration lists for the functional mode only, and on a 2.03% static
  drop on VDD against 2%. `make netlist-latency` matched none of its 100
  words with the model (cause not found). `make handoff` stopped in the
  top's timing views on `scan_en`'s two-clock input delays; the views
  script is mended after that run, and `make handoff` at 0027c67 then
  wrote the hand-off, whose SDC and abstract checks passed. Flat timing
  with the 5 ps boundary hold target and the model check did not run on
  this build, nor did the release run or its tag.
- Release 1.2's tile starts at 59.6% utilization in release 1.1's outline,
  against the requirements' 58% (`signoff/pending`): at 58% its die is
  over the locked 6,950 um2.
- Release 1.1's hold at FF is met with almost no margin: +0.2 ps in the
  top's sign-off (through the tile views) and +0.0 ps in flat timing, on
  broadcast bit 107 into tile 2. Release 1.2's tile pads the ports that
  lacked margin there, and its top is balanced on mean arrivals; neither
  is measured on a top yet.
- The top's clock balance and ECO rounds route once in their own openroad
  session and route the nets named in the router's markers again in a
  session of their own on the written database
  (flow/escallonia_gt/reroute.tcl): in the routing session the markers did
  not move (255 in release 1.1's clock balance, 656 in its first ECO round),
  in a session of their own they went to none. Why a second route in the
  same session does not mend them is not known. The session of its own
  runs beside the stage's session, which holds its database: about 40 GB
  together on the top, so nothing else of size can run beside it.
- Every clock balance and the first ECO round of release 1.1 stopped once
  on `DRT-1231` (a pin without an access point) and passed at the second
  attempt; each stop costs a whole detailed route, about 15 minutes.
  Release 1.2's clock balance stopped twice, on the same two hub register
  pins in both of its runs, about 25 and 45 minutes into its attempts, and
  its first ECO round once, on a readout register's D pin, about 45
  minutes in.
  Those pins are not beside a new cell and keep their access points when
  pin access is run again, so the cause is not known. The clock balance
  strips the nets on cells that abut its new cells ahead of its route
  (`row_neighbour_nets`, flow/escallonia_gt/reroute.tcl); it did not
  prevent those stops. The ECO rounds do not call it.
- The first ECO round of release 1.2 inserts 3,403 hold buffers (most in
  front of the hub's scan-in pins) to bring 3,185 endpoints to its 15 ps
  margin, although the repair's message reads 112; the round then routes
  6,600 nets, and its route stops twice on `DRT-1231` on readout register
  D pins before its markers go to none in a session of their own
  (8,385 s in all).
- The DRC deck ran on 350 of release 1.1's top's 1,750 windows, as the
  sign-off command samples them; the other windows were not run.
- The abstract and hand-off SDC checks were tried on small databases only.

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
| `make handoff` | GDS, LEF, SS and FF Liberty, netlists and SPEF of both levels, and each level's `func` and `shift` SDC resolved on its final database, in `build/handoff`, then the abstract and SDC checks below on that folder |
| `make tile-handoff-sdc`, `make top-handoff-sdc` | each mode's SDC of the level read on its final database with SS parasitics and written back as plain SDC, its port delays counting from the register that `at_mean_arrival` chose |
| `make top-abstract-check` | the top's LEF against the keep-out of the final database, with no obstruction or signal pin shape over the PLL hole on M1 to M7 (`top-abstract-check-fail` on a copy with M4 over the whole block) |
| `make handoff-sdc-check` | every SDC in `build/handoff` is plain SDC (no `source`, package, Tcl variable, `/opt` path or command outside SDC) and each level has both modes (`handoff-sdc-check-fail` on a copy whose tile shift SDC sources the sign-off command's script) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels, and the project's own checks below |
| `make tile-scan`, `make top-scan` | scan shift simulation through every chain (`-fail` targets break a chain) |
| `make tile-clock`, `make top-clock` | clock tree insertion delay, spread and clock-pin slew (`tile-clock-fail` on an unbuilt tree). The top's report runs at SS, TT and FF with the tile clock pins held to 25 ps and the hub's registers to 50 ps, and the tiles' registers held within 15 ps of the hub's on mean arrivals at SS and TT (reported at FF) |
| `make top-clock-fail` | the top's clock report with the tiles' own insertion stated 40 ps late, which must fail the hub-to-tile offset at SS |
| `make flat-timing` | flat timing across the hierarchy from both levels' sign-off outputs (`flat-timing-fail` without parasitics) |
| `make netlist-latency` | the sustained workload on the final netlists, latency of every crossing (`-fail` on a broken tile) |
| `make four-state` | Icarus run after both resets, no output unknown (`four-state-fail` releases the core reset early) |
| `make tile-check`, `make top-check` | floorplan, scan chain and Vt targets on a placed level |
| `make model-check` | the tile's views against flat timing and the top's views against the routed top at its ports (`model-check-fail` on a view without early arcs) |
| `make pictures` | the small layout pictures of both levels from their final databases |
| `make eco-quality-cut`, `make signoff-eco` and the other `eco-*` targets | release 1.2's functional ECO on release 1.1's databases (`eco/eco.mk`), which run only at commit bcaeaaf |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gt_cosh_table.sv` and `gt_cos_table.sv` are generated by `model/gen_tables.py` |
| `model/` | the reference model, the table generator and the vector generator |
| `tb/`, `tests/cases/`, `tests/release_1.2/` | the tile and top testbenches, the four-state, scan and netlist benches, and the vector files that they read (release 1.1's and release 1.2's) |
| `eco/` | release 1.2's functional ECO on release 1.1's databases, its patches and scripts, which run at commit bcaeaaf |
| `flow/` | synthesis settings, constraints by level and mode, and the floorplan, scan, power-grid, placement, clock-tree, routing, final and ECO stages |
| `signoff/` | sign-off configurations, the specification's limits (and `signoff/pending` when an item is open) |
| `doc/` | the plan (specification with floorplan and clocking), the interface, the review table and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, report excerpts and layout pictures |
