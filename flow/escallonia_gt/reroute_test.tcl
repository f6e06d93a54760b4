# Test of reroute.tcl's control flow on a block of one buffer, with a router
# that plays a given list of outcomes in place of detailed_route. Each case
# states whether route_clean must pass or stop; a case that does otherwise
# fails the test. Run: make reroute-test
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [ord::get_db_tech]]
set block [odb::dbBlock_create $chip reroute_test]
$block setDieArea [odb::new_Rect 0 0 10000 10000]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX 0 100 100
    $grid addGridPatternY 0 100 100
  }
}
set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] u1]
set net_a [odb::dbNet_create $block n_a]
set net_y [odb::dbNet_create $block n_y]
[$inst findITerm A] connect $net_a
[$inst findITerm Y] connect $net_y

set ::router fake_router
source $::env(TOP_FLOW)/reroute.tcl

set report [file join [pwd] build/reroute_test/drc.rpt]
file mkdir [file dirname $report]

# Outcomes: clean (an empty report), markers (one spacing marker on n_y
# against VSS), markers2 (two of them), short (a short between n_y and n_a), unsourced (a marker without its sources), noreport (no
# report written), pin (DRT-1231 on u1/Y), other (another router error).
proc fake_router {args} {
  set outcome [lindex $::outcomes 0]
  set ::outcomes [lrange $::outcomes 1 end]
  incr ::calls
  set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  switch $outcome {
    clean {
      close [open $report w]
    }
    markers {
      set f [open $report w]
      puts $f "violation type: Metal Spacing"
      puts $f "\tsrcs: net:n_y net:VSS"
      puts $f "\tbbox = (1.0000, 1.0000) - (1.0360, 1.0180) on Layer M1"
      close $f
    }
    markers2 {
      set f [open $report w]
      foreach y {1.0000 2.0000} {
        puts $f "violation type: Metal Spacing"
        puts $f "\tsrcs: net:n_y net:VSS"
        puts $f "\tbbox = (1.0000, $y) - (1.0360, $y) on Layer M2"
      }
      close $f
    }
    short {
      set f [open $report w]
      puts $f "violation type: Short"
      puts $f "\tsrcs: net:n_y net:n_a"
      puts $f "\tbbox = (1.0000, 1.0000) - (1.0240, 1.1000) on Layer M5"
      close $f
    }
    unsourced {
      set f [open $report w]
      puts $f "violation type: Metal Spacing"
      puts $f "\tbbox = (1.0000, 1.0000) - (1.0360, 1.0180) on Layer M1"
      close $f
    }
    noreport {
    }
    pin {
      utl::error DRT 1231 "Pin u1/Y does not have access point"
    }
    other {
      utl::error DRT 9999 "router failure of another kind"
    }
    default {
      error "the router was called more often than the case allows"
    }
  }
}

set failures 0
# Runs one case: the outcomes to play, and the command that routes.
proc check_case {name expect outcomes expected_calls {command {route_clean $::report "test" -droute_end_iter 64}}} {
  set ::outcomes $outcomes
  set ::calls 0
  set failed [catch {uplevel #0 $command} message]
  set result [expr {$failed ? "stop" : "pass"}]
  set ok [expr {$result eq $expect && $::calls == $expected_calls}]
  puts [format "%s: %-15s expected %s, got %s after %d router calls%s" \
    [expr {$ok ? "ok" : "FAIL"}] $name $expect $result $::calls \
    [expr {$failed ? " ($message)" : ""}]]
  if {!$ok} {
    incr ::failures
  }
}

check_case "clean"          pass {clean} 1
check_case "pin retry"      pass {pin clean} 2
check_case "marker round"   pass {markers clean} 2
check_case "two rounds"     pass {markers2 markers clean} 3
check_case "spacing left"   pass {markers2 markers markers} 3
check_case "no progress"    pass {markers markers} 2
check_case "short left"     stop {short short} 2
check_case "short late"     stop {markers2 short short} 3
check_case "pin six times"  stop {pin pin pin pin pin pin} 6
check_case "other error"    stop {other} 1
check_case "no report"      stop {noreport} 1
check_case "unsourced"      stop {unsourced} 1

# The wrapped router inside a log capture, as flow/scripts/eco.tcl calls it.
proc detailed_route {args} {
  fake_router {*}$args
}
wrap_detailed_route "wrapped"
proc route_captured {} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $::report -verbose 1} message]
  utl::redirectStringEnd
  if {$failed} {
    error $message
  }
}
check_case "wrapped pin"    pass {pin markers clean} 3 route_captured
check_case "wrapped short"  stop {short short} 2 route_captured

