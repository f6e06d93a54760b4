set out $::env(TOP_BUILD)
set flow $::env(TOP_FLOW)
source $::env(TOP_PLATFORM)
source flow/scripts/reports.tcl
source flow/scripts/cell_mix.tcl
source flow/scripts/unique_names.tcl

# DATABASE AND CORNERS
define_corners slow fast
read_db $out/6_clock.odb
foreach lib [concat $LIB_FILES $TILE_SLOW_LIB] {
  read_liberty -corner slow $lib
}
foreach lib [concat $BC_NLDM_LIB_FILES $TILE_FAST_LIB] {
  read_liberty -corner fast $lib
}
set block [ord::get_db_block]

# FILL
# Only the plain fillers go in after routing: they carry nothing but the
# rails, where a decap's own shapes could break spacing to the wires.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
rename_nets_like_cells $block
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def

# EXTRACTION
# The kit has one extraction rule set, so both corners read the same SPEF.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef

# REPORTS
set ::clock_tree_built 1
read_sdc $flow/func.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 2 $out/6_final.sdc
report_cell_mix $block
report_design_area
report_clock_skew -setup -digits 1 > $out/reports/6_final_clock.txt
report_clock_latency -digits 1 >> $out/reports/6_final_clock.txt
report_stage_timing $out/reports/6_final_timing.txt
report_top_paths $out/reports/6_final_paths.txt

# RESULTS
set physical_only [concat $fill_cells TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL]
write_verilog -remove_cells $physical_only $out/6_final.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $out/6_final_pg.v
