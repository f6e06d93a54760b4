# The hub's fence is exclusive and takes a new cell only as its member, so
# every legalization of the ECO first adds the new cells inside the fence to
# it. Without that, 486 hold buffers in the hub could not be placed (DPL-0036).
source $::env(TOP_FLOW)/hub.tcl
rename detailed_placement detailed_placement_plain
proc detailed_placement {args} {
  join_hub
  detailed_placement_plain {*}$args
}

# The top's detailed route retries on DRT-1231 by every net beside a tile
# pin (reroute.tcl), where flow/scripts/eco.tcl alone strips one net an
# attempt. The ECO's session routes once with those retries; the markers
# that the route leaves get their rounds in openroad sessions of their own
# on the written database, once flow/scripts/eco.tcl has filled and written
# it. In the ECO's own session such rounds are not repeated: on the fourth
# build's clock balance they gave the same markers back three times (287,
# 287, 255), while a session of its own took the same 287 to none.
source $::env(TOP_FLOW)/reroute.tcl
wrap_detailed_route ECO
proc route_clean {report label args} {
  route_with_retries $report $label {*}$args
  set ::eco_route [list $report $label $args]
}
source flow/scripts/eco.tcl

# ROUNDS APART
# The rounds rewrite the database; a round that leaves a short stops the
# stage (route_rounds_apart). The routed database is then written as DEF
# and extracted again in a session of its own, and this session reads the
# new parasitics for the round's timing report. The netlist is unchanged.
if {[info exists ::eco_route]} {
  lassign $::eco_route report label args
  lassign [marker_nets $report] markers
  route_rounds_apart $out/$to.odb $report $label {*}$args
  if {$markers > 0} {
    set extract [open $out/${to}_extract.tcl w]
    puts $extract "read_db $out/$to.odb"
    puts $extract "write_def $out/$to.def"
    puts $extract "extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules"
    puts $extract "write_spef $out/$to.spef"
    close $extract
    exec openroad -threads [thread_count] -no_init -no_splash -exit $out/${to}_extract.tcl >@ stdout 2>@ stderr
    read_spef -corner slow $out/$to.spef
    read_spef -corner fast $out/$to.spef
    report_stage_timing $out/reports/${to}_after.txt
  }
}
