set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# A figure that cannot be computed ends the run.
proc stop {message} {
  puts "FAIL  $message"
  puts "flat_timing: cannot run"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path what} {
  if {![file readable $path]} {
    stop "$what $path is missing"
  }
}

proc slack_text {slack} {
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

# The worst path of this run's check type as {slack start end}, or "" when
# none is found. Path ends are read at once, because the next search frees
# them.
proc worst_path {args} {
  global side
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set path [path_figures $path_end]
    if {$worst eq "" || [lindex $path 0] < [lindex $worst 0]} {
      set worst $path
    }
  }
  return $worst
}

proc path_figures {path_end} {
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

proc path_line {path} {
  lassign $path slack start end
  return [format "%8.1f  %s -> %s" $slack $start $end]
}

# INPUTS
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top_netlist [setting FLAT_TOP_NETLIST]
set tile_netlist [setting FLAT_TILE_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set tile_spef [setting FLAT_TILE_SPEF]
set platform [setting FLAT_PLATFORM build/gt_tile/platform.tcl]
set sdc [setting FLAT_SDC flow/escallonia_gt/$mode.sdc]
set work [setting FLAT_WORK build/flat_timing]
set max_unannotated [setting FLAT_MAX_UNANNOTATED 20]
set boundary_count [setting FLAT_BOUNDARY_PATHS 20]

switch $corner {
  SS { set side max }
  FF { set side min }
  default { stop "corner $corner is neither SS nor FF" }
}
if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
require_file $top_netlist "top netlist"
require_file $tile_netlist "tile netlist"
require_file $platform "platform settings"
require_file $sdc constraints

# A level's SPEF may be left out only by naming it "none", which makes this a
# trial of the mechanics whose figures are not the flat timing.
set trial 0
foreach level {top tile} {
  set spef [set ${level}_spef]
  if {$spef eq "none"} {
    set trial 1
  } elseif {$spef eq ""} {
    stop "no $level SPEF given"
  } else {
    require_file $spef "$level SPEF"
  }
}

puts "Flat timing of escallonia_gt, mode $mode, corner $corner"
puts "  top  $top_netlist, parasitics $top_spef"
puts "  tile $tile_netlist, parasitics $tile_spef"
puts "  constraints $sdc"

# LIBRARIES
# The slow lists of the platform for setup, the fast ones for hold. Each
# clock gate's falling arc from CLK to GCLK holds a condition that, with SE
# held at 1 in shift, disables the default arc too, and the registers behind
# the gate lose their clock. A run-time copy of the Liberty without that
# condition keeps them timed.
source $platform
set libs [expr {$corner eq "SS" ? $LIB_FILES : $BC_NLDM_LIB_FILES}]
file mkdir $work/liberty
suppress_msg 1212
foreach lib $libs {
  require_file $lib Liberty
  if {[file extension $lib] eq ".gz"} {
    read_liberty $lib
    continue
  }
  set source [open $lib]
  set text [read $source]
  close $source
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$mended} {
    read_liberty $lib
    continue
  }
  set copy $work/liberty/[file tail $lib]
  set sink [open $copy.[pid] w]
  puts -nonewline $sink $text
  close $sink
  file rename -force $copy.[pid] $copy
  read_liberty $copy
}

# NETLISTS
# The tile enters as its netlist. Its timing model is never read, so an
# unknown cell becomes an empty black box. Taps and other cells with no
# Liberty and no connection are harmless, and any other is a failure.
read_verilog $tile_netlist
read_verilog $top_netlist
sta::redirect_string_begin
set linked [link_design escallonia_gt]
set link_log [sta::redirect_string_end]
if {!$linked} {
  puts $link_log
  stop "escallonia_gt does not link"
}
set unknown [dict create]
foreach line [split $link_log "\n"] {
  if {[regexp {module (\S+) not found} $line -> module]} {
    dict set unknown $module 1
  } elseif {[string trim $line] ne ""} {
    puts $line
  }
}
foreach module [dict keys $unknown] {
  set cells [get_cells -hierarchical -filter "ref_name == $module" *]
  set pins [get_pins -quiet -of_objects $cells]
  if {[llength $pins]} {
    stop "unlinked cell $module ([llength $cells] instances, [llength $pins] connected pins)"
  }
  puts "  $module has no Liberty and no connection ([llength $cells] instances)"
}

set tiles [get_cells -filter "ref_name == gt_tile" *]
if {[llength $tiles] != 16} {
  stop "[llength $tiles] gt_tile instances in the top, not 16"
}
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
foreach name $tile_names {
  if {![get_property [get_cells $name] is_hierarchical]} {
    stop "$name is not linked to the tile netlist"
  }
}
set leaf_cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts "  $leaf_cells leaf cells, [llength $tiles] tiles"

# PARASITICS
# The tile's SPEF is read once for each instance, under its path. The top's
# goes first: read after the tiles', it replaces their part of every net that
# crosses a tile pin, and those nets are left partly annotated.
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

if {$top_spef ne "none"} {
  read_parasitics $top_spef
}
if {$tile_spef ne "none"} {
  foreach name $tile_names {
    read_parasitics $tile_spef -path $name
  }
}
if {$top_spef ne "none" || $tile_spef ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set annotation_file $work/annotation_${mode}_$corner.txt
  set file [open $annotation_file w]
  puts $file $annotation
  close $file
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    stop "report_parasitic_annotation gives no count of unannotated drivers"
  }
  puts "  unannotated drivers $unannotated, partially annotated $partial (at most $max_unannotated together)"
  set unannotated [expr {$unannotated + $partial}]
  if {!$trial && $unannotated > $max_unannotated} {
    stop "$unannotated drivers lack parasitics, listed in $annotation_file"
  }
}

