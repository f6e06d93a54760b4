Release 1.2's tile, laid out anew
=================================

Release 1.2 is built by the main flow from ``rtl/``, which now holds the
leg quality cut and the copy of ``TILE_TYPES`` (doc/plan.rst, *Release
1.2*). The build cache was empty at the start (a new machine), so the tile
ran from synthesis: ``make tile-gds NUM_CORES=12``, four times, each time on
a new capture after the one before missed setup, and a fifth time on
release 1.1's outline after the fourth came out over the die limit; the fifth was signed off. The tile's SDC carries the
ports' minimum delays derived from release 1.1's flat timing (doc/plan.rst,
*Hold margin across the tile boundary*).

Capture setup, three misses
---------------------------

Every miss was on a path from ``bc_type`` (650 ps budget outside the tile)
into the enable of an object bank's clock gate, whose clock arrives about
150 ps ahead of the registers' mean (269.5 ps at SS). Release 1.1's compare
there (XNOR pair and AND) met by about the same margin as the third layout
missed by.

=========== ============================================ ================ ==========================
commit      capture                                      stage            worst setup at SS
=========== ============================================ ================ ==========================
870fbfd     copy taken with the type 0 beat, chosen by    final            −81.4 ps, ``u_gate_b/ENA``
            ``first_beat`` ahead of the compare
cadb819     the beat type selects a match decoded from    final; 7_eco     −36.2 ps; the ECO's repair
            registers                                                      reached −35.1 ps
7c90238     a registered copy, frozen from the type 0     global route     −14.7 ps, ``u_gate_a/ENA``
            beat through ``crossing_start``
6ed2dc7     one gate on ``bc_valid`` for both banks,      final            +20.2 ps (enable muxes of
            each bank loaded by an enable                                  ``objects_b``)
=========== ============================================ ================ ==========================

The third layout's path, at global route::

    650.0  919.5 ^ input external delay
     16.8  941.4 ^ input145/Y (BUFx12f_ASAP7_75t_SL)
     32.1  973.5 v _50233_/Y (XNOR2x2_ASAP7_75t_SL)
     35.0 1008.4 v _50234_/Y (OR3x1_ASAP7_75t_SL)
     31.3 1039.7 ^ _50235_/Y (NAND2x2_ASAP7_75t_SL)     9.1 fF, slew 73.7 ps
      5.5 1045.2 ^ u_capture.u_gate_a.u_icg/ENA
          1115.1   clock at the gate, less 30.0 uncertainty and 54.6 setup
    -14.7 slack (VIOLATED)

The first three layouts were stopped at the stage named; their databases
were not kept.

The fourth layout: timing met, die over its limit
-------------------------------------------------

Stage times at 12 threads (s): synthesis 151, floorplan 9, power grid 30,
placement 212, clock tree 109, global route 69, detailed route 3,561,
final 106, timing ECO 2,309 (2 cells, and a detailed route of the whole
tile). The router's passes read 8,198, 1,167, 817, 20 and 0 markers.

``signoff run signoff/gt_tile.toml --record -j 3`` on it failed only its
die goal (runs/reports/gt_tile-1.2-layout-4-signoff.txt; the figures it
wrote to runs/signoff.csv were taken back)::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 7083.4 (at most 6950)
    figures: synth_cells=27827 die_area_um2=7083.4 core_area_um2=6718.8 cell_area_um2=4213.6
      wire_length_um=1.7708e+05 power_mw=5.8149 period_ns=1 setup_slack_ns=0.020063
      hold_slack_ns=0.002224 timed_endpoints=14586 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL gt_tile (not signed off): 26 passed; failed: goals

Every other check passed, equiv, gatesim, mutants, DRC and IR among them.
``make tile-final-check`` (SLVT 11.7%, placed utilization 63.2%),
``tile-scan`` (893, 894, 894 and 894 flops) and ``tile-scan-fail`` passed
on it. The width followed from 58% starting utilization of release 1.2's
cells (70.524 um), and the top's floorplan on that tile came out
502.632 x 346.680 um, 174,253 um2, over the top's 171,500 um2; the top was
stopped at global route. The floorplan check held the tile's width to 5%
of 68.9 um only, so it passed; it now also holds the die to 6,950 um2,
which failed on this layout's placed tile::

    pass  tile width 70.524 um within 5% of 68.9 um
    FAIL  tile die 7083.4 um2 at most 6950 um2

