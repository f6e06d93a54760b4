# DETAILED ROUTE OF AN ECO ON THE ROUTED TOP
# route_clean routes the nets that have lost their wires, mends the markers
# that it can, and stops on a short.
#
# The router can stop on a pin of an untouched net that has lost its access
# point next to a new cell (DRT-1231). That net loses its wires, and the
# route starts again, six times at most. At a tile pin every net on that
# tile's pins within 15 um loses its wires at once: the fourth build's clock
# balance stopped four times in a row on consecutive bits of one bus on one
# tile edge (bc_data[12] to [15] of tile 6), each attempt passing the pin
# whose net the one before had stripped.
#
# Markers that the route leaves: see route_clean and route_rounds_apart.

set ::reroute_dir [file dirname [file normalize [info script]]]

# The nets on the same block's pins within radius um of a block pin.
proc strip_pin_neighbours {iterm radius} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return {}
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set limit [expr {round($radius * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set nets {}
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set obox [$other getBBox]
    set ox [expr {([$obox xMin] + [$obox xMax]) / 2}]
    set oy [expr {([$obox yMin] + [$obox yMax]) / 2}]
    if {abs($ox - $x) <= $limit && abs($oy - $y) <= $limit} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# The nets on the cells that abut the given cells in their rows, through
# any run of abutting cells. The clock balance strips them ahead of its
# route, so that they are routed again with the new and moved cells' nets.
# It does not prevent the DRT-1231 stops of release 1.2's clock balance:
# those came on the same two hub register pins with and without it, and
# neither pin is beside a new cell or loses its access point when pin
# access is run again, so their cause is not known; the retries of
# route_with_retries take them. Supply and clock nets keep their wires.
proc row_neighbour_nets {names} {
  set block [ord::get_db_block]
  set targets [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "row neighbours: no cell $name"
    }
    dict set targets [$inst getName] 1
  }
  # The cells of every row that holds a target, by their left edge.
  set rows [dict create]
  foreach name [dict keys $targets] {
    dict set rows [[[$block findInst $name] getBBox] yMin] {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {[dict exists $rows $y]} {
      dict lappend rows $y [list [$box xMin] [$box xMax] $inst]
    }
  }
  set cells [dict create]
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    set count [llength $row]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $row $i] x0 x1 inst
      if {![dict exists $targets [$inst getName]]} {
        continue
      }
      set left $x0
      for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
        lassign [lindex $row $j] a0 a1 other
        if {$a1 < $left} {
          break
        }
        dict set cells $other 1
        set left [expr {min($left, $a0)}]
      }
      set right $x1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $row $j] a0 a1 other
        if {$a0 > $right} {
          break
        }
        dict set cells $other 1
        set right [expr {max($right, $a1)}]
      }
    }
  }
  set nets {}
  foreach inst [dict keys $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# The nets of the given names; a name without a net is an error.
proc named_nets {names} {
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "detailed route: marker net $name not found"
    }
    lappend nets $net
  }
  return $nets
}

proc strip_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The router's command; a caller that wraps detailed_route names its own.
if {![info exists ::router]} {
  set ::router detailed_route
}

# One detailed route with its retries on DRT-1231. The caller must not hold
# a log capture (utl::redirectStringBegin), since captures do not nest.
proc route_with_retries {report label args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $report
    utl::redirectStringBegin
    set failed [catch {$::router -output_drc $report {*}$args} message]
    set route_log [utl::redirectStringEnd]
    puts -nonewline $route_log
    if {!$failed} {
      return
    }
    if {$attempt >= 6 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
      error "detailed route: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route: no net on $pin"
    }
    set net [$iterm getNet]
    set stripped [lsort -unique [concat [list $net] [strip_pin_neighbours $iterm 15.0]]]
    puts "$label: [$net getName] and [expr {[llength $stripped] - 1}] nets beside it lose their wires for $pin (attempt $attempt)"
    strip_wires $stripped
  }
}

