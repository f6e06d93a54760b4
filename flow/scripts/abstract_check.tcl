set failures 0

proc check {condition message {offenders {}}} {
  global failures
  if {[llength $offenders]} {
    append message ": [join [lrange $offenders 0 9] {, }]"
    if {[llength $offenders] > 10} {
      append message " and [expr {[llength $offenders] - 10}] more"
    }
  }
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL  $message"
  exit 1
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect_text {rect} {
  return "([um [lindex $rect 0]], [um [lindex $rect 1]]) to ([um [lindex $rect 2]], [um [lindex $rect 3]])"
}

# INPUTS
foreach name {CHECK_LEF CHECK_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "no $name given"
  }
}
set lef $::env(CHECK_LEF)
set database $::env(CHECK_DB)
foreach path [list $lef $database] {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}

# PLL KEEP-OUT FROM THE DATABASE
# The floorplan marks the keep-out with a hard placement blockage and a
# routing obstruction of the same box on each of M1 to M7. The abstract is
# held to that box and never to its own shapes.
set layers {M1 M2 M3 M4 M5 M6 M7}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set holes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if {[list [$obstruction_box xMin] [$obstruction_box yMin] [$obstruction_box xMax] [$obstruction_box yMax]] eq $rect} {
      lappend covered [[$obstruction_box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $layers {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  if {![llength $missing]} {
    lappend holes [list [expr {[lindex $rect 0] - [$die xMin]}] [expr {[lindex $rect 1] - [$die yMin]}] \
      [expr {[lindex $rect 2] - [$die xMin]}] [expr {[lindex $rect 3] - [$die yMin]}]]
  }
}
if {![llength $holes]} {
  stop "no PLL keep-out in $database (a hard placement blockage with obstructions on [join $layers {, }])"
}
puts "Abstract $lef against $database"
foreach hole $holes {
  puts "PLL keep-out [rect_text $hole]"
}

# ABSTRACT
# Only the statements that write_abstract_lef gives are understood. Any
# other line inside the macro stops the check.
set source [open $lef]
set lines [split [read $source] "\n"]
close $source
set macro ""
set size {}
set obs_seen 0
set obs_rects {}
set pin_rects {}
set section ""
set pin ""
set use ""
set layer ""
set number {(-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)}
set line_number 0
foreach line $lines {
  incr line_number
  set text [regsub -all {\s+} [string trim $line] " "]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  if {$section eq ""} {
    if {[regexp {^MACRO (\S+)$} $text -> name]} {
      if {$macro ne ""} {
        stop "$lef holds a second macro $name"
      }
      set macro $name
      set section macro
    }
    continue
  }
  switch $section {
    macro {
      if {[regexp "^SIZE $number BY $number ;$" $text -> width height]} {
        set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
      } elseif {[regexp {^ORIGIN (\S+) (\S+) ;$} $text -> x y]} {
        if {$x != 0 || $y != 0} {
          stop "$lef line $line_number: origin $x $y is not understood"
        }
      } elseif {[regexp {^(FOREIGN|CLASS|SYMMETRY|SITE) } $text]} {
      } elseif {[regexp {^PIN (\S+)$} $text -> pin]} {
        set section pin
        set use SIGNAL
      } elseif {$text eq "OBS"} {
        set section obs
        set obs_seen 1
        set layer ""
      } elseif {$text eq "END $macro"} {
        set section done
      } else {
        stop "$lef line $line_number not understood: $text"
      }
    }
    pin {
      if {[regexp {^USE (\S+) ;$} $text -> use]} {
      } elseif {[regexp {^(DIRECTION|SHAPE|ANTENNA\S*) } $text]} {
      } elseif {$text eq "PORT"} {
        set section port
        set layer ""
      } elseif {$text eq "END $pin"} {
        set section macro
      } else {
        stop "$lef line $line_number not understood: $text"
      }
    }
    port -
    obs {
      if {[regexp {^LAYER (\S+) ;$} $text -> layer]} {
      } elseif {[regexp "^RECT $number $number $number $number ;$" $text -> x0 y0 x1 y1]} {
        if {$layer eq ""} {
          stop "$lef line $line_number: a rectangle before any layer"
        }
        set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        if {$section eq "obs"} {
          lappend obs_rects [list $layer $rect]
        } else {
          lappend pin_rects [list $pin $use $layer $rect]
        }
      } elseif {$text eq "END"} {
        set section [expr {$section eq "port" ? "pin" : "macro"}]
      } else {
        stop "$lef line $line_number not understood: $text"
      }
    }
    done {
      if {[regexp {^MACRO (\S+)$} $text -> name]} {
        stop "$lef holds a second macro $name"
      }
    }
  }
}
if {$macro eq ""} {
  stop "$lef has no MACRO"
}
if {$section ne "done"} {
  stop "$lef ends inside the $section section of $macro"
}
if {!$obs_seen} {
  stop "$lef has no OBS section in $macro"
}

# CHECKS
check {$macro eq [$block getName]} "macro $macro is the database's block [$block getName]"
set die_size [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
check {$size eq $die_size} "macro size [join [lmap value $size {um $value}] { x }] um is the die's [join [lmap value $die_size {um $value}] { x }] um"
foreach hole $holes {
  set offenders {}
  foreach entry $obs_rects {
    lassign $entry layer rect
    if {$layer in $layers && [overlaps $rect $hole]} {
      lappend offenders "$layer [rect_text $rect]"
    }
  }
  check {![llength $offenders]} "no obstruction on M1..M7 over the PLL hole [rect_text $hole]" $offenders
  set offenders {}
  foreach entry $pin_rects {
    lassign $entry pin use layer rect
    if {$use ni {POWER GROUND} && $layer in $layers && [overlaps $rect $hole]} {
      lappend offenders "$pin on $layer [rect_text $rect]"
    }
  }
  check {![llength $offenders]} "no signal pin on M1..M7 over the PLL hole [rect_text $hole]" $offenders
}

if {$failures} {
  puts "abstract_check: $failures failed on $lef"
  exit 1
}
puts "abstract_check: all passed on $lef"
