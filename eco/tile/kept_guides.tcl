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
# So detailed_route here writes every net's guides to a file, clears the
# guides of each signal or clock net that has wires, routes, and then reads
# all guides back from the file, so that nets stripped afterwards (the
# retries on DRT-1231, the marker rounds) and the written database have
# their guides as before. A net that had wires before the route and has
# none after it stops the stage.
#
# The router cannot move a net without guides, so a marker between a net
# that it routes and one that kept its wires stays: on the first round's
# database 517 of 548 markers after four passes were of that kind, and the
# count fell by 2 to 5% a pass after the third (2,461, 877, 608, 548, then
# 500, 477, 473, 449, 438 in the stage's run). Each route here therefore
# ends after at most kept_guides_passes passes, and the caller's marker
# rounds strip the nets on both sides of each marker and route them again
# (tile_rounds_apart in eco/tile/eco.tcl).
set ::kept_guides_passes 6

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
  set passes [lsearch -exact $args -droute_end_iter]
  if {$passes >= 0 && [lindex $args [expr {$passes + 1}]] > $::kept_guides_passes} {
    set args [lreplace $args [expr {$passes + 1}] [expr {$passes + 1}] $::kept_guides_passes]
  } elseif {$passes < 0} {
    lappend args -droute_end_iter $::kept_guides_passes
  }
  write_guides $file
  if {![file exists $file]} {
    error "kept guides: write_guides wrote no $file"
  }
  set kept {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
      lappend kept $net
    } elseif {[llength [$net getGuides]] > 0} {
      incr routed
    }
  }
  puts "kept guides: [llength $kept] nets keep their wires without guides, $routed nets with guides are routed"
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
  foreach net $kept {
    if {[$net getWire] eq "NULL"} {
      lappend lost [$net getName]
    }
  }
  if {[llength $lost] > 0} {
    error "kept guides: [llength $lost] nets lost their wires in the route, [lrange $lost 0 9]"
  }
}
