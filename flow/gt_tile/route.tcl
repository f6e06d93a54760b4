source $::env(TILE_BUILD)/platform.tcl
source $::env(TILE_FLOW)/settings.tcl
source flow/scripts/reports.tcl
source flow/scripts/scan_enable.tcl

# DATABASE, CORNERS AND CONSTRAINTS
define_corners slow fast
read_db $::env(TILE_BUILD)/6_groute.odb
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

# ANTENNAS
# The kit has no diode cell, so antennas are repaired by layer jumpers.
repair_antennas -jumper_only -iterations 3
check_antennas

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/6_antenna.rpt

write_db $::env(TILE_BUILD)/6_route.odb
