# ECO ON THE ROUTED DATABASE
# Mends the last setup, hold and electrical misses of a routed level with its
# extracted parasitics: the repairs place new or resized cells, every other
# cell stays locked, the touched nets lose their wires and are routed again.
set out $::env(ECO_BUILD)
source $::env(ECO_PLATFORM)
source flow/scripts/reports.tcl
source flow/scripts/scan_enable.tcl
source flow/scripts/cell_mix.tcl
source flow/scripts/port_buffers.tcl

# DATABASE, CORNERS, PARASITICS AND CONSTRAINTS
define_corners slow fast
read_db $out/6_final.odb
foreach lib [concat $LIB_FILES $::env(ECO_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $BC_NLDM_LIB_FILES $::env(ECO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
source $PLATFORM_DIR/setRC.tcl
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_LAYERS)

report_stage_timing $out/reports/7_eco_before.txt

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
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5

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
  set failed [catch {detailed_route -output_drc $out/reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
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
write_db $out/7_eco.odb
write_def $out/7_eco.def

# RESULTS
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $out/7_eco.spef
read_spef -corner slow $out/7_eco.spef
read_spef -corner fast $out/7_eco.spef
report_cell_mix $block
report_stage_timing $out/reports/7_eco_after.txt
set physical_only [concat $fill_cells TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL]
write_verilog -remove_cells $physical_only $out/7_eco.v
