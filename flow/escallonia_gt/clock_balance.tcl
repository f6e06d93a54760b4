# CLOCK BALANCE
# Delay buffers are added ahead of each early branch: a tile leaf of the
# H-tree, a group of hub registers behind one clock gate or behind the
# ungated root, and the hub's tree as a whole against the tiles.
set clock_pad_cell BUFx4_ASAP7_75t_L
set clock_pad_count 0

# A pad adds about 25 ps at SS. A lag is mended by the whole pads that it
# holds, rounded to the nearest.
set clock_pad_delay 25.0
proc pads_for {lag} {
  return [expr {int(floor(($lag + $::clock_pad_delay / 2) / $::clock_pad_delay))}]
}

# A pad's net is named apart from the pad, since a SPEF reader takes a net
# node named like an instance for that instance's pin (STA-1652).
proc clock_pad {load_pin location name} {
  set net_name [get_full_name [get_nets -of_objects $load_pin]]
  insert_buffer -net $net_name -load_pins $load_pin -buffer_cell $::clock_pad_cell \
    -location $location -buffer_name ${name}_$::clock_pad_count -net_name ${name}_net_$::clock_pad_count
  incr ::clock_pad_count
}

proc inst_location {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc mean_of {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# The cell that starts a register's clock branch: a clock gate, the ungated
# root buffer, or "" when the walk reaches the port or the hub's root.
proc clock_branch_root {pin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]] || [string match clock_hub_free* [get_full_name $cell]]} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}

# Hub register clock pins by branch root, as a dict of the root's clock
# input pin to the register pins.
proc hub_clock_branches {} {
  set branches [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "gt_tile"} {
      continue
    }
    set root [clock_branch_root $pin]
    if {$root eq ""} {
      error "no clock gate or ungated root above [get_full_name $pin]"
    }
    dict lappend branches [branch_input $root] $pin
  }
  return $branches
}

proc branch_input {cell} {
  set name [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "no $name pin on [get_full_name $cell]"
}

# Arrival is the mean of the early and late rising edge, as the clock report
# and flat timing take it, so the SDC's derates do not count as insertion.
proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc arrival_of {pins} {
  return [mean_of [lmap pin $pins {clock_arrival $pin}]]
}

# Pads are added in rounds, at most one a branch a round, until no branch is
# early by more than the tolerance, about half a pad's delay. The targets
# are fixed before the first round, so that a pad that overshoots does not
# move them. The leaves go to the latest tile pin and the hub's branches to
# the latest branch, and then the hub as a whole goes to the tiles'
# registers. refresh is the command that brings the parasitics up to date
# after a round.
proc balance_clocks {tile_leaves tile_pins branches hub_root tile_insertion tolerance refresh} {
  set leaf_target [tcl::mathfunc::max {*}[lmap pin [dict values $tile_pins] {clock_arrival $pin}]]
  set branch_target [tcl::mathfunc::max {*}[lmap pins [dict values $branches] {arrival_of $pins}]]
  set hub_pins [concat {*}[dict values $branches]]
  for {set round 0} {$round < 16} {incr round} {
    set added 0
    set hub_delayed 0
    dict for {index pin} $tile_pins {
      if {[clock_arrival $pin] < $leaf_target - $tolerance} {
        set leaf [dict get $tile_leaves $index]
        clock_pad [get_pins [$leaf getName]/A] [inst_location $leaf] clock_tile_pad$index
        incr added
      }
    }
    dict for {root pins} $branches {
      if {[arrival_of $pins] < $branch_target - $tolerance} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $root]]
        clock_pad $root [inst_location $inst] clock_hub_pad
        incr added
      }
    }
    # A delay buffer ahead of the hub's root adds about 25 ps at SS, so a
    # round adds as many as the gap holds whole.
    if {$added == 0} {
      set tile_registers [expr {[arrival_of [dict values $tile_pins]] + $tile_insertion}]
      set gap [expr {$tile_registers - [arrival_of $hub_pins]}]
      if {$gap > $tolerance} {
        set hub_delayed [expr {max(1, int($gap / 25.0))}]
        for {set step 0} {$step < $hub_delayed} {incr step} {
          clock_pad [get_pins [$hub_root getName]/A] [inst_location $hub_root] clock_hub_delay
        }
        incr added $hub_delayed
      }
    }
    if {$added == 0} {
      break
    }
    eval $refresh
    report_clock_balance $tile_pins $branches $tile_insertion "round $round, $added pads[expr {$hub_delayed ? ", $hub_delayed ahead of the hub" : ""}]"
  }
  if {$round == 16} {
    error "clock balance did not converge in 16 rounds"
  }
  return $::clock_pad_count
}

proc report_clock_balance {tile_pins branches tile_insertion label} {
  set leaves [lmap pin [dict values $tile_pins] {clock_arrival $pin}]
  set groups [lmap pins [dict values $branches] {arrival_of $pins}]
  set tile_registers [expr {[mean_of $leaves] + $tile_insertion}]
  set hub_registers [arrival_of [concat {*}[dict values $branches]]]
  puts [format "Clock balance, %s: tile pins %.1f to %.1f ps, hub branches %.1f to %.1f ps, hub registers %.1f ps, tile registers %.1f ps" \
    $label [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves] \
    [tcl::mathfunc::min {*}$groups] [tcl::mathfunc::max {*}$groups] $hub_registers $tile_registers]
}

# Nets of the hand-built trees are held against repair, which would buffer
# the long branches of the H-tree as plain wires.
proc hand_built_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tile_* [$inst getName]] || [string match clock_hub_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc hold_clock_nets {flag} {
  set count 0
  foreach net [hand_built_clock_nets] {
    if {$flag} {
      $net setDoNotTouch 1
    } else {
      $net setDoNotTouch 0
    }
    incr count
  }
  puts "Clock nets [expr {$flag ? "held" : "released"}]: $count"
}

# The H-tree's leaves and the tile clock pins that they drive, by tile index.
proc tile_clock_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_tile_leaf(\d+)$} [$inst getName] -> index]} {
      dict set leaves $index $inst
    }
  }
  if {[dict size $leaves] != 16} {
    error "found [dict size $leaves] tile clock leaves, not 16"
  }
  return $leaves
}

proc tile_clock_pins {leaves} {
  set pins [dict create]
  foreach index [dict keys $leaves] {
    set pin [get_pins "g_tile\\\[$index\\\].u_tile/core_clk"]
    if {[llength $pin] != 1} {
      error "no clock pin on tile $index"
    }
    dict set pins $index $pin
  }
  return $pins
}

# insert_buffer appends a number to the name that it is given.
proc inserted_inst {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}\\d*\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "found [llength $found] instances named $prefix"
  }
  return [lindex $found 0]
}

proc hub_clock_root {} {
  return [inserted_inst clock_hub_root]
}

# The tile's mean register arrival from its clock pin, from its SS view.
proc tile_insertion_delay {view_folder} {
  set source [open $view_folder/gt_tile_ss_clock.txt]
  set text [read $source]
  close $source
  if {![regexp {core_clk\s+([-0-9.]+)} $text -> delay]} {
    error "no core_clk arrival in $view_folder/gt_tile_ss_clock.txt"
  }
  return $delay
}
