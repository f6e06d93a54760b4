set views $::env(VIEW_FOLDER)
set view $::env(VIEW)
set name $::env(VIEW_NAME)
source $::env(VIEW_PLATFORM)

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  exit
}

# TIMING MODEL
# One corner a run. With several corners loaded the fast model gets
# the slow clock to output, which hides hold misses at the top.
switch $view {
  ss { set libs $LIB_FILES }
  tt { set libs [lmap lib $LIB_FILES {string map {_SS_ _TT_} $lib}] }
  ff { set libs $BC_NLDM_LIB_FILES }
  default { error "unknown view $view" }
}
# A top reads its hardened blocks by their own views of the same corner.
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    lappend libs [string map [list @CORNER@ $view] $lib]
  }
}
foreach lib $libs {
  read_liberty $lib
}

# The block's own constraints without set_driving_cell, because the model
# would count the driver of the clock port into every arc, and without the
# functional mode's case analysis, so that one model serves the level above
# in both modes with its scan_en and scan_in arcs.
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set kept {}
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    lappend kept $line
  }
}
set sdc $views/${name}_${view}.sdc
set sink [open $sdc w]
puts $sink [join $kept "\n"]
close $sink

# A placed block has ideal clocks and estimated wires, a routed one its
# trees and its extracted parasitics.
set clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]]} {
    set clock_tree_built 1
    break
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
read_sdc $sdc
source $PLATFORM_DIR/setRC.tcl
if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The mean clock arrival at the block's registers, to which the level above
# balances its own registers.
source /opt/signoff/sdc.tcl
set arrival [open $views/${name}_${view}_clock.txt w]
foreach clock [all_clocks] {
  puts $arrival [format "%s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $arrival

# CLOCK TO OUTPUT
# write_timing_model gives each output one table over its load, at the slew
# that this session sets on the clock port. It is written at several clock
# slews and the tables are joined into tables over clock slew and load,
# because at the fast corner 10 ps more slew at the clock pin moves every
# arc by about 2 ps. The arcs keep the tool's values, which follow the
# latest path to each output. The fast view is therefore optimistic for
# hold on outputs, by about 20 ps against flat timing.
set clock_slews {5 10 20 40}
set data_ports [all_inputs -no_clocks]
set clock_ports [lmap port [all_inputs] {
  if {$port in $data_ports} { continue }
  set port
}]
set texts {}
foreach slew $clock_slews {
  set_input_transition $slew $clock_ports
  set part $views/${name}_${view}_clock$slew.lib
  write_timing_model -library_name ${name}_${view} -cell_name $name $part
  set source [open $part]
  lappend texts [split [read $source] "\n"]
  close $source
  file delete $part
}
set lines [lindex $texts 0]
foreach text $texts {
  if {[llength $text] != [llength $lines]} {
    error "models written at different clock slews differ in shape"
  }
}

# SETUP AND HOLD
# The model's checks are scalars at the slews of this session, and they leave
# out the derates, which the level above never applies to a check. Each is
# measured again here, with the derates, over a grid of data and clock slews
# at the pins. A check's value is the worst margin over the registers that
# the pin reaches, with the data launched at the clock port's edge, and so
# equals the negated hold slack, or the period less the setup slack, without
# uncertainty. The same measure without derates must give back the value
# that write_timing_model wrote, or the view is not written.
set data_slews {5 10 20 40 80 160}
set checks {}
set pin ""
set related ""
set type ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    if {$type ni {setup_rising hold_rising}} {
      error "$pin has a $type check, which is not measured"
    }
    if {![regexp {values\("([^"]+)"\)} [lindex $lines $index+1] -> value]} {
      error "no value for the $type check of $pin"
    }
    lappend checks [list $index $pin $related $type $edge $value]
  }
}

set_clock_uncertainty 0 [all_clocks]
set clock_of [dict create]
foreach check $checks {
  lassign $check index pin related
  set clocks [lmap clock [all_clocks] {
    if {$related ni [lmap source [get_property $clock sources] {get_full_name $source}]} { continue }
    set clock
  }]
  if {[llength $clocks] != 1} {
    error "[llength $clocks] clocks have their source at $related"
  }
  if {[dict exists $clock_of $pin] && [dict get $clock_of $pin] ne [lindex $clocks 0]} {
    error "$pin has checks against two clocks"
  }
  dict set clock_of $pin [lindex $clocks 0]
}
dict for {pin clock} $clock_of {
  set_input_delay 0 -clock $clock [get_ports $pin]
}

set ports [dict create]
foreach pin [dict keys $clock_of] {
  dict set ports $pin [get_ports $pin]
}

proc margin {port clock type edge} {
  if {$type eq "hold_rising"} {
    return [expr {-[get_property $port slack_min_$edge]}]
  }
  return [expr {[get_property $clock period] - [get_property $port slack_max_$edge]}]
}

set tables [dict create]
foreach data_slew $data_slews {
  set_input_transition $data_slew $data_ports
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach check $checks {
      lassign $check index pin related type edge
      dict lappend tables $index [format %.5f [margin [dict get $ports $pin] [dict get $clock_of $pin] $type $edge]]
    }
  }
}

set_input_transition 0 $data_ports
set_input_transition [lindex $clock_slews 0] $clock_ports
foreach derate {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$derate
  set_timing_derate -late 1.0 -$derate
}
foreach check $checks {
  lassign $check index pin related type edge value
  set measured [margin [dict get $ports $pin] [dict get $clock_of $pin] $type $edge]
  if {abs($measured - $value) > 0.05} {
    error [format "%s %s %s measures %.2f ps, write_timing_model wrote %.2f ps" $pin $type $edge $measured $value]
  }
}

# LIBERTY
set columns [llength $clock_slews]
set written {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[dict exists $tables $index]} {
    regexp {^(\s*)(\w+)\(} $line -> indent group
    set rows {}
    set values [dict get $tables $index]
    for {set row 0} {$row < [llength $values]} {incr row $columns} {
      lappend rows "\"[join [lrange $values $row [expr {$row + $columns - 1}]] {, }]\""
    }
    lappend written "$indent$group\(check_template) \{"
    lappend written "$indent  index_1(\"[join $data_slews {, }]\");"
    lappend written "$indent  index_2(\"[join $clock_slews {, }]\");"
    lappend written "$indent  values([join $rows ", \\\n$indent         "]);"
    incr index 1
    continue
  }
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    lappend written "${indent}lu_table_template(check_template) \{"
    lappend written "$indent  variable_1 : constrained_pin_transition;"
    lappend written "$indent  variable_2 : related_pin_transition;"
    lappend written "$indent  index_1(\"[join $data_slews {, }]\");"
    lappend written "$indent  index_2(\"[join $clock_slews {, }]\");"
    lappend written "$indent\}"
    lappend written "${indent}lu_table_template(delay_template) \{"
    lappend written "$indent  variable_1 : input_net_transition;"
    lappend written "$indent  variable_2 : total_output_net_capacitance;"
    lappend written "$indent  index_1(\"[join $clock_slews {, }]\");"
    lappend written [string map {index_1 index_2} [lindex $lines $index+2]]
    lappend written "$indent\}"
  } elseif {[regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\)} $line -> indent group]} {
    set rows [lmap text $texts {
      regexp {values\("([^"]+)"\)} [lindex $text $index+2] -> row
      set row
    }]
    lappend written "$indent$group\(delay_template) \{"
    lappend written "$indent  index_1(\"[join $clock_slews {, }]\");"
    lappend written [string map {index_1 index_2} [lindex $lines $index+1]]
    lappend written "$indent  values(\"[join $rows "\", \\\n$indent         \""]\");"
    incr index 2
    continue
  }
  lappend written $line
}
set sink [open $views/${name}_${view}.lib w]
puts -nonewline $sink [join $written "\n"]
close $sink
