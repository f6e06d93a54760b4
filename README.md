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

![escallonia_gt after routing: the hub in row 1, sixteen tiles, repeaters in the channels and the clock root above the PLL keep-out on the south edge](runs/pictures/escallonia_gt-final.png)

The tile is **signed off**: `signoff run` on the routed tile after its ECO
gave SIGNOFF PASS (runs/gt_tile-route-1.rst). The block as a whole is **not
signed off**: the top reached GDS and its full `signoff run` ended with
SIGNOFF FAIL on slack, electrical, clocks and drc, with 25 checks passing
(runs/escallonia_gt-route-1.rst). Every miss stands in
`signoff/pending` with its figure and cause.

RTL freeze: the RTL is frozen at commit cc4f195. From there on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 crossing / 25 cycles | 25 cycles | top bench `+test=workload` in the top's sign-off run |
| latency, RTL | at most 60 cycles, same for every crossing | 50 cycles, spread 0 | top bench `+test=workload` |
| latency, final netlists | same for every crossing, within 60 | 50 cycles for all 100 crossings, 100 of 100 words match | `make netlist-latency`, runs/reports/escallonia_gt-netlist-latency.txt |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | runs/gt_tile-route-1.rst |
| tile setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | +15.8 ps | runs/gt_tile-route-1.rst |
| tile hold, FF | slack >= 0 | +4.9 ps | runs/gt_tile-route-1.rst |
| tile IR drop | at most 1% (its share of 3%) | 0.21% | runs/gt_tile-route-1.rst |
| tile SLVT share | at most 35% | 10.4% | runs/reports/gt_tile-signoff.txt |
| tile utilization | 58% at the start | 58.0% placed, 63.7% routed | runs/gt_tile-route-1.rst |
| tile clock tree, TT | clock-pin slew at most 60 ps | 26.1 ps; insertion 152.6 to 190.7 ps, spread 38.1 ps | runs/reports/gt_tile-clock.txt |
| tile scan | every chain shifts | 4 chains, 872/873/872/873, PASS | runs/reports/gt_tile-scan.txt |
| coverage, lines and branches | 90% at each level | tile 100%/100%, top 100%/100% | sign-off runs |
| mutants | tile 26 of 30, control 14 of 20; top likewise | tile 30/30, 20/20; top 26/30, 17/20 | sign-off runs |
| four-state run | no control output unknown after reset | PASS, 907 core and 230 fabric cycles | `make four-state` |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL (slack, electrical, clocks, drc; all pending) | runs/escallonia_gt-route-1.rst |
| top setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | -18.0 ps, 2 endpoints (pending) | runs/escallonia_gt-route-1.rst |
| top hold, FF | slack >= 0 | -1.5 ps, 1 endpoint (pending) | runs/escallonia_gt-route-1.rst |
| top slew | Liberty and SDC limits | 11 pins over at SS, worst 353 ps against 320 ps (pending) | runs/escallonia_gt-route-1.rst |
| top port register skew | at most 50 ps | 76.7 ps at SS (pending) | runs/escallonia_gt-route-1.rst |
| top IR drop | at most 2% (its share of 3%) | 1.88% | runs/escallonia_gt-route-1.rst |
| top outline | about 1.4:1, long side west-east | 491.616 x 346.680 um, 1.42:1 | runs/escallonia_gt-route-1.rst |
| PLL keep-out | 50 x 60 um, south edge east of centre, no cells or M1-M7 routing | (253.854, 0) to (303.854, 60), floorplan check pass | `make top-final-check` |
| channels | at most 12 um | 11.88 um | doc/plan.rst |
| top SLVT share | at most 35% | 14.4% | runs/escallonia_gt-route-1.rst |
| top clock trees, TT | spread at most 50 ps, clock-pin slew at most 60 ps | hub registers 336.4 to 422.8 ps (spread 86.5 ps), tile pins 244.2 to 390.3 ps (146.1 ps), slew 37.9 ps (pending) | runs/reports/escallonia_gt-clock.txt |
| top scan | every chain shifts | 16 core chains of 3,796-3,797 flops through the tiles, fabric chain of 110, PASS | runs/reports/escallonia_gt-scan.txt |
| flat timing, running-best loops | no negative slack in any of the 16 instances | +312.1 ps in every instance; flat setup +5.6 ps, flat hold -5.1 ps at FF (pending) | `make flat-timing`, runs/reports/escallonia_gt-flat-timing.txt |
| detailed routing | no marker | tile 0, top 0 | run records |
| DRC | no class of error beyond a stock block's | tile clean; top V6 spacing (42,972) and M5 bends (220), pending | runs/escallonia_gt-route-1.rst |
| top power, workload at TT | | 86.3 mW | runs/escallonia_gt-route-1.rst |

## Open items

Sign-off misses of the top, each in `signoff/pending` with its figure and
cause (runs/escallonia_gt-route-1.rst):

- Setup at SS: -18.0 ps on two read-data registers of the configuration
  bridge, fed by the far tiles' result lanes through the 16-to-1 lane
  multiplexer. Flat timing with the tiles' own netlists and parasitics reads
  this path at +5.6 ps, so the tile's timing model is pessimistic here.
- Hold at FF: -1.5 ps on one broadcast bit into tile 4 (both modes). Flat
  timing reads -5.1 ps there (TNS -21.3 ps over 12 endpoints into tile 4 and
  into the collect registers from tiles 1 and 2), which also stands in
  `signoff/pending`.
- Slew: 11 pins over the 320 ps limit at SS (worst 353 ps), all on long
  channel nets behind repeaters.
- Port register skew: 76.7 ps at SS against 50 ps; the hub's ungated
  register tree, which holds the object port registers, arrives before the
  gated branches.
- Clock trees at TT (`make top-clock`): the sixteen tile clock pins spread
  over 146.1 ps and the hub's registers over 86.5 ps, against 50 ps. The
  H-tree's leaves were padded with placement estimates, and the routed
  branches of unequal length spread them again.
- DRC: 42,972 V6 spacing markers in the top grid's via arrays over the tile
  straps (the cut pitch of that connection), and 220 M5 bends near the clock
  root in channel 2|3, not yet traced.

Not run or not met for other reasons:

- The top was built with the tile views written before the tile's ECO (one
  output buffer). The abstract is identical and the timing models differ by
  tenths of a ps; sign-off and flat timing read the views of the ECO
  database. A rebuild from a clean checkout (`make signoff`) builds the top
  on those views.
- Both ECO rounds stopped once on `DRT-1231` and routed on the second
  attempt; each took 45 to 50 minutes, most of it in whole-die routing
  passes.
- The bench's run time rose to about 22 s with the write-all run, within its
  40 s budget.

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
| `make top-gds` | the tile's views, then the top through the same stages, GDS with the tile merged |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at both levels, and the project's own checks below |
| `make tile-scan`, `make top-scan` | scan shift simulation through every chain (`-fail` targets break a chain) |
| `make tile-clock`, `make top-clock` | clock tree insertion delay, spread and clock-pin slew (`tile-clock-fail` on an unbuilt tree) |
| `make flat-timing` | flat timing across the hierarchy from both levels' sign-off outputs (`flat-timing-fail` without parasitics) |
| `make netlist-latency` | the sustained workload on the final netlists, latency of every crossing (`-fail` on a broken tile) |
| `make four-state` | Icarus run after both resets, no output unknown (`four-state-fail` releases the core reset early) |
| `make tile-check`, `make top-check` | floorplan, scan chain and Vt targets on a placed level |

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
