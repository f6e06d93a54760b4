# RELEASE 1.1'S CELLS STAY AS THEY ARE (the tile's second timing round)
# The splice routes the tile again, so release 1.1's own nets get new wires
# and some get new slews. In the second complete build the first round
# sized two of release 1.1's cells up for their extracted slews (_31089_
# NOR2x1 to NOR2x2 and _46080_ INVx1 to INVx2), and its legaliser moved both,
# by 0.108 um and by 0.648 um and a row; signoff's frozen placement failed on
# them. The change moves no placed cell of release 1.1.
#
# So the second round:
# * right after its incremental global route starts, puts every cell of
#   release 1.1 whose place or orientation differs from release 1.1's final
#   DEF (ECO_KEEP_DEF) back with its master, place and orientation there,
#   and strips the wires of its nets, which the round routes again (a cell
#   sized in place, as _31992_ was, stays sized);
# * sizes no cell of release 1.1 for an extracted slew (replace_cell in
#   flow/scripts/eco.tcl's repair_extracted_slews), and before its timing
#   repairs puts a buffer ahead of the pins over the slew margin on each
#   net whose driver it does not size (release 1.1's cells, and scan flops,
#   which have no size to go to): insert_buffer -load_pins at their centre,
#   legalised by the round's detailed_placement with its other new cells
#   and routed with them;
# * lets the legaliser move the ECO's own cells that stand where a cell of
#   release 1.1 went back (in that build, the first round's slew buffer
#   load_slew4696 on _46080_'s place), and stops the stage if any cell of
#   release 1.1 stands elsewhere than in release 1.1's DEF once legalised.
#   ECO_KEEP_DEF: release 1.1's final tile DEF
#   ECO_SLEW_BUFFER: the slew buffer's cell (default BUFx4_ASAP7_75t_L)

# DEF's orientations by the database's names.
set ::def_orients [dict create N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90]

proc release_components {path} {
  set f [open $path]
  set inside 0
  set places [dict create]
  set read 0
  while {[gets $f line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)} $line -> count]} {
      set inside 1
      continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
      break
    }
    if {!$inside || ![regexp {^\s*-\s} $line]} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+(\S+)\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;\s*$} $line -> name master source x y orient]} {
      close $f
      error "keep places: unparsed component line in $path: $line"
    }
    incr read
    # Fill (SOURCE DIST) is placed again over the whole tile by every stage.
    if {$source eq "DIST"} {
      continue
    }
    if {![dict exists $::def_orients $orient]} {
      close $f
      error "keep places: orientation $orient of $name in $path"
    }
    dict set places $name [list $master $x $y [dict get $::def_orients $orient]]
  }
  close $f
  if {![info exists count] || $read != $count} {
    error "keep places: $read components read from $path, which declares [expr {[info exists count] ? $count : {none}}]"
  }
  return $places
}

set ::keep_release [release_components $::env(ECO_KEEP_DEF)]
set ::keep_displaced {}

proc restore_release_places {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set restored 0
  set ::keep_back {}
  set stripped [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::keep_release $name]} {
      continue
    }
    incr cells
    lassign [dict get $::keep_release $name] master x y orient
    set location [$inst getLocation]
    if {[lindex $location 0] != $x || [lindex $location 1] != $y || [$inst getOrient] ne $orient} {
      set was "[[$inst getMaster] getName] at [lindex $location 0] [lindex $location 1] [$inst getOrient]"
      set master_object [$db findMaster $master]
      if {$master_object eq "NULL"} {
        error "keep places: no master $master for $name"
      }
      if {[[$inst getMaster] getName] ne $master && ![$inst swapMaster $master_object]} {
        error "keep places: $name cannot take $master again"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set stripped [$net getName] $net
        }
      }
      puts "keep places: $name back to $master at $x $y $orient (was $was)"
      lappend ::keep_back $inst
      incr restored
    }
  }
  # Cells of the ECO that stand where a cell went back lose their lock for
  # the round's legalisation (detailed_placement below).
  set ::keep_displaced {}
  foreach inst [$block getInsts] {
    if {[dict exists $::keep_release [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    foreach back $::keep_back {
      set other [$back getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        lappend ::keep_displaced $inst
        puts "keep places: [$inst getName] stands where [$back getName] went back, and is placed again"
        break
      }
    }
  }
  dict for {name net} $stripped {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$cells != [dict size $::keep_release]} {
    error "keep places: $cells of release 1.1's [dict size $::keep_release] cells in the database"
  }
  puts "keep places: $restored cells of release 1.1 put back, [dict size $stripped] nets lose their wires"
}

proc buffer_unsizable_slews {margin} {
  set cell [expr {[info exists ::env(ECO_SLEW_BUFFER)] ? $::env(ECO_SLEW_BUFFER) : "BUFx4_ASAP7_75t_L"}]
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq ""} {
    error "keep places: no buffer cell $cell"
  }
  set groups [dict create]
  foreach name [slew_violators $margin] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set inst [get_cells -of_objects $drivers]
    if {![dict exists $::keep_release [get_full_name $inst]] && [next_drive [get_lib_cells -of_objects $inst]] ne ""} {
      continue
    }
    dict lappend groups [get_full_name $net] $pin
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  dict for {net_name pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $pins] / $unit}]
    set y [expr {$y / [llength $pins] / $unit}]
    incr added
    insert_buffer -buffer_cell $cell -net $net_name -load_pins [lmap pin $pins {get_full_name $pin}] \
      -location [list $x $y] -buffer_name eco_slew_buf_$added -net_name eco_slew_net_$added
    puts "keep places: $net_name: [llength $pins] pins over the slew margin behind eco_slew_buf_$added ($cell)"
  }
  puts "keep places: $added slew buffers on nets whose driver is not sized"
}

rename ::global_route ::keep_global_route_plain
proc ::global_route {args} {
  ::keep_global_route_plain {*}$args
  if {"-start_incremental" in $args} {
    restore_release_places
  }
}
rename ::replace_cell ::keep_replace_cell_plain
proc ::replace_cell {inst cell} {
  if {[dict exists $::keep_release [get_full_name $inst]]} {
    puts "keep places: [get_full_name $inst] of release 1.1 keeps its size"
    return
  }
  ::keep_replace_cell_plain $inst $cell
}
set ::keep_buffered 0
rename ::repair_timing ::keep_repair_timing_plain
proc ::repair_timing {args} {
  if {!$::keep_buffered} {
    set ::keep_buffered 1
    buffer_unsizable_slews $::slew_margin
  }
  ::keep_repair_timing_plain {*}$args
}
rename ::detailed_placement ::keep_detailed_placement_plain
proc ::detailed_placement {args} {
  foreach inst $::keep_displaced {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  ::keep_detailed_placement_plain {*}$args
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::keep_release $name]} {
      lassign [dict get $::keep_release $name] master x y orient
      lassign [$inst getLocation] ix iy
      if {$ix != $x || $iy != $y || [$inst getOrient] ne $orient} {
        lappend moved "$name at $ix $iy [$inst getOrient], release 1.1's at $x $y $orient"
      }
    }
  }
  if {[llength $moved] > 0} {
    error "keep places: [llength $moved] cells of release 1.1 moved: [join [lrange $moved 0 9] {; }]"
  }
  puts "keep places: every cell of release 1.1 stands where release 1.1's DEF has it"
}
