proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A figure that cannot be computed ends the run.
proc stop {message} {
  puts "FAIL  $message"
  puts "model_check: cannot run"
  exit 1
}

proc require_file {path what} {
  if {![file readable $path]} {
    stop "$what $path is missing"
  }
}

proc read_parasitics {spef args} {
  set divider /
  set source [open $spef]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} { break }
    if {[regexp {^\*D_NET} $line]} { break }
  }
  close $source
  sta::set_path_divider $divider
  if {[catch {read_spef {*}$args $spef} message]} {
    stop "cannot read $spef: $message"
  }
  sta::set_path_divider /
}

# BLOCK AGAINST ITS OWN VIEW
# The routed block and a wrapper around its Liberty view are timed with the
# same plain constraints at the ports, with no reference register for the
# port delays, and the worst slack at every port is compared.
set role [setting CHECK_ROLE]
if {$role in {block view}} {
  set corner [setting CHECK_CORNER]
  set name [setting CHECK_NAME escallonia_gt]
  set platform [setting CHECK_PLATFORM]
  set sdc [setting CHECK_SDC]
  set ports_file [setting CHECK_PORTS]
  set optimism_limit [setting CHECK_OPTIMISM 0.5]
  set pessimism_limit [setting CHECK_PESSIMISM 5.0]
  switch $corner {
    SS { set side max }
    FF { set side min }
    default { stop "corner $corner is neither SS nor FF" }
  }
  if {$ports_file eq ""} {
    stop "no port list given"
  }
  require_file $platform "platform settings"
  require_file $sdc constraints
  source $platform
  suppress_msg 1212
  foreach lib [expr {$corner eq "SS" ? $LIB_FILES : $BC_NLDM_LIB_FILES}] {
    require_file $lib Liberty
    read_liberty $lib
  }

  if {$role eq "block"} {
    set db [setting CHECK_DB]
    set spef [setting CHECK_SPEF]
    set macro_lib [setting CHECK_MACRO_LIB]
    require_file $db database
    require_file $spef SPEF
    if {$macro_lib ne ""} {
      require_file $macro_lib "hardened block view"
      read_liberty $macro_lib
    }
    read_db $db
  } else {
    set model_file [setting CHECK_MODEL]
    set netlist [setting CHECK_NETLIST]
    set table_file [setting CHECK_TABLE]
    require_file $model_file "block timing model"
    require_file $netlist "block netlist"
    require_file $ports_file "port list"
    if {$table_file eq ""} {
      stop "no table file given"
    }
    read_liberty $model_file

    # The wrapper takes the block's port declarations from its netlist.
    set source [open $netlist]
    set declarations {}
    set connections {}
    while {[gets $source line] >= 0} {
      if {[regexp {^\s*endmodule} $line]} { break }
      if {[regexp {^\s*(input|output)\s*(\[[^]]+\])?\s*(\w+)\s*;} $line -> direction range port]} {
        lappend declarations "  $direction $range $port;"
        lappend connections ".$port\($port\)"
      }
    }
    close $source
    if {![llength $declarations]} {
      stop "no port declarations in $netlist"
    }
    set wrapper [file rootname $table_file]_wrapper.v
    set sink [open $wrapper w]
    puts $sink "module ${name}_wrapper ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
    puts $sink [join $declarations "\n"]
    puts $sink "  $name u_block ([join $connections {, }]);"
    puts $sink "endmodule"
    close $sink
    read_verilog $wrapper
    sta::redirect_string_begin
    set linked [link_design ${name}_wrapper]
    set link_log [sta::redirect_string_end]
    if {!$linked} {
      puts $link_log
      stop "the wrapper of $name does not link"
    }
  }

  # PORT CONDITIONS
  # Slews and loads go on before the first timing update, so that the SPEF
  # of the port nets stays in place.
  set clock_slew [setting CHECK_CLOCK_SLEW 10]
  set data_slew [setting CHECK_DATA_SLEW 20]
  set load [setting CHECK_LOAD 4]
  read_sdc $sdc
  set data_inputs [all_inputs -no_clocks]
  set_input_transition $data_slew $data_inputs
  set clock_ports [lmap port [all_inputs] {
    if {$port in $data_inputs} { continue }
    set port
  }]
  set_input_transition $clock_slew $clock_ports
  set_load $load [all_outputs]
  if {$role eq "block"} {
    source $PLATFORM_DIR/setRC.tcl
    if {[catch {read_spef $spef} message]} {
      stop "cannot read $spef: $message"
    }
  }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts "$name against its view, $check at $corner, role $role"

  proc port_slack {port side} {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -path_delay $side -from $port -sort_by_slack]
    } else {
      set ends [find_timing_paths -path_delay $side -to $port -sort_by_slack]
    }
    if {![llength $ends]} {
      return ""
    }
    return [get_property [lindex $ends 0] slack]
  }

  set data_ports [concat [all_inputs -no_clocks] [all_outputs]]
  if {$role eq "block"} {
    set sink [open $ports_file.[pid] w]
    set timed 0
    foreach port $data_ports {
      set slack [port_slack $port $side]
      if {$slack ne ""} {
        incr timed
      }
      puts $sink [join [list [get_full_name $port] [get_property $port direction] $slack] "\t"]
    }
    close $sink
    if {!$timed} {
      stop "no port of $name is timed"
    }
    file rename -force $ports_file.[pid] $ports_file
    puts "model_check: $timed of [llength $data_ports] ports timed, written to $ports_file"
    exit 0
  }

  # COMPARISON
  # Ports are grouped by bus.
  set source [open $ports_file]
  set rows [split [string trim [read $source]] "\n"]
  close $source
  set failures 0
  set compared 0
  set groups [dict create]
  set misses {}
  foreach row $rows {
    lassign [split $row "\t"] port_name direction block
    set port [get_ports -quiet $port_name]
    if {![llength $port]} {
      stop "$port_name is not a port of the wrapper"
    }
    set model [port_slack $port $side]
    if {$block eq "" && $model eq ""} { continue }
    if {$block eq "" || $model eq ""} {
      lappend misses [format "%-24s timed in the %s only" $port_name [expr {$block eq "" ? "view" : "block"}]]
      incr failures
      continue
    }
    incr compared
    set difference [expr {$model - $block}]
    set verdict ""
    if {$difference > $optimism_limit} {
      set verdict optimistic
      incr failures
    } elseif {$difference < -$pessimism_limit} {
      set verdict pessimistic
      incr failures
    }
    set group "[regsub {\[.*} $port_name {}] ($direction)"
    dict lappend groups $group [list $port_name $block $model $difference $verdict]
  }

  set lines {}
  lappend lines [format "%-18s %5s %-22s %9s %9s %7s %7s %7s" group ports "worst port" block model error "min" "max"]
  dict for {group entries} $groups {
    set worst [lindex [lsort -real -index 1 $entries] 0]
    set errors [lmap entry $entries {lindex $entry 3}]
    lassign $worst port block model difference
    lappend lines [format "%-18s %5d %-22s %9.1f %9.1f %7.1f %7.1f %7.1f" $group [llength $entries] $port $block $model $difference \
      [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  }
  set out_of_bounds {}
  dict for {group entries} $groups {
    foreach entry $entries {
      lassign $entry port block model difference verdict
      if {$verdict ne ""} {
        lappend out_of_bounds [format "%-24s %9.1f %9.1f %7.1f  %s" $port $block $model $difference $verdict]
      }
    }
  }

  set sink [open $table_file w]
  puts $sink "$name against its Liberty view, $check at $corner (slack ps, error = view - block)"
  puts $sink "  view $model_file"
  puts $sink "  ports: clock slew $clock_slew ps, data slew $data_slew ps, load $load fF"
  puts $sink "  allowed: at most $optimism_limit ps optimistic, at most $pessimism_limit ps pessimistic"
  puts $sink ""
  puts $sink [join $lines "\n"]
  if {[llength $out_of_bounds] || [llength $misses]} {
    puts $sink ""
    puts $sink [join [concat $misses [lrange $out_of_bounds 0 39]] "\n"]
  }
  puts $sink ""
  if {$failures} {
    puts $sink "model_check: $failures of [llength $rows] ports out of bounds"
  } else {
    puts $sink "model_check: all $compared timed ports within bounds"
  }
  close $sink
  set source [open $table_file]
  puts [read $source]
  close $source
  exit [expr {$failures ? 1 : 0}]
}

# INPUTS
# The flat run lists the worst paths across tile boundaries, and the model
# run times the same pairs of top pin and tile pin with the tile's Liberty
# model in place of its netlist.
set role [setting CHECK_ROLE]
set corner [setting CHECK_CORNER]
set top_netlist [setting CHECK_TOP_NETLIST]
set top_spef [setting CHECK_TOP_SPEF]
set platform [setting CHECK_PLATFORM build/gt_tile/platform.tcl]
set sdc [setting CHECK_SDC flow/escallonia_gt/func.sdc]
set paths_file [setting CHECK_PATHS]
set count [setting CHECK_COUNT 20]
set optimism_limit [setting CHECK_OPTIMISM 0.5]
set pessimism_limit [setting CHECK_PESSIMISM 5.0]

switch $corner {
  SS { set side max }
  FF { set side min }
  default { stop "corner $corner is neither SS nor FF" }
}
if {$role ni {flat model}} {
  stop "role $role is neither flat nor model"
}
if {$paths_file eq ""} {
  stop "no path list given"
}
require_file $top_netlist "top netlist"
require_file $top_spef "top SPEF"
require_file $platform "platform settings"
require_file $sdc constraints
if {$role eq "flat"} {
  set tile_netlist [setting CHECK_TILE_NETLIST]
  set tile_spef [setting CHECK_TILE_SPEF]
  require_file $tile_netlist "tile netlist"
  require_file $tile_spef "tile SPEF"
} else {
  set model_file [setting CHECK_MODEL]
  set table_file [setting CHECK_TABLE]
  require_file $model_file "tile timing model"
  require_file $paths_file "path list"
  if {$table_file eq ""} {
    stop "no table file given"
  }
}

# LIBRARIES
source $platform
suppress_msg 1212
foreach lib [expr {$corner eq "SS" ? $LIB_FILES : $BC_NLDM_LIB_FILES}] {
  require_file $lib Liberty
  read_liberty $lib
}
if {$role eq "model"} {
  read_liberty $model_file
}

# NETLISTS
if {$role eq "flat"} {
  read_verilog $tile_netlist
}
read_verilog $top_netlist
sta::redirect_string_begin
set linked [link_design escallonia_gt]
set link_log [sta::redirect_string_end]
if {!$linked} {
  puts $link_log
  stop "escallonia_gt does not link"
}
set tiles [get_cells -filter "ref_name == gt_tile" *]
if {[llength $tiles] != 16} {
  stop "[llength $tiles] gt_tile instances in the top, not 16"
}
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
foreach name $tile_names {
  set hierarchical [get_property [get_cells $name] is_hierarchical]
  if {$role eq "flat" && !$hierarchical} {
    stop "$name is not linked to the tile netlist"
  }
  if {$role eq "model" && $hierarchical} {
    stop "$name is linked to a netlist, not to the timing model"
  }
}

# PARASITICS
# The top's SPEF goes first, because read after the tiles' it would replace
# their part of every net that crosses a tile pin.
read_parasitics $top_spef
if {$role eq "flat"} {
  foreach name $tile_names {
    read_parasitics $tile_spef -path $name
  }
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_operating_conditions -analysis_type on_chip_variation
sta::set_gated_clk_checks_enabled 1

set check [expr {$side eq "max" ? "setup" : "hold"}]
puts "Tile model check of escallonia_gt, $check at $corner, role $role"

# FLAT PATHS
# Every leaf pin that a tile pin's net reaches on the far side of the pin is
# mapped to that pin, so that the pin a path crosses is found among its
# points.
proc leaf_loads {net} {
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_hierarchical] && [$pin is_load] && ![sta::is_clock $pin]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

proc crossing {path_end crossed} {
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $crossed $pin]} {
      return [dict get $crossed $pin]
    }
  }
  return ""
}

