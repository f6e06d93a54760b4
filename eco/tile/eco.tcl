# TIMING ECO OF THE SPLICED TILE
# flow/scripts/eco.tcl's repairs on the spliced tile, with its detailed
# route as the top's ECO has it (flow/escallonia_gt/eco.tcl): the ECO's
# session routes once with the retries on DRT-1231, and the markers that the
# route leaves get rounds in openroad sessions of their own on the written
# database, on the tile's layers (eco/tile/reroute_round.tcl). The DEF,
# parasitics and netlist are then written again from the database that the
# rounds left, and the round's timing report is read on them.
source flow/escallonia_gt/reroute.tcl
set ::reroute_dir [file normalize [file dirname [info script]]]
set ::env(ROUND_LAYERS) $::env(ECO_LAYERS)
source eco/tile/router_log.tcl
# The new wires stay inside release 1.1's abstract (eco/tile/bands.tcl).
source eco/tile/bands.tcl
# Release 1.1's cells stay as release 1.1 has them, in both rounds: none is
# sized for a slew, and a slew that sizing would have mended gets a buffer
# (eco/tile/keep_places.tcl). In the second complete build the first round
# sized two of them, the legaliser moved them, and the second round's
# route, which put them back, did not converge.
source eco/tile/keep_places.tcl
if {[info exists ::env(ROUTER_LOG)]} {
  file delete {*}[glob -nocomplain $::env(ROUTER_LOG).*]
}
wrap_detailed_route ECO
# The session's route writes its log to a file as it runs
# (eco/tile/router_log.tcl, ROUTER_LOG): the plain router takes
# detailed_route's name while the logging router calls it. The first
# complete build's first round routed for 56 minutes without a line.
proc route_clean {report label args} {
  set logged [expr {[info exists ::env(ROUTER_LOG)] ? "logged_router" : "::detailed_route"}]
  rename ::detailed_route ::detailed_route_wrapped
  rename ::detailed_route_plain ::detailed_route
  set ::router $logged
  set failed [catch {route_with_retries $report $label {*}$args} message]
  rename ::detailed_route ::detailed_route_plain
  rename ::detailed_route_wrapped ::detailed_route
  set ::router ::detailed_route_plain
  if {$failed} {
    error $message
  }
  set ::eco_route [list $report $label $args]
}
source flow/scripts/eco.tcl

if {[info exists ::eco_route]} {
  lassign $::eco_route report label args
  route_rounds_apart $out/$to.odb $report $label {*}$args
  lassign [marker_nets $report] markers
  puts "ECO: $markers router markers left"
  source eco/tile/results.tcl
  write_results $::env(ECO_PLATFORM) $out $to $physical_only
  read_spef -corner slow $out/$to.spef
  read_spef -corner fast $out/$to.spef
  report_stage_timing $out/reports/${to}_after.txt
}