# CONSTRAINTS
# The top's SDC counts its port budgets from the mean clock arrival once the
# tree is built, and sets the 5% derates. They are set again here in case a
# mode's SDC leaves them out.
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

# REGISTER CLOCKS
# A register whose clock edge does not arrive is not timed at all. The mean
# arrival of each tile's registers is set beside the top's, to which the
# top's tree was balanced.
set unclocked {}
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unclocked $name
    continue
  }
  set owner top
  if {[regexp {^([^/]+)/} $name -> instance] && $instance in $tile_names} {
    set owner $instance
  }
  dict lappend arrivals $owner [expr {($late + $early) / 2}]
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins see no rising clock edge: [join [lrange $unclocked 0 4] {, }]"
}
set mean_arrival [dict map {owner values} $arrivals {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}]
foreach owner [concat top $tile_names] {
  if {![dict exists $mean_arrival $owner]} {
    stop "no clocked register in $owner"
  }
}

# WHOLE DESIGN
set check [expr {$side eq "max" ? "setup" : "hold"}]
set worst [worst_path]
if {$worst eq ""} {
  stop "no timed path in the design"
}
set wns [lindex $worst 0]
set tns [total_negative_slack -$side]
puts ""
puts [format "Top registers %d, mean clock arrival %.1f ps" [llength [dict get $arrivals top]] [dict get $mean_arrival top]]
puts [format "%s WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
puts "  [path_line $worst]"
if {$wns < 0} {
  fail [format "%s WNS %.1f ps in mode %s at %s" $check $wns $mode $corner]
}

# RUNNING-BEST LOOPS
# A condition's best_mass registers feed its strictly-greater compare, whose
# result is the enable of the clock gate of best_mass and best_tag. The loop
# ends at that gate's enable, and at the data pins of the two registers in
# case a later netlist moves the enable into them. One search gives the worst
# path to each end, and each must start in its own condition.
set loop_pattern {^(.*)/g_condition\[([0-9]+)\]\.u_condition\.}
set register_pattern {^(.*)/g_condition\[([0-9]+)\]\.u_condition\.(best_mass|best_tag)\[[0-9]+\]}
set gate_pattern {^(.*)/g_condition\[([0-9]+)\]\.u_condition\.u_best_gate\.u_icg$}
set loop_slack [dict create]
if {$side eq "max" && $mode eq "func"} {
  set starts {}
  set ends {}
  set expected [dict create]
  foreach cell [get_cells -hierarchical {*best_mass* *best_tag* *u_best_gate*}] {
    set name [get_full_name $cell]
    if {[regexp $register_pattern $name -> tile condition register]} {
      set clock_pin [get_pins -quiet $name/CLK]
      if {![llength $clock_pin]} { continue }
      lappend ends {*}[get_pins -quiet $name/D]
      if {$register eq "best_mass"} {
        lappend starts $clock_pin
      }
    } elseif {[regexp $gate_pattern $name -> tile condition]} {
      lappend ends {*}[get_pins $name/ENA]
      dict set expected $tile $condition 1
    }
  }
  foreach tile $tile_names {
    if {![dict exists $expected $tile]} {
      stop "no running-best clock gate found in $tile"
    }
  }

  set found [dict create]
  foreach path_end [find_timing_paths -path_delay max -from $starts -to $ends \
                      -group_path_count [llength $ends] -endpoint_path_count 1] {
    set path [path_figures $path_end]
    lassign $path slack start end
    if {![regexp $loop_pattern $start -> start_tile start_condition]
        || ![regexp $loop_pattern $end -> tile condition]
        || $start_tile ne $tile || $start_condition ne $condition} {
      stop "loop path leaves its condition: $start -> $end"
    }
    dict set found $tile $condition 1
    if {![dict exists $loop_slack $tile] || $slack < [lindex [dict get $loop_slack $tile] 0]} {
      dict set loop_slack $tile [list $slack $condition $path]
    }
  }
  dict for {tile conditions} $expected {
    foreach condition [dict keys $conditions] {
      if {![dict exists $found $tile $condition]} {
        stop "no path found for the loop of $tile condition $condition"
      }
    }
  }
}

# TILE BOUNDARIES
# A path crosses a tile's boundary when it passes one of its pins. The leaf
# pins that such a net loads beyond the pin see only paths that cross, so
# the worst slack at them is the worst slack across the boundary. Pins of
# the clock tree carry no data path and are left out.
proc leaf_loads {net} {
  set loads {}
  set hierarchical {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical]} {
      lappend hierarchical $pin
    } elseif {[$pin is_load] && ![sta::is_clock $pin]} {
      lappend loads $pin
    }
  }
  $pins finish
  return [list $loads $hierarchical]
}

