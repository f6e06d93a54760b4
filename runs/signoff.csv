name,figure,value
gt_tile,cell_area_um2,4130.66
gt_tile,core_area_um2,6538.37
gt_tile,die_area_um2,6899.02
gt_tile,excepted_endpoints,0
gt_tile,exceptions,2
gt_tile,hold_slack_ns,0.004915
gt_tile,period_ns,1
gt_tile,power_mw,5.25305
gt_tile,setup_slack_ns,0.015768
gt_tile,synth_cells,26658
gt_tile,timed_endpoints,14248
gt_tile,wire_length_um,174191
