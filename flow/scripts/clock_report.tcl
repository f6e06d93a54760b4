set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path what} {
  if {![file readable $path]} {
    puts "FAIL  $what $path is missing"
    exit 1
  }
}

# Cells met walking forward from the clock's root net: tree cells (buffers
# and inverters) and clock gates, with the largest fanout on the way.
proc clock_network {root} {
  set found [dict create tree 0 gates 0 fanout 0 root_sinks 0]
  set nets [list $root]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} { continue }
    dict set seen [$net getId] 1
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      incr fanout
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[string match ICG* [$master getName]]} {
        dict incr found gates
        lappend nets {*}[output_nets [$iterm getInst]]
      } elseif {![$master isSequential]} {
        dict incr found tree
        lappend nets {*}[output_nets [$iterm getInst]]
      }
    }
    if {$net eq $root} {
      dict set found root_sinks $fanout
    }
    dict set found fanout [expr {max([dict get $found fanout], $fanout)}]
  }
  return $found
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The worst skew of each clock as report_clock_skew gives it, without the
# clock uncertainty that the report adds. The sign tells which register's
# clock comes later, so a limit holds its size.
proc clock_skews {side} {
  utl::redirectStringBegin
  report_clock_skew -$side -digits 2
  set text [utl::redirectStringEnd]
  set skews [dict create]
  set clock ""
  set uncertainty 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set uncertainty 0.0
    } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> uncertainty]} {
      continue
    } elseif {[regexp "^\\s*(-?\[0-9.\]+) $side skew" $line -> total]} {
      dict set skews $clock [expr {$total - $uncertainty}]
    } elseif {![regexp {^\s*-?[0-9.]+ (source latency|target latency|CRPR)|^-*$|^\s*$} $line]} {
      puts "FAIL  report_clock_skew line not understood: $line"
      exit 1
    }
  }
  return $skews
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# INPUTS
set database [setting CLOCK_DB]
if {$database eq ""} {
  puts "FAIL  no database given (CLOCK_DB)"
  exit 1
}
require_file $database database
set platform [setting CLOCK_PLATFORM [file join [file dirname $database] platform.tcl]]
require_file $platform "platform settings"
source $platform
set corner [setting CLOCK_CORNER TT]
set spef [setting CLOCK_SPEF]

read_db $database
set block [ord::get_db_block]
set design [$block getName]
set sdc [setting CLOCK_SDC flow/$design/func.sdc]
require_file $sdc constraints

# LIBRARIES
# The typical corner has no list of its own in the platform settings, so it
# is taken from the slow one by name, as the tile's views are.
source $PLATFORM_DIR/liberty_suppressions.tcl
switch $corner {
  SS { set libs $LIB_FILES }
  TT { set libs [lmap lib $LIB_FILES {string map {_SS_ _TT_} $lib}] }
  FF { set libs $BC_NLDM_LIB_FILES }
  default {
    puts "FAIL  corner $corner is none of SS, TT and FF"
    exit 1
  }
}
if {[info exists TILE_SLOW_LIB]} {
  lappend libs [file join [file dirname $TILE_SLOW_LIB] gt_tile_[string tolower $corner].lib]
}
foreach lib $libs {
  require_file $lib Liberty
  read_liberty $lib
}
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} {
  puts "FAIL  the libraries' time unit is not 1 ps"
  exit 1
}

# CONSTRAINTS AND PARASITICS
read_sdc $sdc
source $PLATFORM_DIR/setRC.tcl
if {$spef ne ""} {
  require_file $spef parasitics
  read_spef $spef
  set wires "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set_propagated_clock [all_clocks]

# LIMITS
# Slew is held only at the typical corner. The 50 ps on the spread of
# register arrival is the skew that the tile's port budgets leave between the
# top's tree and the tile's registers. The skew of timed paths counts the
# checks at clock gates, whose clock pins sit early in the tree by design, so
# it is held, like insertion delay, only to a limit that is given.
set max_slew [setting CLOCK_MAX_SLEW [expr {$corner eq "TT" ? 60.0 : ""}]]
set max_spread [setting CLOCK_MAX_SPREAD 50.0]
set max_macro_spread [setting CLOCK_MAX_MACRO_SPREAD $max_spread]
set max_skew [setting CLOCK_MAX_SKEW]
set max_insertion [setting CLOCK_MAX_INSERTION]
set max_macro_offset [setting CLOCK_MAX_MACRO_OFFSET]

proc limit_text {limit} {
  return [expr {$limit eq "" ? "not held" : $limit}]
}

puts "Clock report of $design, $database"
puts "Corner $corner, constraints $sdc, wires $wires"
puts "Limits (ps): slew [limit_text $max_slew], arrival spread $max_spread, at macro clock pins $max_macro_spread,\
  path skew [limit_text $max_skew], insertion [limit_text $max_insertion],\
  macro registers from the registers' mean [limit_text $max_macro_offset]"

# CLOCK PINS BY CLOCK
# Arrival is the mean of the early and late arrival of the rising edge, so
# the derates of the SDC do not count as insertion delay.
set macro_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set macros [dict create]
foreach master [dict keys $macro_masters] {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    dict set macros [get_full_name $cell] 1
  }
}
set arrivals [dict create]
set slews [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[dict exists $macros [get_full_name [$pin instance]]]} { continue }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr {($late + $early) / 2}]
  set slew [get_property $pin slew_max]
  foreach clock $clocks {
    set name [get_full_name $clock]
    set edge [sta::time_sta_ui [[sta::find_clock $name] time rise]]
    dict lappend arrivals $name [list [expr {$arrival - $edge}] [get_full_name $pin]]
    dict lappend slews $name [list $slew [get_full_name $pin]]
  }
}
set macro_arrivals [dict create]
foreach name [dict keys $macros] {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
      dict lappend macro_arrivals [get_full_name $clock] [list $arrival [get_property $pin slew_max]]
    }
  }
}

