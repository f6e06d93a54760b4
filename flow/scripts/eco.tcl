# ECO ON THE ROUTED DATABASE
# Mends the last setup, hold and electrical misses of a routed level with its
# extracted parasitics: the repairs place new or resized cells, every other
# cell stays locked, the touched nets lose their wires and are routed again.
set out $::env(ECO_BUILD)
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_final"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "7_eco"}]
source $::env(ECO_PLATFORM)
source flow/scripts/reports.tcl
source flow/scripts/scan_enable.tcl
source flow/scripts/cell_mix.tcl
source flow/scripts/port_buffers.tcl

# EXTRACTED SLEWS
# repair_design judges a net by wire-load estimates (EST-0027), so a slew
# that only the extracted wires show is left. Its driver is sized up within
# its Vt until every pin is a margin under the kit's 320 ps limit at SS.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
proc slew_violators {margin} {
  set_max_transition [expr {320.0 * (1.0 - $margin / 100.0)}] [current_design]
  utl::redirectStringBegin
  report_check_types -max_slew -violators -corner slow
  set report [utl::redirectStringEnd]
  set_max_transition 320.0 [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Sizes are told by the kit's names: FUNCTIONx<drive>[f]_ASAP7_75t_<Vt>.
proc next_drive {cell} {
  if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} [get_name $cell] -> function vt]} {
    return ""
  }
  set library [get_name [get_property $cell library]]
  set area [get_property $cell area]
  set best ""
  foreach candidate [get_lib_cells $library/${function}x*_ASAP7_75t_$vt] {
    set name [get_name $candidate]
    if {![regexp "^${function}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name]} {
      continue
    }
    set barred 0
    foreach pattern $::env(ECO_DONT_USE) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set candidate_area [get_property $candidate area]
    if {!$barred && $candidate_area > $area && ($best eq "" || $candidate_area < [get_property $best area])} {
      set best $candidate
    }
  }
  return $best
}

proc repair_extracted_slews {margin} {
  for {set round 0} {$round < 4} {incr round} {
    set drivers [dict create]
    foreach name [slew_violators $margin] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      if {$pin eq ""} {
        error "ECO: no pin $name"
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set inst [get_cells -of_objects $driver]
        if {[get_property $inst ref_name] ne "gt_tile" && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
          dict set drivers [get_full_name $inst] $inst
        }
      }
    }
    set resized 0
    dict for {name inst} $drivers {
      set cell [next_drive [get_lib_cells -of_objects $inst]]
      if {$cell ne ""} {
        puts "ECO: $name [get_property $inst ref_name] -> [get_name $cell] for its extracted slew"
        replace_cell $inst $cell
        incr resized
      }
    }
    if {$resized == 0} {
      break
    }
  }
  set left [slew_violators $margin]
  puts "ECO: [llength $left] pins over the slew margin of $margin% after sizing"
}

# DATABASE, CORNERS, PARASITICS AND CONSTRAINTS
define_corners slow fast
read_db $out/$from.odb
foreach lib [concat $LIB_FILES $::env(ECO_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $BC_NLDM_LIB_FILES $::env(ECO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
source $PLATFORM_DIR/setRC.tcl
read_spef -corner slow $out/$from.spef
read_spef -corner fast $out/$from.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_LAYERS)

report_stage_timing $out/reports/${to}_before.txt

# A later round works only where the last one left a miss at some corner.
if {[info exists ::env(ECO_WHEN_FAILING)] && [worst_slack -min] >= 0 && [slew_violators 0] eq ""} {
  puts "ECO: no hold or slew miss, $from is kept as $to"
  write_db $out/$to.odb
  write_def $out/$to.def
  file copy -force $out/$from.v $out/$to.v
  file copy -force $out/$from.spef $out/$to.spef
  exit
}

# REPAIRS
# Cells that exist now are locked, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set nets_before [$net getName] [lsort $pins]
}

buffer_unbuffered_outputs $block BUFx4_ASAP7_75t_L *
repair_design
repair_extracted_slews $slew_margin
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
set buffer_percent [expr {[info exists ::env(ECO_MAX_BUFFER_PERCENT)] ? $::env(ECO_MAX_BUFFER_PERCENT) : 5}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $buffer_percent

foreach inst $locked {
  if {[dict get $places [$inst getName]] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# A net whose pins changed, or whose cells moved or changed size, loses its
# wires and is routed again; the rest keep theirs.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  set changed 0
  foreach iterm [$net getITerms] {
    set inst [[$iterm getInst] getName]
    lappend pins $inst/[[$iterm getMTerm] getName]
    if {[dict exists $moved $inst]} {
      set changed 1
    }
  }
  set name [$net getName]
  if {$changed || ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "ECO: [dict size $moved] cells new, moved or resized, $touched nets to route again"
global_route -end_incremental

# Nothing is routed when no net was touched. The router can stop on a pin of
# an untouched net that has lost its access point next to a new cell
# (DRT-1231). That net loses its wires too, and the route starts again.
for {set attempt 1} {$touched > 0} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $out/reports/${to}_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::redirectStringEnd]
  puts -nonewline $route_log
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error "detailed route: $message"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "detailed route: no net on $pin"
  }
  set net [$iterm getNet]
  puts "ECO: [$net getName] loses its wires for $pin (attempt $attempt)"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# FILL
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/$to.odb
write_def $out/$to.def

# RESULTS
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $out/$to.spef
read_spef -corner slow $out/$to.spef
read_spef -corner fast $out/$to.spef
report_cell_mix $block
report_stage_timing $out/reports/${to}_after.txt
set physical_only [concat $fill_cells TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL]
write_verilog -remove_cells $physical_only $out/$to.v