if {$role eq "flat"} {
  set inward [dict create]
  set outward [dict create]
  set tile_inputs {}
  set tile_outputs {}
  foreach tile $tile_names {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      if {[sta::is_clock $pin]} { continue }
      set name [get_full_name $pin]
      if {[get_property $pin direction] eq "input"} {
        lappend tile_inputs $pin
        foreach load [leaf_loads [[$pin term] net]] {
          dict set inward [get_full_name $load] $name
        }
      } else {
        lappend tile_outputs $pin
        foreach load [leaf_loads [$pin net]] {
          dict set outward [get_full_name $load] $name
        }
      }
    }
  }

  # Several tile registers can hang off one tile pin, so more paths are
  # searched than are kept, and each pair of top pin and tile pin is kept
  # once, with its worst slack. Paths from or to a top port are left out,
  # because the port delays are set against the register nearest the mean
  # clock arrival, which is a tile register here and a hub register with the
  # models (55 ps apart at SS).
  set sink [open $paths_file.[pid] w]
  foreach {direction through crossed} [list in $tile_inputs $inward out $tile_outputs $outward] {
    set pairs [dict create]
    set same_side 0
    foreach path_end [find_timing_paths -path_delay $side -through $through -sort_by_slack \
                        -group_path_count [expr {8 * $count}] -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} {
        continue
      }
      # OpenSTA also matches a tile pin with a path that stays on one side
      # of it (a scan path inside tile 11 at FF, on whose points no load on
      # the far side of a tile pin was found). Such a path crosses no tile
      # boundary and is counted apart.
      set tile_pin [crossing $path_end $crossed]
      if {$tile_pin eq ""} {
        incr same_side
        if {$same_side <= 5} {
          puts "model_check: no tile boundary crossed on $start -> $end, left out"
        }
        continue
      }
      set top_pin [expr {$direction eq "in" ? $start : $end}]
      set key [list $top_pin $tile_pin]
      if {![dict exists $pairs $key] || $slack < [lindex [dict get $pairs $key] 0]} {
        dict set pairs $key [list $slack $start $end]
      }
    }
    puts "model_check: $same_side $direction paths crossed no tile boundary"
    if {[dict size $pairs] < $count} {
      stop "only [dict size $pairs] $direction pairs found, $count wanted"
    }
    set rows [lsort -real -index 2 [lmap {key value} $pairs {list {*}$key [lindex $value 0] {*}[lrange $value 1 2]}]]
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
      puts $sink [join [list $direction {*}$row] "\t"]
    }
  }
  close $sink
  file rename -force $paths_file.[pid] $paths_file
  puts "model_check: [expr {2 * $count}] flat paths written to $paths_file"
  exit 0
}

