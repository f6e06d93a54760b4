# STAGE REPORTS

# Setup and hold summary, the worst endpoints and electrical violators.
proc report_stage_timing {file} {
  file delete -force $file
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew net} -format full_clock_expanded -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew net} -format full_clock_expanded -digits 1 >> $file
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

# The long paths of the top's floorplan, each group on its own: the broadcast
# and the configuration bus to the tiles, the result lanes and algorithm bits
# back from them, and the sorter.
proc report_top_paths {file} {
  file delete -force $file
  report_checks -path_delay max -to [get_pins {g_tile*/bc_*}] -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout net} -format full -digits 1 >> $file
  report_checks -path_delay max -to [get_pins {g_tile*/cfg_*}] -group_path_count 3 -endpoint_path_count 1 \
    -format end -digits 1 >> $file
  report_checks -path_delay max -from [get_pins {g_tile*/res_* g_tile*/tile_alg*}] -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout net} -format full -digits 1 >> $file
  report_checks -path_delay max -to [get_pins {u_sorter*/D}] -group_path_count 3 \
    -endpoint_path_count 1 -format full -digits 1 >> $file
}
