# The hub's fence is exclusive and takes a new cell only as its member, so
# every legalization of the ECO first adds the new cells inside the fence to
# it. Without that, 486 hold buffers in the hub could not be placed (DPL-0036).
source $::env(TOP_FLOW)/hub.tcl
rename detailed_placement detailed_placement_plain
proc detailed_placement {args} {
  join_hub
  detailed_placement_plain {*}$args
  report_changes "detailed_placement"
}

# CHANGES BY STEP
# The first round of release 1.2's top counted 3,414 cells new, moved or
# resized and 6,600 nets to route again, where it had inserted 112 hold
# buffers and sized about a dozen repeaters. Each repair step and the
# legalization report here what they changed against the step before: cells
# new, gone, moved or of another master, and nets new or gone, with a few
# names of each, so that the count can be traced to the step that makes it.
# The extracted-slew sizing runs between repair_design and the setup repair
# and is counted with the setup repair; it prints its own lines.
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    dict set nets [$net getName] [llength [$net getITerms]]
  }
  return [list $cells $nets]
}
proc report_changes {step} {
  if {![info exists ::layout_before]} {
    return
  }
  lassign $::layout_before cells_before nets_before
  lassign [layout_snapshot] cells nets
  set kinds {new gone moved resized status}
  foreach kind $kinds {
    set found($kind) {}
  }
  dict for {name place} $cells {
    if {![dict exists $cells_before $name]} {
      lappend found(new) "$name [lindex $place 1]"
      continue
    }
    lassign [dict get $cells_before $name] location master status
    if {$location ne [lindex $place 0]} {
      lappend found(moved) "$name $master"
    }
    if {$master ne [lindex $place 1]} {
      lappend found(resized) "$name $master -> [lindex $place 1]"
    }
    if {$status ne [lindex $place 2]} {
      lappend found(status) "$name $status -> [lindex $place 2]"
    }
  }
  dict for {name place} $cells_before {
    if {![dict exists $cells $name]} {
      lappend found(gone) "$name [lindex $place 1]"
    }
  }
  set nets_new {}
  set nets_gone {}
  set nets_pins 0
  dict for {name count} $nets {
    if {![dict exists $nets_before $name]} {
      lappend nets_new $name
    } elseif {[dict get $nets_before $name] != $count} {
      incr nets_pins
    }
  }
  dict for {name count} $nets_before {
    if {![dict exists $nets $name]} {
      lappend nets_gone $name
    }
  }
  set line "ECO step $step:"
  foreach kind $kinds {
    append line " [llength $found($kind)] $kind,"
  }
  puts "$line nets [llength $nets_new] new, [llength $nets_gone] gone, $nets_pins with another pin count"
  foreach kind $kinds {
    foreach example [lrange $found($kind) 0 4] {
      puts "ECO step $step: $kind $example"
    }
  }
  foreach example [lrange $nets_new 0 4] {
    puts "ECO step $step: net new $example"
  }
  foreach example [lrange $nets_gone 0 4] {
    puts "ECO step $step: net gone $example"
  }
  set ::layout_before [list $cells $nets]
}
rename repair_design repair_design_plain
proc repair_design {args} {
  set ::layout_before [layout_snapshot]
  repair_design_plain {*}$args
  report_changes "repair_design"
}
rename repair_timing repair_timing_counted
proc repair_timing {args} {
  if {![info exists ::layout_before]} {
    set ::layout_before [layout_snapshot]
  }
  repair_timing_counted {*}$args
  report_changes "repair_timing [lindex $args 0]"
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
