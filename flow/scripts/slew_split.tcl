# SPLITTING LONG WIRES
# A pin that is still over the slew margin at SS once its driver is at its
# largest size, or behind a driver that may not change (a tile's output), is
# at the end of a wire whose own resistance and capacitance make the slew.
# Sizing cannot mend that. A buffer halfway between the driver and the pin
# splits the wire, and each half has about a quarter of the wire's delay.
# The top routes over the tiles on M7, so the halfway point may lie over a
# tile: the buffer then goes to the point of the line nearest the middle that
# is not, which for a straight wire is the nearest channel. Behind a tile's
# output the weak part is the tile's own driver, so the buffer goes beside
# that pin, and the legalizer moves it off the tile to the nearest free site.
# Needs slew_violators of flow/scripts/eco.tcl.

# A pin as the timer names it, plain or with its bus brackets escaped.
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    error "ECO: no pin $name"
  }
  return $pin
}

# The centre of a pin's shapes, or of a port's if port is 1, in um.
proc pin_centre {pin {port 0}} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  if {$port} {
    set box [[sta::sta_to_db_port $pin] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] \
              [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}

# The outlines of the hardened blocks (the tiles), in um.
proc block_boxes {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
                          [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
    }
  }
  return $boxes
}

proc over_block {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The point of the straight line from (x0, y0) to (x1, y1) nearest its middle
# that does not lie over a block, in steps of 0.5 um.
proc free_point {boxes x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int($length / 0.5))}]
  for {set k 0} {$k <= $steps / 2} {incr k} {
    foreach t [list [expr {0.5 - double($k) / $steps}] [expr {0.5 + double($k) / $steps}]] {
      set x [expr {$x0 + $t * ($x1 - $x0)}]
      set y [expr {$y0 + $t * ($y1 - $y0)}]
      if {![over_block $boxes $x $y]} {
        return [list $x $y]
      }
    }
  }
  return [list $x0 $y0]
}

proc split_long_wires {margin {cell BUFx12f_ASAP7_75t_L}} {
  set loads [dict create]
  set nets [dict create]
  foreach name [slew_violators $margin] {
    set pin [find_pin $name]
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      puts "ECO: $name is a clock pin and is not split"
      continue
    }
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    dict set nets $key $net
    dict lappend loads $key $pin
  }
  set boxes [block_boxes]
  set split 0
  dict for {key net} $nets {
    if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
      puts "ECO: $key is dont_touch and is not split"
      continue
    }
    set port 0
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$drivers eq ""} {
      set port 1
      set drivers [get_ports -quiet -of_objects $net -filter "direction==input"]
    }
    if {[llength $drivers] != 1} {
      puts "ECO: $key has [llength $drivers] drivers and is not split"
      continue
    }
    set pins [dict get $loads $key]
    set driver [lindex $drivers 0]
    lassign [pin_centre $driver $port] x0 y0
    set x1 0.0
    set y1 0.0
    foreach pin $pins {
      lassign [pin_centre $pin] x y
      set x1 [expr {$x1 + $x / [llength $pins]}]
      set y1 [expr {$y1 + $y / [llength $pins]}]
    }
    if {!$port && [[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isBlock]} {
      set x $x0
      set y $y0
      set where "beside the tile's output"
    } else {
      lassign [free_point $boxes $x0 $y0 $x1 $y1] x y
      set where [format "at %.0f%% of the way" [expr {100.0 * (abs($x - $x0) + abs($y - $y0)) / max(0.001, abs($x1 - $x0) + abs($y1 - $y0))}]]
    }
    incr split
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name eco_split_$split -net_name eco_split_net_$split
    puts [format "ECO: %s split %s, (%.1f, %.1f) um, driver at (%.1f, %.1f), %d pins at (%.1f, %.1f)" \
            $key $where $x $y $x0 $y0 [llength $pins] $x1 $y1]
  }
  puts "ECO: $split nets split for their extracted slew"
}
