source $::env(TILE_BUILD)/platform.tcl
source $::env(TILE_FLOW)/settings.tcl
source flow/scripts/cell_mix.tcl
source flow/scripts/reports.tcl
source flow/scripts/scan_enable.tcl

# DATABASE, CORNERS AND CONSTRAINTS
# Setup is repaired at SS and hold at FF in one session.
define_corners slow fast
read_db $::env(TILE_BUILD)/4_place.odb
source $PLATFORM_DIR/liberty_suppressions.tcl
foreach lib $LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib $BC_NLDM_LIB_FILES {
  read_liberty -corner fast $lib
}
source $PLATFORM_DIR/setRC.tcl
read_sdc $::env(TILE_FLOW)/func.sdc
set block [ord::get_db_block]
set reports $::env(TILE_BUILD)/reports
file mkdir $reports
set_dont_use $::env(TILE_DONT_USE)

# CLOCK TREE
# The platform's clock wire estimate is about three times M5's resistance.
# Small leaf clusters keep the clock-pin slew under the 60 ps of the
# specification at the typical corner.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load -balance_levels
set_propagated_clock [all_clocks]

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# TIMING REPAIR
# The SDC is read again so that the port budgets count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW)/func.sdc
free_scan_enable
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cell_mix $block
report_design_area
report_clock_skew -setup -digits 1 > $reports/5_cts_clock.txt
report_clock_skew -hold -digits 1 >> $reports/5_cts_clock.txt
report_clock_latency -digits 1 >> $reports/5_cts_clock.txt
report_stage_timing $reports/5_cts_timing.txt

write_db $::env(TILE_BUILD)/5_cts.odb
