# TILE PORT MINIMUM DELAYS FROM FLAT TIMING
# Writes the tile's constraints for release 1.2 (eco/tile/func.sdc): release
# 1.1's tile constraints, and for each data port a minimum delay taken from
# release 1.1's flat timing at FF, so that the tile's own hold repair gives
# every path across the tile boundary a stated margin in flat timing.
#
# For a port p, flat timing gives the worst hold slack beyond p in each of
# the sixteen instances (flat_timing.tcl with FLAT_PORT_SLACKS, both modes),
# and the tile alone gives the worst hold slack of the paths from or to p
# under release 1.1's constraints (minimum delay 0 at the registers' mean
# clock arrival). Their difference is what the top adds or takes away
# outside the tile. The port's minimum delay becomes
#   min over instances and modes (flat slack - tile slack) - target - allowance,
# and never more than release 1.1's 0: a port whose paths have surplus in
# flat timing keeps release 1.1's constraint.
#
# Run in sta with PORT_TILE_NETLIST, PORT_TILE_SPEF, PORT_PLATFORM,
# PORT_SDC (release 1.1's), PORT_FLAT_SLACKS (files), PORT_TARGET and
# PORT_ALLOWANCE (ps), PORT_OUT (the SDC to write) and PORT_TABLE (the
# derivation, one line a port).
proc stop {message} {
  puts "FAIL  $message"
  puts "port_delays: cannot run"
  exit 1
}

foreach name {PORT_TILE_NETLIST PORT_TILE_SPEF PORT_PLATFORM PORT_SDC PORT_FLAT_SLACKS PORT_TARGET PORT_ALLOWANCE PORT_OUT PORT_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(PORT_TILE_NETLIST) $::env(PORT_TILE_SPEF) $::env(PORT_PLATFORM) $::env(PORT_SDC) $::env(PORT_FLAT_SLACKS)] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
set target $::env(PORT_TARGET)
set allowance $::env(PORT_ALLOWANCE)

# FLAT SLACKS
# Worst flat slack of each port in each instance over the files (modes), and
# the earliest arrival at the driver of each input pin.
set flat [dict create]
set arrivals [dict create]
set directions [dict create]
set flat_lines 0
foreach file $::env(PORT_FLAT_SLACKS) {
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (input|output) (\S+)(?: (\S+))?$} $line -> instance port direction slack arrival]} {
      stop "unread line in $file: $line"
    }
    incr flat_lines
    dict set directions $port $direction
    if {$arrival ne "" && $arrival ne "-"} {
      if {![dict exists $arrivals $port $instance] || $arrival < [dict get $arrivals $port $instance]} {
        dict set arrivals $port $instance $arrival
      }
    }
    if {$slack eq "-"} {
      continue
    }
    if {![dict exists $flat $port $instance] || $slack < [dict get $flat $port $instance]} {
      dict set flat $port $instance $slack
    }
  }
  close $source
}
if {$flat_lines == 0} {
  stop "no port slack in $::env(PORT_FLAT_SLACKS)"
}

# THE TILE ALONE
source $::env(PORT_PLATFORM)
foreach lib $BC_NLDM_LIB_FILES {
  read_liberty $lib
}
read_verilog $::env(PORT_TILE_NETLIST)
link_design gt_tile
read_spef $::env(PORT_TILE_SPEF)
set clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
# Both modes' paths: the scan inputs are timed as in the flow, with the
# enable free and only its hold checked.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

proc tile_slack {port} {
  set worst ""
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set paths [find_timing_paths -path_delay min -from $object -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -to $object -group_path_count 1 -endpoint_path_count 1]
  }
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# DERIVATION
# What the top adds outside the tile: flat slack less the tile alone's, in
# the instance where it is least. An input that no path of release 1.1 reads
# (cfg_wdata[31:28]) takes it from the bits of its bus that are read, in the
# same instance, shifted by the difference of their earliest arrivals at the
# drivers of their nets.
proc bus_of {port} {
  regsub {\[[0-9]+\]$} $port {} bus
  return $bus
}

