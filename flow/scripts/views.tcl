set views $::env(VIEW_FOLDER)
set view $::env(VIEW)
set name $::env(VIEW_NAME)
source $::env(VIEW_PLATFORM)

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# ABSTRACT
if {$view eq "lef"} {
  set lef $views/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The bloated obstruction of a layer also covers the block's own routing
  # obstructions, which mark the PLL hole at the top. The chip routes to the
  # PLL there, so each of them is cut out of its layer again. A block
  # without routing obstructions keeps the LEF as written.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set holes [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    dict lappend holes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![dict size $holes]} {
    exit
  }

  proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
  }

  proc cut {rect hole} {
    if {![overlaps $rect $hole]} {
      return [list $rect]
    }
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    if {$y0 < $hy0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set low [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$x0 < $hx0} { lappend pieces [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
    return $pieces
  }

  # Cells and supply shapes inside the holes
  # A hole is left open only where the block has nothing. Signal wires are
  # not looked at, because the router never enters an obstruction.
  set inside {}
  set boxes [lsort -unique [concat {*}[dict values $holes]]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach hole $boxes {
      if {[overlaps $rect $hole]} {
        lappend inside [$inst getName]
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$box isVia]} {
          set layers [list [[$box getTechLayer] getName]]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layers [list [[[$box getTechVia] getBottomLayer] getName] [[[$box getTechVia] getTopLayer] getName]]
        } else {
          set layers [list [[[$box getBlockVia] getBottomLayer] getName] [[[$box getBlockVia] getTopLayer] getName]]
        }
        foreach layer $layers {
          if {![dict exists $holes $layer]} {
            continue
          }
          foreach hole [dict get $holes $layer] {
            if {[overlaps $rect $hole]} {
              lappend inside "[$net getName] on $layer"
            }
          }
        }
      }
    }
  }
  set inside [lsort -unique $inside]
  if {[llength $inside]} {
    file delete $lef
    error "[llength $inside] shapes inside the block's routing obstructions: [join [lrange $inside 0 9] {, }]"
  }

  # Obstructions without the holes
  set source [open $lef]
  set lines [split [read -nonewline $source] "\n"]
  close $source
  set written {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;\s*$} $line -> layer]} {
    } elseif {$in_obs && [dict exists $holes $layer]} {
      if {![regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;\s*$} $line -> prefix x0 y0 x1 y1]} {
        file delete $lef
        error "obstruction on $layer not understood: $line"
      }
      set pieces [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
      foreach hole [dict get $holes $layer] {
        lassign $hole x0 y0 x1 y1
        set hole [list [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]]
        set pieces [concat {*}[lmap piece $pieces {cut $piece $hole}]]
      }
      foreach piece $pieces {
        lappend written "$prefix[join [lmap value $piece {format %.11g [expr {$value / double($dbu)}]}] { }] ;"
      }
      continue
    }
    lappend written $line
  }
  set sink [open $lef w]
  puts $sink [join $written "\n"]
  close $sink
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
# in both modes with its scan_en and scan_in arcs. The port loads go too,
# because once set from the SDC no smaller set_load takes effect. Path
# exceptions from a port (an asynchronous reset's max_delay) go as well: a
# model holds only checks against its clock pins, which are measured at the
# registers, and the level above constrains the port as it needs.
# The input delays of a port that the SDC times against two clocks
# (-add_delay, the top's scan_en) go as well: they count from a reference
# pin, which the sign-off command's script refuses to unset, and the
# measurements below give such a pin a delay from one clock at a time.
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set two_clocks {}
foreach line [split $constraints "\n"] {
  if {[regexp {^\s*set_input_delay\M.*-add_delay.*(\[get_ports [^]]+\])\s*$} $line -> ports]} {
    lappend two_clocks $ports
  }
}
set kept {}
foreach line [split $constraints "\n"] {
  set dropped 0
  if {[regexp {^\s*set_input_delay\M.*(\[get_ports [^]]+\])\s*$} $line -> ports] && $ports in $two_clocks} {
    set dropped 1
  }
  if {!$dropped && ![regexp {^\s*(set_driving_cell|set_case_analysis|set_load)\M} $line]
      && ![regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\M.*-from \[get_ports } $line]} {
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

# SKELETON
# write_timing_model gives the pins, the checks and which clock launches each
# output. Its clock-to-output tables are not used: they follow the latest
# path only, and their values depend on what the session timed before.
set clock_slews {5 10 20 40}
set data_ports [all_inputs -no_clocks]
set clock_ports [lmap port [all_inputs] {
  if {$port in $data_ports} { continue }
  set port
}]
set_input_transition [lindex $clock_slews 0] $clock_ports
set part $views/${name}_${view}_skeleton.lib
write_timing_model -library_name ${name}_${view} -cell_name $name $part
set source [open $part]
set lines [split [read $source] "\n"]
close $source
file delete $part

# CLOCK PIN BOUNDARY
# The clock port's net in the block has about 1 kOhm of wire. From an ideal
# ramp at the port, OpenSTA adds the net's whole Elmore slew to the ramp, and
# the driver above sees the net as one lumped capacitance without shielding.
# With both, the level above clocked the tiles about 1.2 ps late against flat
# timing. Where the cell that drives the pin above is known (VIEW_CLOCK_DRIVER,
# the top's tile clock leaf), the port nets are therefore timed apart as flat
# timing joins them, driven by that cell, and the same cell is timed into the
# pin's lumped capacitance beside them. At each clock slew of the tables the
# net delay to a load becomes the flat arrival there less the lumped driver's
# delay, and the load's slew exceeds the pin's by as much as in flat timing.
# Pin slews beyond the cell's reach keep the nearest values. Without a known
# driver (the top's own views) the pin keeps the ideal ramp.
set reference_cell [expr {[info exists ::env(VIEW_CLOCK_DRIVER)] ? $::env(VIEW_CLOCK_DRIVER) : ""}]
set reference_slews {5 10 20 40 80 160 320 640}

# write_timing_model gives an input one capacitance, the largest. Each input
# pin gets the range of its net in the block instead, so that the level
# above sees the smallest on its early paths, as flat timing does.
proc net_capacitance {port} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $port]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.e+-]+?)(?:-([0-9.e+-]+))?\n} $report -> smallest largest]} {
    error "no capacitance reported for [get_full_name $port]"
  }
  if {$largest eq ""} {
    set largest $smallest
  }
  return [list $smallest $largest]
}