# Rounds in sessions of their own: the block is written, and each round's
# session reads it with a router that writes the outcome named in a file.
set round_db [file join [pwd] build/reroute_test/round.odb]
set outcome_file [file join [pwd] build/reroute_test/outcome]
set router_script [file join [pwd] build/reroute_test/router.tcl]
write_db $round_db
set f [open $router_script w]
puts $f "set ::router round_router"
puts $f "proc round_router {args} {"
puts $f "  set report \[lindex \$args \[expr {\[lsearch -exact \$args -output_drc\] + 1}\]\]"
puts $f "  set f \[open $outcome_file\]; set outcome \[string trim \[read \$f\]\]; close \$f"
puts $f "  set r \[open \$report w\]"
puts $f "  if {\$outcome eq {short}} {"
puts $f "    puts \$r {violation type: Short}"
puts $f "    puts \$r {\tsrcs: net:n_y net:n_a}"
puts $f "    puts \$r {\tbbox = (1.0000, 1.0000) - (1.0240, 1.1000) on Layer M5}"
puts $f "  }"
puts $f "  close \$r"
puts $f "}"
close $f
set ::env(ROUND_ROUTER_SCRIPT) $router_script
proc check_apart {name expect outcome} {
  set f [open $::outcome_file w]
  puts $f $outcome
  close $f
  set r [open $::report w]
  puts $r "violation type: Short"
  puts $r "\tsrcs: net:n_y net:n_a"
  puts $r "\tbbox = (1.0000, 1.0000) - (1.0240, 1.1000) on Layer M5"
  close $r
  set failed [catch {route_rounds_apart $::round_db $::report "apart" -droute_end_iter 64} message]
  set result [expr {$failed ? "stop" : "pass"}]
  set ok [expr {$result eq $expect}]
  puts [format "%s: %-15s expected %s, got %s%s" [expr {$ok ? "ok" : "FAIL"}] $name $expect $result \
    [expr {$failed ? " ($message)" : ""}]]
  if {!$ok} {
    incr ::failures
  }
}
check_apart "apart clean"  pass clean
check_apart "apart short"  stop short

# Row neighbours: u2 and u3 abut u1 in its row and u4 stands a cell width
# apart. u3's clock input keeps its wires, and an unknown cell stops the
# search.
set width [[$db findMaster BUFx2_ASAP7_75t_L] getWidth]
foreach {name x} [list u1 [expr {4 * $width}] u2 [expr {3 * $width}] u3 [expr {5 * $width}] u4 [expr {7 * $width}]] {
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    set cell [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  }
  $cell setLocation $x 0
  $cell setPlacementStatus PLACED
}
foreach {pin name} {u2/A n_b u2/Y n_c u3/A n_clk u3/Y n_d u4/A n_e} {
  lassign [split $pin /] cell term
  set net [odb::dbNet_create $block $name]
  [[$block findInst $cell] findITerm $term] connect $net
}
[$block findNet n_clk] setSigType CLOCK
set found [lsort [lmap net [row_neighbour_nets {u1}] {$net getName}]]
set ok [expr {$found eq {n_b n_c n_d}}]
puts [format "%s: %-15s expected n_b n_c n_d, got %s" [expr {$ok ? "ok" : "FAIL"}] "row neighbours" $found]
if {!$ok} {
  incr failures
}
set ok [catch {row_neighbour_nets {u1 no_such_cell}}]
puts [format "%s: %-15s expected stop, got %s" [expr {$ok ? "ok" : "FAIL"}] "unknown cell" [expr {$ok ? "stop" : "pass"}]]
if {!$ok} {
  incr failures
}

if {$failures > 0} {
  puts "reroute test: $failures cases failed"
  exit 1
}
puts "reroute test: all cases as expected"
