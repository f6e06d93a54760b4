name,figure,value
escallonia_gt,bench_cycles_per_crossing,25
escallonia_gt,bench_latency_cycles,50
escallonia_gt,bench_latency_spread_cycles,0
escallonia_gt,cell_area_um2,5290.62
escallonia_gt,core_area_um2,166831
escallonia_gt,die_area_um2,170433
escallonia_gt,excepted_endpoints,15846
escallonia_gt,exceptions,15
escallonia_gt,hold_slack_ns,0.011628
escallonia_gt,max_delays_ns,11.8
escallonia_gt,period_ns,1
escallonia_gt,power_mw,96.5687
escallonia_gt,setup_slack_ns,0.023759
escallonia_gt,synth_cells,21643
escallonia_gt,timed_endpoints,32014
escallonia_gt,wire_length_um,625603
gt_tile,cell_area_um2,4225.3
gt_tile,core_area_um2,6538.37
gt_tile,die_area_um2,6899.02
gt_tile,excepted_endpoints,0
gt_tile,exceptions,2
gt_tile,hold_slack_ns,0.002228
gt_tile,period_ns,1
gt_tile,power_mw,5.8534
gt_tile,setup_slack_ns,0.024395
gt_tile,synth_cells,27827
gt_tile,timed_endpoints,14586
gt_tile,wire_length_um,177430
gt_tile_eco,cell_area_um2,4227.98
gt_tile_eco,core_area_um2,6538.37
gt_tile_eco,die_area_um2,6899.02
gt_tile_eco,excepted_endpoints,0
gt_tile_eco,exceptions,2
gt_tile_eco,hold_slack_ns,0.003247
gt_tile_eco,period_ns,1
gt_tile_eco,power_mw,5.72044
gt_tile_eco,setup_slack_ns,0.017227
gt_tile_eco,synth_cells,27134
gt_tile_eco,timed_endpoints,14568
gt_tile_eco,wire_length_um,192012