proc port_loads {port} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction==input"]
  if {![llength $loads]} {
    error "no load found on the net of [get_full_name $port]"
  }
  return [lsort [lmap load $loads {get_full_name $load}]]
}

proc flat_port_nets {} {
  global views view name libs clock_ports reference_cell reference_slews
  set folder [file join $views boundary_$view]
  file delete -force $folder
  file mkdir $folder
  write_verilog $folder/block.v

  set terminals {}
  set instances {}
  set connections {}
  set nets {}
  set commands {}
  set index 0
  foreach port $clock_ports {
    set pin [get_full_name $port]
    if {![regexp {^\w+$} $pin]} {
      error "clock port $pin is not a plain identifier"
    }
    lassign [net_capacitance $port] smallest largest
    set loads [lmap load [port_loads $port] {string cat block/ $load}]
    lappend terminals source_$index lumped_$index
    lappend instances "  input source_$index;" "  output lumped_$index;" "  wire clock_$index;" \
      "  $reference_cell driver_$index (.A(source_$index), .Y(clock_$index));" \
      "  $reference_cell reference_$index (.A(source_$index), .Y(lumped_$index));"
    lappend connections ".$pin\(clock_$index\)"
    # The wrapper's part of the net is a short, so that the driver sees the
    # block's parasitics alone.
    lappend nets "*D_NET clock_$index 0" "*CONN" "*I driver_$index:Y O" "*I block:$pin I" \
      "*CAP" "1 driver_$index:Y 0" "*RES" "1 driver_$index:Y block:$pin 0.1" "*END" ""
    lappend commands "create_clock -name clock_$index -period 10000 \[get_ports source_$index\]" \
      "set_load -min $smallest \[get_ports lumped_$index\]" \
      "set_load -max $largest \[get_ports lumped_$index\]" \
      "set_propagated_clock \[get_clocks clock_$index\]" \
      "set timed($index) {$loads}"
    incr index
  }

  set netlist [open $folder/wrapper.v w]
  puts $netlist "module wrapper ([join $terminals {, }]);"
  puts $netlist [join $instances "\n"]
  puts $netlist "  $name block ([join $connections {, }]);"
  puts $netlist "endmodule"
  close $netlist

  set spef [open $folder/wrapper.spef w]
  puts $spef [join {
    {*SPEF "IEEE 1481-1998"} {*DESIGN "wrapper"} {*DATE ""} {*VENDOR ""} {*PROGRAM ""} {*VERSION ""}
    {*DESIGN_FLOW ""} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER [ ]}
    {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} {}
  } "\n"]
  puts $spef [join $nets "\n"]
  close $spef

  set script [open $folder/wrapper.tcl w]
  foreach lib $libs {
    puts $script "read_liberty $lib"
  }
  puts $script "read_verilog $folder/block.v"
  puts $script "read_verilog $folder/wrapper.v"
  puts $script "link_design wrapper"
  puts $script "read_spef $folder/wrapper.spef"
  puts $script "read_spef -path block [file normalize $::env(VIEW_SPEF)]"
  puts $script [join $commands "\n"]
  # An arrival read before the first timing update ends this sta with a
  # segmentation fault, so a report comes first.
  puts $script "sta::redirect_string_begin\nreport_checks -unconstrained\nsta::redirect_string_end"
  puts $script [string map [list @SLEWS@ $reference_slews] {
foreach {index loads} [array get timed] {
  foreach slew {@SLEWS@} {
    set_input_transition $slew [get_ports source_$index]
    foreach side {min max} {
      foreach edge {rise fall} {
        set pin [get_pins reference_$index/Y]
        puts "lumped $index $slew $side $edge [get_property $pin arrival_${side}_$edge] [get_property $pin slew_${side}_$edge]"
        foreach load $loads {
          set pin [get_pins $load]
          puts "load $index $slew $side $edge $load [get_property $pin arrival_${side}_$edge] [get_property $pin slew_${side}_$edge]"
        }
      }
    }
  }
}}]
  close $script

  set sta [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
  if {[catch {exec $sta -no_init -no_splash -exit $folder/wrapper.tcl 2>@1} output]} {
    error "the flat timing of the clock port nets failed:\n[join [lrange [split $output "\n"] end-20 end] "\n"]"
  }
  set results [lsearch -all -inline -regexp [split $output "\n"] {^(lumped|load) }]
  file delete -force $folder
  return $results
}