# The markers in a router's report: their count, the signal nets that they
# name, and the number of shorts among them. A report that is missing, or a
# marker without its sources, is an error.
proc marker_nets {report} {
  if {![file exists $report]} {
    error "detailed route: no marker report $report"
  }
  set nets {}
  set markers 0
  set sourced 0
  set shorts 0
  set kinds [dict create]
  set kind ""
  set f [open $report]
  while {[gets $f line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> type]} {
      incr markers
      set kind $type
      if {$type in {Short {Cut Short}}} {
        incr shorts
      }
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      incr sourced
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    }
    if {[regexp {on Layer (\S+)} $line -> layer]} {
      dict incr kinds "$kind on $layer"
    }
  }
  close $f
  if {$sourced != $markers} {
    error "detailed route: $markers markers but $sourced source lines in $report"
  }
  return [list $markers [lsort -unique $nets] $shorts $kinds]
}

# The nets named in markers lose their wires and are routed again, twice at
# most, and a round that leaves as many markers as before ends the rounds.
# A short that is left stops the stage. Other markers that are left are
# counted by kind and layer and left to sign-off's routing and DRC checks:
# the tile's ECO route of release 1.0 kept 569 spacing markers on clock nets
# with the tree builder's double-spacing rule, with which the tile's
# sign-off passed, and the fourth build's clock balance kept 200 of that
# kind beside the hub's clock buffers through three rounds, the last with
# the rule taken off their nets.
proc route_clean {report label args} {
  route_with_retries $report $label {*}$args
  lassign [marker_nets $report] markers names shorts kinds
  for {set round 1} {$markers > 0 && $round <= 2 && [llength $names] > 0} {incr round} {
    puts "$label: $markers markers left on [llength $names] nets, which lose their wires (round $round)"
    strip_wires [named_nets $names]
    route_with_retries $report $label {*}$args
    set before $markers
    lassign [marker_nets $report] markers names shorts kinds
    if {$markers >= $before} {
      break
    }
  }
  end_markers $report $label $markers $shorts $kinds
}

proc end_markers {report label markers shorts kinds} {
  if {$markers == 0} {
    puts "$label: detailed route ended with no marker"
    return
  }
  dict for {kind count} $kinds {
    puts "$label: marker left: $count $kind"
  }
  if {$shorts > 0} {
    error "detailed route: $markers markers left after the reroute, $shorts of them shorts"
  }
  puts "$label: $markers markers left, none a short; sign-off's routing and DRC checks judge them"
}

# Makes detailed_route itself a route_clean, for a script that calls the
# router inside a log capture of its own (flow/scripts/eco.tcl). Captures do
# not nest, so the caller's capture is closed, the retries run, and a new
# capture is opened for the caller to close.
proc wrap_detailed_route {label} {
  rename ::detailed_route ::detailed_route_plain
  set ::router ::detailed_route_plain
  proc ::detailed_route {args} [string map [list @LABEL@ [list $label]] {
    set at [lsearch -exact $args -output_drc]
    if {$at < 0} {
      error "detailed route without -output_drc"
    }
    set report [lindex $args [expr {$at + 1}]]
    set rest [lreplace $args $at [expr {$at + 1}]]
    puts -nonewline [utl::redirectStringEnd]
    set failed [catch {route_clean $report @LABEL@ {*}$rest} message]
    utl::redirectStringBegin
    if {$failed} {
      error $message
    }
  }]
}

# Marker rounds, each in an openroad session of its own, on a written
# database that each round reads and writes again. On the fourth build's
# clock balance a round in the same session as the route gave the same
# markers back three times (287, 287, 255), while the 138 nets named in the
# second run's 287 markers, stripped and routed in a session of their own,
# ended with none (519, 36, 19, 2, 2, 0). The end is route_clean's: a short
# left stops the stage, other markers left go to sign-off's checks.
proc route_rounds_apart {db report label args} {
  set round_script [file join $::reroute_dir reroute_round.tcl]
  lassign [marker_nets $report] markers names shorts kinds
  for {set round 1} {$markers > 0 && $round <= 2 && [llength $names] > 0} {incr round} {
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
