# TIMING ECO OF THE SPLICED TILE
# flow/scripts/eco.tcl's repairs on the spliced tile, with its detailed
# route as the top's ECO has it (flow/escallonia_gt/eco.tcl): the ECO's
# session routes once with the retries on DRT-1231, and the markers that the
# route leaves get rounds in openroad sessions of their own on the written
# database, on the tile's layers (eco/tile/rounds/reroute_round.tcl). Each
# route sees guides only on the nets that it is to route
# (eco/tile/kept_guides.tcl). The DEF,
# parasitics and netlist are then written again from the database that the
# rounds left, and the round's timing report is read on them.
source flow/escallonia_gt/reroute.tcl
# Its rounds apart run eco/tile/rounds/reroute_round.tcl.
set ::reroute_dir [file join [file normalize [file dirname [info script]]] rounds]
set ::env(ROUND_LAYERS) $::env(ECO_LAYERS)
source eco/tile/router_log.tcl
# The new wires stay inside release 1.1's abstract (eco/tile/bands.tcl).
source eco/tile/bands.tcl
# The router sees guides only on the nets that it is to route and those
# beside them.
source eco/tile/kept_guides.tcl
# Release 1.1's cells stay as release 1.1 has them, in both rounds: none is
# sized for a slew, and a slew that sizing would have mended gets a buffer.
# In the second complete build the first round sized two of them and moved
# them, and its second round's route, which put them back, did not converge.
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

# route_rounds_apart (flow/escallonia_gt/reroute.tcl) with up to the given
# number of rounds while each leaves fewer markers. The top's procedure, an
# input of release 1.1's stages, keeps its two rounds.
proc tile_rounds_apart {db report label rounds args} {
  set round_script [file join $::reroute_dir reroute_round.tcl]
  lassign [marker_nets $report] markers names shorts kinds
  for {set round 1} {$markers > 0 && $round <= $rounds && [llength $names] > 0} {incr round} {
    puts "$label: $markers markers left on [llength $names] nets, which lose their wires in a session of their own (round $round)"
    set list [open $db.nets w]
    puts $list [join $names "\n"]
    close $list
    exec env ROUND_DB=$db ROUND_NETS=$db.nets ROUND_REPORT=$report ROUND_LABEL=$label ROUND_ARGS=$args \
      openroad -threads [thread_count] -no_init -no_splash -exit $round_script >@ stdout 2>@ stderr
    set before $markers
    lassign [marker_nets $report] markers names shorts kinds
    if {$markers >= $before} {
      break
    }
  }
  end_markers $report $label $markers $shorts $kinds
}
source flow/scripts/eco.tcl

if {[info exists ::eco_route]} {
  lassign $::eco_route report label args
  tile_rounds_apart $out/$to.odb $report $label 6 {*}$args
  lassign [marker_nets $report] markers
  puts "ECO: $markers router markers left"
  source eco/tile/results.tcl
  write_results $::env(ECO_PLATFORM) $out $to $physical_only
  read_spef -corner slow $out/$to.spef
  read_spef -corner fast $out/$to.spef
  report_stage_timing $out/reports/${to}_after.txt
}