# Per clock port, side, edge and load a list of points of pin slew, net delay
# and slew degradation along the reference cell's input slews.
proc boundary_points {results} {
  global clock_ports reference_slews
  set lumped [dict create]
  set arrivals [dict create]
  foreach line $results {
    if {[lindex $line 0] eq "lumped"} {
      lassign $line - index slew side edge arrival pin_slew
      dict set lumped $index $slew $side $edge [list $arrival $pin_slew]
    } else {
      lassign $line - index slew side edge load arrival load_slew
      dict set arrivals $index $slew $side $edge [regsub {^block/} $load {}] [list $arrival $load_slew]
    }
  }
  set points [dict create]
  set index 0
  foreach port $clock_ports {
    set pin [get_full_name $port]
    foreach side {min max} {
      foreach edge {rise fall} {
        foreach load [port_loads $port] {
          set curve {}
          foreach slew $reference_slews {
            if {![dict exists $lumped $index $slew $side $edge] || ![dict exists $arrivals $index $slew $side $edge $load]} {
              error "no flat timing of $pin to $load at a $slew ps $edge ($side)"
            }
            lassign [dict get $lumped $index $slew $side $edge] driver_delay pin_slew
            lassign [dict get $arrivals $index $slew $side $edge $load] arrival load_slew
            foreach value [list $driver_delay $pin_slew $arrival $load_slew] {
              if {![string is double -strict $value] || abs($value) > 1e6} {
                error "no flat timing of $pin to $load at a $slew ps $edge ($side)"
              }
            }
            lappend curve [list $pin_slew [expr {$arrival - $driver_delay}] [expr {$load_slew - $pin_slew}]]
          }
          set curve [lsort -real -index 0 $curve]
          puts [format "%s %s %s to %s: %s" $pin $side $edge $load \
            [join [lmap point $curve {format "%.2f ps %+.3f/%+.3f" {*}$point}] ", "]]
          dict set points $pin $side $edge $load $curve
        }
      }
    }
    incr index
  }
  return $points
}