proc crossing_loads {tile} {
  set loads {}
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    if {[get_property $pin direction] eq "input"} {
      lassign [leaf_loads [[$pin term] net]] inner
      lappend loads {*}$inner
    } else {
      lassign [leaf_loads [$pin net]] outer others
      lappend loads {*}$outer
      foreach other $others {
        if {$other ne $pin && [get_property $other direction] eq "input"} {
          lappend loads {*}[lindex [leaf_loads [[$other term] net]] 0]
        }
      }
    }
  }
  return $loads
}

set slack_property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
set boundary_slack [dict create]
set all_boundary {}
foreach tile $tile_names {
  set worst ""
  foreach load [crossing_loads $tile] {
    set slack [get_property $load $slack_property]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    stop "no timed path crosses the boundary of $tile"
  }
  dict set boundary_slack $tile $worst
  lappend all_boundary {*}[get_pins -of_objects [get_cells $tile]]
}

# PORT SLACKS
# With FLAT_PORT_SLACKS set, the worst slack of this run's check at the leaf
# pins beyond each tile pin is written for every instance, one line a pin:
# instance, pin, direction, slack in ps ("-" where no timed path passes),
# and for an input the earliest arrival at the leaf driver of its net in ps.
# An ECO takes each tile port's constraint from these lines.
proc driver_arrival {pin} {
  set earliest ""
  set pins [[$pin net] pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_hierarchical] && [$other is_driver]} {
      foreach property {arrival_min_rise arrival_min_fall} {
        set arrival [get_property $other $property]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ($earliest eq "" || $arrival < $earliest)} {
          set earliest $arrival
        }
      }
    }
  }
  $pins finish
  return $earliest
}

