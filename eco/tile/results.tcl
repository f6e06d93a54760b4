# RESULTS OF A TILE ECO STAGE
# DEF, parasitics and netlist written from a stage's database in an openroad
# session of its own, after the marker rounds apart have written it: shared
# by the splice (eco/tile/splice.tcl) and the timing round (eco/tile/eco.tcl).
# physical_only: the cells that the netlist leaves out.
proc write_results {platform out to physical_only} {
  set results [open $out/${to}_results.tcl w]
  puts $results "source $platform"
  puts $results "read_db $out/$to.odb"
  puts $results "check_antennas -report_file $out/reports/${to}_antenna.rpt"
  puts $results "write_def $out/$to.def"
  puts $results "extract_parasitics -ext_model_file \$PLATFORM_DIR/rcx_patterns.rules"
  puts $results "write_spef $out/$to.spef"
  puts $results "write_verilog -remove_cells {$physical_only} $out/$to.v"
  close $results
  exec openroad -threads [thread_count] -no_init -no_splash -exit $out/${to}_results.tcl >@ stdout 2>@ stderr
}