proc along {curve slew} {
  if {$slew <= [lindex $curve 0 0]} {
    return [lrange [lindex $curve 0] 1 2]
  }
  for {set index 1} {$index < [llength $curve]} {incr index} {
    lassign [lindex $curve $index-1] x0 delay0 degradation0
    lassign [lindex $curve $index] x1 delay1 degradation1
    if {$slew <= $x1} {
      set fraction [expr {$x1 > $x0 ? ($slew - $x0) / ($x1 - $x0) : 0.0}]
      return [list [expr {$delay0 + $fraction * ($delay1 - $delay0)}] \
                [expr {$degradation0 + $fraction * ($degradation1 - $degradation0)}]]
    }
  }
  return [lrange [lindex $curve end] 1 2]
}

# Sets the clock ports to one slew and their nets to the flat timing at that
# slew.
proc clock_ports_at {slew} {
  global clock_ports boundaries assigned
  set_input_transition $slew $clock_ports
  set assigned {}
  dict for {pin sides} $boundaries {
    dict for {side edges} $sides {
      dict for {edge loads} $edges {
        dict for {load curve} $loads {
          lassign [along $curve $slew] delay degradation
          set load_slew [expr {$slew + $degradation}]
          set_assigned_delay -net -$side -$edge -from [get_ports $pin] -to [get_pins $load] $delay
          set_assigned_transition -$side -$edge $load_slew [get_pins $load]
          lappend assigned [list $load $side $edge $load_slew]
        }
      }
    }
  }
}

# An assignment that did not take leaves the ramp's slews at the loads. The
# slews are read back only after the measurements, because a pin's slew read
# first after read_spef leaves the later timing of the outputs stale.
proc check_clock_ports {} {
  global assigned
  foreach entry $assigned {
    lassign $entry load side edge load_slew
    set timed [get_property [get_pins $load] slew_${side}_$edge]
    if {abs($timed - $load_slew) > 0.01} {
      error [format "%s has a %s %s slew of %.3f ps, %.3f ps assigned" $load $side $edge $timed $load_slew]
    }
  }
}