proc pin_loads {pin} {
  if {[get_property $pin direction] eq "input"} {
    return [lindex [leaf_loads [[$pin term] net]] 0]
  }
  lassign [leaf_loads [$pin net]] loads others
  foreach other $others {
    if {$other ne $pin && [get_property $other direction] eq "input"} {
      lappend loads {*}[lindex [leaf_loads [[$other term] net]] 0]
    }
  }
  return $loads
}

if {[setting FLAT_PORT_SLACKS] ne ""} {
  set port_file $work/port_slacks_${mode}_$corner.txt
  set sink [open $port_file w]
  set written 0
  foreach tile $tile_names {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      set worst ""
      foreach load [pin_loads $pin] {
        set slack [get_property $load $slack_property]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      set name [string range [get_full_name $pin] [string length $tile/] end]
      set direction [get_property $pin direction]
      set line [format "%s %s %s %s" $tile $name $direction [expr {$worst eq "" ? "-" : [format %.2f $worst]}]]
      if {$direction eq "input"} {
        set arrival [driver_arrival $pin]
        append line " " [expr {$arrival eq "" ? "-" : [format %.2f $arrival]}]
      }
      puts $sink $line
      incr written
    }
  }
  close $sink
  puts "  port slacks of $written tile pins in $port_file"
}

# TABLE
puts ""
puts "Instance            registers  clock arrival  loop slack  condition  boundary $check"
foreach tile $tile_names {
  set loop "-"
  set condition "-"
  if {[dict exists $loop_slack $tile]} {
    lassign [dict get $loop_slack $tile] slack condition
    set loop [slack_text $slack]
  }
  puts [format "%-19s %9d  %13.1f  %10s  %9s  %14s" $tile [llength [dict get $arrivals $tile]] \
    [dict get $mean_arrival $tile] $loop $condition [slack_text [dict get $boundary_slack $tile]]]
}

if {[dict size $loop_slack]} {
  puts ""
  puts "Worst loop path of each instance (slack ps, start -> end)"
  foreach tile $tile_names {
    lassign [dict get $loop_slack $tile] slack condition path
    puts [path_line $path]
    if {$slack < 0} {
      fail [format "running-best loop of %s condition %s has slack %.1f ps" $tile $condition $slack]
    }
  }
}

# An ECO may ask for a hold margin on every path across a tile boundary
# (FLAT_BOUNDARY_HOLD_TARGET in ps); without it only a negative slack fails.
set boundary_target [setting FLAT_BOUNDARY_HOLD_TARGET]
if {$boundary_target ne "" && $side eq "min"} {
  puts ""
  puts [format "Target across tile boundaries: %s slack of %.1f ps or more" $check $boundary_target]
  foreach tile $tile_names {
    set slack [dict get $boundary_slack $tile]
    if {$slack < $boundary_target} {
      fail [format "%s slack across the boundary of %s is %.1f ps, under the target of %.1f ps" \
        $check $tile $slack $boundary_target]
    }
  }
}

puts ""
puts "Worst $boundary_count $check paths across tile boundaries (slack ps, start -> end)"
set paths [lmap path_end [find_timing_paths -path_delay $side -through $all_boundary -sort_by_slack \
  -group_path_count $boundary_count -endpoint_path_count 1] {path_figures $path_end}]
if {![llength $paths]} {
  stop "no timed path crosses a tile boundary"
}
foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$boundary_count - 1}]] {
  puts [path_line $path]
}

# RESULT
puts ""
if {$failures} {
  puts "flat_timing: $failures failed, mode $mode, corner $corner"
  exit 1
}
if {$trial} {
  puts "flat_timing: figures computed without parasitics of every level, so they are no flat timing result"
  exit 2
}
puts "flat_timing: all figures computed, mode $mode, corner $corner"