The fifth layout: release 1.1's outline
---------------------------------------

At 2206feb the tile keeps release 1.1's outline, 68.688 x 100.44 um, and
its cells start at 59.6% utilization against the requirements' 58%
(signoff/pending)::

    Tile outline: 68.688 x 100.440 um, core 66.528 x 98.280 um, starting utilization 59.6%

Its placement reads 59.3% utilization and +13.4 ps of setup at SS; its
global route +13.3 ps of setup and −4.2 ps of hold (the stage's own
report, before the route and the timing ECO repair hold again).

``make tile-gds NUM_CORES=12`` at 6953c18 took its stages from detailed
route on (the stages before it had the same inputs as at 2206feb and were
not run again). Stage times at 12 threads (s): detailed route 3,313, final
57, timing ECO 3,769 (2 cells, one ``DRT-1231`` retry and a detailed route
of the whole tile), GDS 17. The router's passes read 8,487, 1,195, 882, 10
and 0 markers. The final stage read +23.9 ps of setup and −8.5 ps of hold
(``u_math.tag[16]`` scan input); after the ECO +23.9 ps and +2.2 ps.

``signoff run signoff/gt_tile.toml --record -j 3`` on it
(runs/reports/gt_tile-1.2-signoff.txt)::

    figures: synth_cells=27827 die_area_um2=6899 core_area_um2=6538.4 cell_area_um2=4225.3
      wire_length_um=1.7743e+05 power_mw=5.8534 period_ns=1 setup_slack_ns=0.024395
      hold_slack_ns=0.002228 timed_endpoints=14586 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS gt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its worst paths: setup +24.4 ps at SS from ``bc_type[0]`` to
``u_capture.objects_a[83]``, hold +2.2 ps at FF on the scan input of
``u_math.mass[9]``, output hold +18.9 ps at FF (``tile_alg[0]``); IR drop
0.23% on VDD and 0.18% on VSS; no net above M6. ``make tile-final-check``
(placed utilization 65.1%, SLVT 11.8%, die 6,899 um2), ``tile-scan`` (893,
894, 894 and 894 flops; runs/reports/gt_tile-1.2-scan.txt),
``tile-scan-fail``, ``tile-clock`` (spread 40.6 ps, clock-pin slew 49.4 ps
at TT; runs/reports/gt_tile-1.2-clock.txt) and ``tile-clock-fail`` passed
on it.

.. figure:: pictures/gt_tile-1.2-layout.png

   The fifth layout (68.688 um wide), drawn from its 7_eco database.

The fifth layout built again (27ac449)
--------------------------------------

The machine was replaced between sessions and its build folder came back
empty, so ``make tile-gds NUM_CORES=12`` ran at 27ac449 from synthesis on
(the tile's inputs are those of 6953c18). Stage times at 12 threads (s):
synthesis 118, floorplan 8, power grid 14, placement 89, clock tree 65,
global route 101, detailed route 1,965, final 61, timing ECO 2,372, GDS
17. Every figure that the first build recorded came out the same: 27,827
cells after synthesis, the router's passes at 8,487, 1,195, 882, 10 and 0
markers, the final stage at +23.9 ps of setup and −8.5 ps of hold, the ECO
with 2 cells and one ``DRT-1231`` retry (the scan input of
``g_condition[8].u_condition.best_mass[22]``), and +23.9 ps and +2.2 ps
after it. The stages ran faster than on the earlier machine at the same
thread count (detailed route 1,965 s against 3,313 s).
``signoff run signoff/gt_tile.toml --record -j 3`` on the rebuilt tile gave
the same verdicts and the same figures line as the first build's report
(runs/reports/gt_tile-1.2-signoff.txt): SIGNOFF PASS, 27 passed
(runs/reports/gt_tile-1.2-signoff-rebuild.txt). ``make
tile-final-check``, ``tile-scan`` (4 chains, longest 894 flops),
``tile-scan-fail``, ``tile-clock`` (spread 40.6 ps) and
``tile-clock-fail`` passed on it, at 3 threads beside the top's stages.