set boundaries [dict create]
if {$routed && $clock_tree_built && $reference_cell ne ""} {
  set boundaries [boundary_points [flat_port_nets]]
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
set pins_of [dict create]
foreach check $checks {
  lassign $check index pin related
  set clocks [lmap clock [all_clocks] {
    if {$related ni [lmap source [get_property $clock sources] {get_full_name $source}]} { continue }
    set clock
  }]
  if {[llength $clocks] != 1} {
    error "[llength $clocks] clocks have their source at $related"
  }
  set clock [get_name [lindex $clocks 0]]
  dict set clock_of $index $clock
  if {![dict exists $pins_of $clock] || $pin ni [dict get $pins_of $clock]} {
    dict lappend pins_of $clock $pin
  }
}

# A pin with checks against two clocks (scan_en of a top) is timed against
# one clock at a time, and its margin is taken from paths to that clock's
# registers only.
set shared {}
set seen {}
dict for {clock pins} $pins_of {
  foreach pin $pins {
    if {$pin in $seen} {
      lappend shared $pin
    }
    lappend seen $pin
  }
}

proc use_clock {clock} {
  global pins_of shared
  dict for {other pins} $pins_of {
    if {$other ne $clock} {
      foreach pin $pins {
        if {$pin in $shared} {
          unset_input_delay -clock [get_clocks $other] [get_ports $pin]
        }
      }
    }
  }
  set_input_delay 0 -clock [get_clocks $clock] [get_ports [dict get $pins_of $clock]]
}

proc margin {pin clock type edge} {
  global shared
  set port [get_ports $pin]
  set side [expr {$type eq "hold_rising" ? "min" : "max"}]
  if {$pin in $shared} {
    set path_end [find_timing_paths -path_delay $side -${edge}_from $port -to [get_clocks $clock]]
    if {![llength $path_end]} {
      error "no $side path from a $edge at $pin to $clock"
    }
    set slack [get_property $path_end slack]
  } else {
    set slack [get_property $port slack_${side}_$edge]
  }
  if {$side eq "min"} {
    return [expr {-$slack}]
  }
  return [expr {[get_property [get_clocks $clock] period] - $slack}]
}

set tables [dict create]
dict for {clock pins} $pins_of {
  use_clock $clock
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    foreach clock_slew $clock_slews {
      clock_ports_at $clock_slew
      foreach check $checks {
        lassign $check index pin related type edge
        if {[dict get $clock_of $index] ne $clock} { continue }
        dict lappend tables $index [format %.5f [margin $pin $clock $type $edge]]
      }
      check_clock_ports
    }
  }
}

# The comparison with write_timing_model takes the ramp at the clock ports.
sta::remove_delay_slew_annotations
set_input_transition 0 $data_ports
set_input_transition [lindex $clock_slews 0] $clock_ports
foreach derate {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$derate
  set_timing_derate -late 1.0 -$derate
}
dict for {clock pins} $pins_of {
  use_clock $clock
  foreach check $checks {
    lassign $check index pin related type edge value
    if {[dict get $clock_of $index] ne $clock} { continue }
    set measured [margin $pin $clock $type $edge]
    if {abs($measured - $value) > 0.05} {
      error [format "%s %s %s against %s measures %.2f ps, write_timing_model wrote %.2f ps" $pin $type $edge $clock $measured $value]
    }
  }
}

# CLOCK TO OUTPUT
# Each output gets a late arc from its latest path and an early arc from its
# earliest path, over clock slew and load. Both are timed without derates,
# so that the level above, which derates the model's arcs by its own 0.95
# and 1.05, arrives at the block's own derated arrivals.
set loads {}
set arcs [dict create]
set pin ""
set depth 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    regexp {index_1\("([^"]+)"\)} [lindex $lines $index+2] -> values
    set loads [lmap load [split $values ,] {string trim $load}]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    if {$type in {setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} { continue }
    set clock_pin [lindex [regexp -inline {"([^"]+)"} [lindex $lines $index-1]] 1]
    if {$type ne "rising_edge" || $clock_pin ni [lmap port $clock_ports {get_full_name $port}]} {
      error "$pin has a $type arc from $clock_pin, which is not measured"
    }
    if {[dict exists $arcs $pin]} {
      error "$pin has arcs from two clocks"
    }
    dict set arcs $pin $clock_pin
  }
}
if {![llength $loads]} {
  error "the skeleton has no load index"
}