# MODEL PATHS
# Into a tile the model's path ends at the tile pin, and out of a tile it
# starts at the tile's clock pin.
set source [open $paths_file]
set rows [split [string trim [read $source]] "\n"]
close $source
if {[llength $rows] != 2 * $count} {
  stop "[llength $rows] rows in $paths_file, not [expr {2 * $count}]"
}

set failures 0
set lines {}
lappend lines [format "%-4s %8s %8s %7s  %-44s %s" dir flat model diff "top pin" "tile pin"]
foreach row $rows {
  lassign [split $row "\t"] direction top_pin tile_pin flat start end
  if {![llength [get_pins -quiet $tile_pin]] || ![llength [get_pins -quiet $top_pin]] && ![llength [get_ports -quiet $top_pin]]} {
    stop "pin of $top_pin and $tile_pin not found in the top with the model"
  }
  if {$direction eq "in"} {
    set ends [find_timing_paths -path_delay $side -from $top_pin -to $tile_pin]
  } else {
    set ends [find_timing_paths -path_delay $side -through $tile_pin -to $top_pin]
  }
  if {![llength $ends]} {
    stop "no $check path from $top_pin to $tile_pin with the model"
  }
  set model [get_property [lindex $ends 0] slack]
  set difference [expr {$model - $flat}]
  set verdict ""
  if {$difference > $optimism_limit} {
    set verdict "  optimistic"
    incr failures
  } elseif {$difference < -$pessimism_limit} {
    set verdict "  pessimistic"
    incr failures
  }
  lappend lines [format "%-4s %8.1f %8.1f %7.1f  %-44s %s%s" $direction $flat $model $difference $top_pin $tile_pin $verdict]
}

# RESULT
set sink [open $table_file w]
puts $sink "Tile model against flat timing, $check at $corner (slack ps)"
puts $sink "  model $model_file"
puts $sink "  allowed: at most $optimism_limit ps optimistic, at most $pessimism_limit ps pessimistic"
puts $sink ""
puts $sink [join $lines "\n"]
puts $sink ""
if {$failures} {
  puts $sink "model_check: $failures of [llength $rows] paths out of bounds"
} else {
  puts $sink "model_check: all [llength $rows] paths within bounds"
}
close $sink
set sink [open $table_file]
puts [read $sink]
close $sink
exit [expr {$failures ? 1 : 0}]
