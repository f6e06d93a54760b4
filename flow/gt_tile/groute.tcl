source $::env(TILE_BUILD)/platform.tcl
source $::env(TILE_FLOW)/settings.tcl
source flow/scripts/reports.tcl
source flow/scripts/scan_enable.tcl

# DATABASE, CORNERS AND CONSTRAINTS
define_corners slow fast
read_db $::env(TILE_BUILD)/5_cts.odb
source $PLATFORM_DIR/liberty_suppressions.tcl
foreach lib $LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib $BC_NLDM_LIB_FILES {
  read_liberty -corner fast $lib
}
source $PLATFORM_DIR/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW)/func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(TILE_BUILD)/reports
set_dont_use $::env(TILE_DONT_USE)

# GLOBAL ROUTE
# The standard cells' pins and rails crowd M2 and M3, so less of them is
# offered and the longer nets go up to M4 to M6.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/6_congestion.rpt

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_wns -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing $reports/6_groute_timing.txt

write_db $::env(TILE_BUILD)/6_groute.odb
