Runs
====

One row for each run that decided something. Slacks are at SS (0.63 V,
100 C) with 5% derates and 30 ps uncertainty, ideal clocks before the clock
tree. Hold, overflow and DRC stay empty until the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile, 12 conditions
     - 3a02af9
     - synthesis
     -
     -
     -
     -
     -
     - 4,165
     - conditions-count.rst
   * - tile, 8, 9 and 10 conditions
     - 3a02af9
     - synthesis
     -
     -
     -
     -
     -
     - 3,234, 3,497, 3,741
     - conditions-count.rst
   * - tile, 12 conditions
     - before f6909fc
     - placement
     - +0.2
     - 0
     -
     -
     -
     - 4,487
     - gt_tile-place-2.rst
   * - tile, 9 conditions
     - f6909fc
     - placement
     - +139.7
     - 0
     -
     -
     -
     - 3,762
     - gt_tile-place-2.rst
   * - top, wide tile, no fence
     - 25f1dc0
     - global route
     - -1,057
     -
     - +3.2 (SS, placed)
     - 1,863
     -
     - 3,090 (top cells)
     - escallonia_gt-groute-2.rst
   * - top, hub fence
     - e9ca8f4
     - global route
     - +67.3
     - 0
     - +38.6 (SS)
     - 0
     -
     - 3,058 (top cells)
     - escallonia_gt-groute-2.rst
   * - tile, 9 conditions, read multiplexer as an AND-OR chain
     - 2561d64
     - placement
     - +163.0
     - 0
     -
     -
     -
     - 25,595 cells, 9.0% SLVT
     - this table (clean-clone CI run, 8 threads)
