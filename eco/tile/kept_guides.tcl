# THE ROUTER SEES GUIDES ONLY ON THE NETS IT IS TO ROUTE (the tile's timing rounds)
# Every net of the tile's databases keeps the global route's guides beside
# its wires, and the detailed router routes every net that has guides again,
# wires or not. In the second complete build each timing round's route and
# each of its rounds apart assigned tracks to all of the tile's 261k wires:
# the first round routed for 69 min, and the second round's route stalled at
# 253 markers for three passes of 7 to 10 min on one thread and was stopped.
# A scratch route on the first round's database, with 27 nets stripped and
# the guides of every other net cleared, assigned 288 wires and ended 97, 1,
# 0 markers in 9 min 23 s.
#
# Without any guide, though, the router cannot move a net that kept its
# wires, so a marker between it and a net being routed stays: on the first
# round's database such a route left 548 markers after four passes, 517 of
# them against a net that kept its wires, and the count fell by 2 to 5% a
# pass after the third (2,461, 877, 608, 548, 500, 477, 473). Stripping the
# nets of those markers and routing them in a session of their own made it
# worse (3,722 markers after the first pass, 802 after the fourth). With the
# guides kept also on the nets that have a guide in any 1 um square that a
# net being routed has a guide in (10,853 of 28,899 nets on that database),
# the router moves the nets around what it routes, as a route of the whole
# tile does: a scratch route read 2,315, 782, 643, 434, 362, 230, 212 and 89
# markers in its first eight passes at seven threads.
#
# So detailed_route here writes every net's guides to a file, clears the
# guides of each signal or clock net that has wires and no guide in those
# squares, routes, and then reads all guides back from the file, so that
# nets stripped afterwards (the retries on DRT-1231, the marker rounds) and
# the written database have their guides as before. A net that had wires
# before the route and has none after it stops the stage.

set ::kept_guides_square 1.0

if {[llength [info commands ::detailed_route_all_guides]] == 0} {
  rename ::detailed_route ::detailed_route_all_guides
}

proc ::detailed_route {args} {
  set block [ord::get_db_block]
  set at [lsearch -exact $args -output_drc]
  if {$at < 0} {
    error "kept guides: detailed route without -output_drc"
  }
  set file [lindex $args [expr {$at + 1}]].guide
  write_guides $file
  if {![file exists $file]} {
    error "kept guides: write_guides wrote no $file"
  }
  set square [expr {round($::kept_guides_square * [$block getDbUnitsPerMicron])}]
  set squares [dict create]
  set wired {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend wired $net
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    incr routed
    foreach guide $guides {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $square}]} {$x <= [$box xMax] / $square} {incr x} {
        for {set y [expr {[$box yMin] / $square}]} {$y <= [$box yMax] / $square} {incr y} {
          dict set squares $x,$y 1
        }
      }
    }
  }
  set kept 0
  set near 0
  foreach net $wired {
    set hit 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $square}]} {!$hit && $x <= [$box xMax] / $square} {incr x} {
        for {set y [expr {[$box yMin] / $square}]} {$y <= [$box yMax] / $square} {incr y} {
          if {[dict exists $squares $x,$y]} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      incr near
    } else {
      $net clearGuides
      incr kept
    }
  }
  puts "kept guides: $routed nets without wires are routed, $near nets beside them are routed again, $kept nets keep their wires without guides"
  set failed [catch {::detailed_route_all_guides {*}$args} message]
  foreach net [$block getNets] {
    $net clearGuides
  }
  read_guides $file
  file delete $file
  if {$failed} {
    error $message
  }
  set lost {}
  foreach net $wired {
    if {[$net getWire] eq "NULL"} {
      lappend lost [$net getName]
    }
  }
  if {[llength $lost] > 0} {
    error "kept guides: [llength $lost] nets lost their wires in the route, [lrange $lost 0 9]"
  }
}