set setup_skews [clock_skews setup]
set hold_skews [clock_skews hold]

set message "every register clock pin has a rising clock edge"
if {[llength $unclocked]} {
  append message " ([llength $unclocked] without: [join [lrange $unclocked 0 4] {, }])"
}
check {![llength $unclocked]} $message

# The mean register insertion that the tile's view states for this corner
# (gt_tile_<corner>_clock.txt beside its Liberty), or "" where there is none.
proc macro_insertion {clock} {
  global corner TILE_SLOW_LIB
  if {![info exists TILE_SLOW_LIB]} {
    return ""
  }
  set path [file join [file dirname $TILE_SLOW_LIB] gt_tile_[string tolower $corner]_clock.txt]
  if {![file readable $path]} {
    return ""
  }
  set source [open $path]
  set text [read $source]
  close $source
  if {![regexp "(?n)^$clock\\s+(\\S+)\\s*\$" $text -> delay] || ![string is double -strict $delay]} {
    return ""
  }
  return $delay
}

# PER CLOCK
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[get_property $clock is_virtual]} { continue }
  puts ""
  puts "Clock $name, period [format %.0f [get_property $clock period]] ps"

  set source [lindex [get_property $clock sources] 0]
  set port [$block findBTerm [get_full_name $source]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL  $name: source [get_full_name $source] is not a connected port"
    incr failures
    continue
  }
  set network [clock_network [$port getNet]]
  puts [format "  tree cells %d, clock gates %d, largest fanout %d, sinks on the root net %d" \
    [dict get $network tree] [dict get $network gates] [dict get $network fanout] [dict get $network root_sinks]]
  check {[dict get $network tree] > 0} "$name has a built tree (buffers between the port and the registers)"

  if {![dict exists $arrivals $name]} {
    puts "FAIL  $name reaches no register clock pin"
    incr failures
    continue
  }
  set pins [dict get $arrivals $name]
  lassign [summary [lmap item $pins {lindex $item 0}]] earliest mean latest
  set sorted [lsort -real -index 0 $pins]
  set spread [expr {$latest - $earliest}]
  puts [format "  registers %d" [llength $pins]]
  puts [format "  insertion min %.1f mean %.1f max %.1f ps" $earliest $mean $latest]
  puts [format "    earliest %s" [lindex $sorted 0 1]]
  puts [format "    latest   %s" [lindex $sorted end 1]]
  puts [format "  arrival spread %.1f ps" $spread]
  if {[dict exists $macro_arrivals $name]} {
    set macro_pins [dict get $macro_arrivals $name]
    lassign [summary [lmap item $macro_pins {lindex $item 0}]] macro_min macro_mean macro_max
    puts [format "  macro clock pins %d, arrival min %.1f mean %.1f max %.1f ps, slew max %.1f ps" \
      [llength $macro_pins] $macro_min $macro_mean $macro_max \
      [tcl::mathfunc::max {*}[lmap item $macro_pins {lindex $item 1}]]]
    check {$macro_max - $macro_min <= $max_macro_spread} \
      [format "%s arrival spread at macro clock pins %.1f ps at most %s ps" $name [expr {$macro_max - $macro_min}] $max_macro_spread]

    # MACRO REGISTERS
    # A macro's registers are clocked at its pin plus its own mean insertion,
    # which its view states for this corner.
    set inside [macro_insertion $name]
    if {$inside ne ""} {
      set offset [expr {$macro_mean + $inside - $mean}]
      puts [format "  macro registers mean %.1f ps (pins %.1f, own insertion %.1f), %+.1f ps from the registers' mean" \
        [expr {$macro_mean + $inside}] $macro_mean $inside $offset]
      if {$max_macro_offset ne ""} {
        check {abs($offset) <= $max_macro_offset} \
          [format "%s macro registers %+.1f ps from the registers' mean, at most %s ps either way" $name $offset $max_macro_offset]
      }
    } elseif {$max_macro_offset ne ""} {
      puts "FAIL  $name: no insertion delay of the macro's own registers at $corner"
      incr failures
    }
  }
  lassign [lindex [lsort -real -decreasing -index 0 [dict get $slews $name]] 0] slew slew_pin
  puts [format "  clock-pin slew max %.1f ps at %s" $slew $slew_pin]

  foreach side {setup hold} {
    set skews [set ${side}_skews]
    if {![dict exists $skews $name]} {
      puts "FAIL  $name: report_clock_skew -$side gives no figure"
      incr failures
      continue
    }
    set skew [dict get $skews $name]
    if {$max_skew eq ""} {
      puts [format "  %s skew %.1f ps (report_clock_skew, without uncertainty)" $side $skew]
    } else {
      check {abs($skew) <= $max_skew} [format "%s %s skew %.1f ps at most %s ps either way" $name $side $skew $max_skew]
    }
  }
  check {$spread <= $max_spread} [format "%s arrival spread %.1f ps at most %s ps" $name $spread $max_spread]
  if {$max_slew ne ""} {
    check {$slew <= $max_slew} [format "%s clock-pin slew %.1f ps at most %s ps" $name $slew $max_slew]
  }
  if {$max_insertion ne ""} {
    check {$latest <= $max_insertion} [format "%s insertion %.1f ps at most %s ps" $name $latest $max_insertion]
  }
}

puts ""
if {$failures} {
  puts "clock_report: $failures failed on $database at $corner"
  exit 1
}
puts "clock_report: all passed on $database at $corner"
