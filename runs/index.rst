Runs
====

One row for each run that decided something. Slacks are at SS (0.63 V,
100 C) with 5% derates and 30 ps uncertainty, ideal clocks before the clock
tree. Hold, overflow and DRC stay empty until the stage that measures them.

========================== ======= ============ ========= ======== ========== ========== ===== ============== ================================
run                        commit  stage        WNS (ps)  TNS (ps) hold (ps)  overflow   DRC   area (um2)     record
========================== ======= ============ ========= ======== ========== ========== ===== ============== ================================
tile, 12 conditions        3a02af9 synthesis                                                   4,165          conditions-count.rst
tile, 8/9/10 conditions    3a02af9 synthesis                                                   3,234 / 3,497  conditions-count.rst
                                                                                               / 3,741
tile, 12 conditions        before  placement    +0.2      0                                    4,487          gt_tile-place-2.rst
                           f6909fc
tile, 9 conditions         f6909fc placement    +139.7    0                                    3,762          gt_tile-place-2.rst
========================== ======= ============ ========= ======== ========== ========== ===== ============== ================================