set outer [dict create]
set alone_slacks [dict create]
set table {}
foreach port [lsort -dictionary [dict keys $directions]] {
  if {$port in {core_clk scan_en}} {
    continue
  }
  set direction [dict get $directions $port]
  if {[dict exists $flat $port]} {
    set alone [tile_slack $port]
    if {$alone eq ""} {
      lappend table [format "%-16s %-6s no timed path in the tile alone" $port $direction]
      continue
    }
    dict set alone_slacks $port $alone
    set worst ""
    dict for {instance slack} [dict get $flat $port] {
      set value [expr {$slack - $alone}]
      if {$worst eq "" || $value < $worst} {
        set worst $value
        set note [format "flat %8.2f (%s)  alone %8.2f" $slack $instance $alone]
      }
    }
    dict set outer $port [list $worst $note]
  }
}
foreach port [lsort -dictionary [dict keys $directions]] {
  if {$port in {core_clk scan_en} || [dict exists $outer $port] || [dict get $directions $port] ne "input"} {
    continue
  }
  set worst ""
  foreach sibling [dict keys $outer] {
    if {[bus_of $sibling] ne [bus_of $port] || ![dict exists $alone_slacks $sibling]} {
      continue
    }
    set alone [dict get $alone_slacks $sibling]
    dict for {instance slack} [dict get $flat $sibling] {
      if {![dict exists $arrivals $port $instance] || ![dict exists $arrivals $sibling $instance]} {
        continue
      }
      set value [expr {$slack - $alone + [dict get $arrivals $port $instance] - [dict get $arrivals $sibling $instance]}]
      if {$worst eq "" || $value < $worst} {
        set worst $value
        set note [format "from %s in %s, arrival %+.2f" $sibling $instance \
          [expr {[dict get $arrivals $port $instance] - [dict get $arrivals $sibling $instance]}]]
      }
    }
  }
  if {$worst eq ""} {
    lappend table [format "%-16s %-6s no path in flat timing, and no read bit of its bus" $port input]
    continue
  }
  dict set outer $port [list $worst $note]
}
foreach port [expr {[info exists ::env(PORT_REQUIRED)] ? $::env(PORT_REQUIRED) : {}}] {
  if {![dict exists $outer $port]} {
    stop "no minimum delay derived for $port"
  }
}

set lines {}
set tightened 0
foreach port [lsort -dictionary [dict keys $outer]] {
  lassign [dict get $outer $port] value note
  set direction [dict get $directions $port]
  set delay [expr {$value - $target - $allowance}]
  if {$delay > 0} {
    set delay 0
  }
  set delay [expr {floor($delay * 10.0) / 10.0}]
  lappend table [format "%-16s %-6s %s  outside %8.2f  min delay %7.1f" $port $direction $note $value $delay]
  if {$delay < 0} {
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    lappend lines "$command {*}\$outside -min [format %.1f $delay] \[get_ports {$port}\]"
    incr tightened
  }
}

set source [open $::env(PORT_SDC)]
set base [read $source]
close $source
set sink [open $::env(PORT_OUT).tmp w]
puts $sink "# Generated by eco/tile/port_delays.tcl (make eco-tile-sdc); do not edit."
puts $sink "# Release 1.1's tile constraints, followed by the minimum delays of the"
puts $sink "# ports whose paths had less than [expr {$target + $allowance}] ps of hold slack in release 1.1's"
puts $sink "# flat timing at FF ($target ps target, $allowance ps allowance)."
puts $sink ""
puts -nonewline $sink $base
puts $sink ""
puts $sink "# PORT MINIMUM DELAYS FROM FLAT TIMING ($tightened ports)"
puts $sink [join $lines "\n"]
close $sink
file rename -force $::env(PORT_OUT).tmp $::env(PORT_OUT)

set sink [open $::env(PORT_TABLE) w]
puts $sink "# Generated by eco/tile/port_delays.tcl (make eco-tile-sdc): worst hold slack at FF in ps"
puts $sink [join $table "\n"]
close $sink
puts "port_delays: [dict size $outer] ports, $tightened given a minimum delay under 0, in $::env(PORT_OUT)"