proc arrival {port side edge} {
  set path_end [find_timing_paths -path_delay $side -${edge}_to $port]
  if {![llength $path_end]} {
    error "no $side path to a $edge at [get_full_name $port]"
  }
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

# A set_load after the first timing update drops the SPEF of the port's own
# net, so the SPEF is read again at every load.
set outputs [dict keys $arcs]
set delays [dict create]
foreach load $loads {
  set_load $load [all_outputs]
  if {$routed} {
    read_spef $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
  foreach clock_slew $clock_slews {
    clock_ports_at $clock_slew
    foreach pin $outputs {
      set port [get_ports $pin]
      foreach side {max min} {
        foreach edge {rise fall} {
          dict set delays $pin $side $edge $clock_slew $load [format %.5f [arrival $port $side $edge]]
          dict set delays $pin $side ${edge}_slew $clock_slew $load [format %.5f [get_property $port slew_${side}_$edge]]
        }
      }
    }
    check_clock_ports
  }
}

proc table {indent group values} {
  global clock_slews loads
  set rows [lmap clock_slew $clock_slews {
    set row [lmap load $loads {dict get $values $clock_slew $load}]
    string cat "\"" [join $row ", "] "\""
  }]
  return [list "$indent$group\(delay_template) \{" \
    "$indent  index_1(\"[join $clock_slews {, }]\");" \
    "$indent  index_2(\"[join $loads {, }]\");" \
    "$indent  values([join $rows ", \\\n$indent         "]);" \
    "$indent\}"]
}

# LIBERTY
# The late and the early arc of an output carry the clock pin's two states
# as conditions. A reader without case analysis on that pin keeps both, so
# the latest arrival is the late arc and the earliest the early one.
set columns [llength $clock_slews]
set written {}
set pin ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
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
    lappend written "$indent  index_2(\"[join $loads {, }]\");"
    lappend written "$indent\}"
    incr index 3
    continue
  }
  if {[regexp {^(\s*)timing\(\)} $line -> indent] && [dict exists $arcs $pin]
      && [regexp {timing_type : rising_edge} [lindex $lines $index+2]]} {
    set clock_pin [dict get $arcs $pin]
    foreach side {max min} condition [list $clock_pin !$clock_pin] {
      set values [dict get $delays $pin $side]
      lappend written "${indent}timing() \{"
      lappend written "$indent  related_pin : \"$clock_pin\";"
      lappend written "$indent  timing_type : rising_edge;"
      lappend written "$indent  when : \"$condition\";"
      lappend written {*}[table "$indent  " cell_rise [dict get $values rise]]
      lappend written {*}[table "$indent  " rise_transition [dict get $values rise_slew]]
      lappend written {*}[table "$indent  " cell_fall [dict get $values fall]]
      lappend written {*}[table "$indent  " fall_transition [dict get $values fall_slew]]
      lappend written "$indent\}"
    }
    set depth 0
    while {1} {
      set text [lindex $lines $index]
      incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
      if {$depth == 0} { break }
      incr index
    }
    continue
  }
  # An output's own net in the block is already in its arcs, so the pin
  # adds no load at the level above. write_timing_model gives it the net's
  # capacitance, which was counted twice (12.8 fF on scan_out[1] of the tile).
  if {[regexp {^(\s*)capacitance : } $line -> indent] && [regexp {direction : output} [lindex $lines $index-1]]} {
    lappend written "${indent}capacitance : 0;"
    continue
  }
  if {[regexp {^(\s*)capacitance : } $line -> indent] && [regexp {direction : input} [lindex $lines $index-1][lindex $lines $index-2]]} {
    lassign [net_capacitance [get_ports $pin]] smallest largest
    foreach edge {rise fall} {
      lappend written [format "%s%s_capacitance : %.5f;" $indent $edge $largest]
      lappend written [format "%s%s_capacitance_range (%.5f, %.5f);" $indent $edge $smallest $largest]
    }
  }
  lappend written $line
}
set sink [open $views/${name}_${view}.lib w]
puts -nonewline $sink [join $written "\n"]
close $sink
