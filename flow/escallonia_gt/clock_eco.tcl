set out $::env(TOP_BUILD)
set flow $::env(TOP_FLOW)
source $::env(TOP_PLATFORM)
source $flow/hub.tcl
source $flow/clock_balance.tcl

# DATABASE, CORNER AND PARASITICS
# The trees are balanced at SS, the corner at which the tile's view states
# its insertion delay.
read_db $out/6_route.odb
foreach lib [concat $LIB_FILES $TILE_SLOW_LIB] {
  read_liberty $lib
}
source $PLATFORM_DIR/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow/func.sdc
set_propagated_clock [all_clocks]
# Extraction drops the router's patches from the wires it reads, and the
# route that followed it here found 1.1 million markers (DRT-0206), so the
# routed top is extracted in a session of its own. Extraction alone
# annotates no timing: the parasitics come back through a SPEF.
set extract [open $out/6_clock_extract.tcl w]
puts $extract "read_db $out/6_route.odb"
puts $extract "extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules"
puts $extract "write_spef $out/6_clock_before.spef"
close $extract
exec openroad -no_init -no_splash -exit $out/6_clock_extract.tcl >@ stdout 2>@ stderr
read_spef $out/6_clock_before.spef
set block [ord::get_db_block]
set_routing_layers -signal M2-M7

set tile_leaves [tile_clock_leaves]
set tile_pin_dict [tile_clock_pins $tile_leaves]
set hub_root [hub_clock_root]
set branches [hub_clock_branches]
set tile_insertion [tile_insertion_delay [file dirname $TILE_SLOW_LIB]]
report_clock_balance $tile_pin_dict $branches $tile_insertion "extracted"

# PADS
# Each branch gets as many pads as its lag behind the latest holds, and the
# hub's root is then delayed or hastened
# by whole pads to meet the tiles' registers. The pads' own nets are short,
# so the count is reckoned once on the extracted arrivals.
set pad_delay $clock_pad_delay

set leaf_arrival [dict create]
dict for {index pin} $tile_pin_dict {
  dict set leaf_arrival $index [get_property $pin arrival_max_rise]
}
set leaf_target [tcl::mathfunc::max {*}[dict values $leaf_arrival]]
set leaf_pads [dict create]
set predicted_leaves {}
dict for {index arrival} $leaf_arrival {
  set count [pads_for [expr {$leaf_target - $arrival}]]
  dict set leaf_pads $index $count
  lappend predicted_leaves [expr {$arrival + $count * $pad_delay}]
}

set branch_arrival [dict create]
dict for {root pins} $branches {
  dict set branch_arrival $root [arrival_of $pins]
}
set branch_target [tcl::mathfunc::max {*}[dict values $branch_arrival]]
set branch_pads [dict create]
set weighted 0.0
set registers 0
dict for {root arrival} $branch_arrival {
  set count [pads_for [expr {$branch_target - $arrival}]]
  dict set branch_pads $root $count
  set size [llength [dict get $branches $root]]
  set weighted [expr {$weighted + $size * ($arrival + $count * $pad_delay)}]
  incr registers $size
}
set predicted_hub [expr {$weighted / $registers}]
set predicted_tiles [expr {[mean_of $predicted_leaves] + $tile_insertion}]
set hub_gap [expr {$predicted_tiles - $predicted_hub}]
set hub_pads [expr {$hub_gap >= 0 ? [pads_for $hub_gap] : -[pads_for [expr {-$hub_gap}]]}]

set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match clock_hub_delay* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {$hub_pads < 0 && -$hub_pads > [llength $delay_buffers]} {
  error "the hub is [format %.1f [expr {-$hub_gap}]] ps late and has [llength $delay_buffers] delay buffers to remove"
}

# EDITS
# Every cell that exists now is locked, so that only the pads move.
global_route -start_incremental
hold_clock_nets 0
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
detailed_placement

dict for {index count} $leaf_pads {
  set leaf [dict get $tile_leaves $index]
  for {set pad 0} {$pad < $count} {incr pad} {
    clock_pad [get_pins [$leaf getName]/A] [inst_location $leaf] clock_tile_pad$index
  }
}
dict for {root count} $branch_pads {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $root]]
  for {set pad 0} {$pad < $count} {incr pad} {
    clock_pad $root [inst_location $inst] clock_hub_pad
  }
}
if {$hub_pads > 0} {
  for {set pad 0} {$pad < $hub_pads} {incr pad} {
    clock_pad [get_pins [$hub_root getName]/A] [inst_location $hub_root] clock_hub_delay
  }
} elseif {$hub_pads < 0} {
  remove_buffers {*}[lrange $delay_buffers 0 [expr {-$hub_pads - 1}]]
}
puts [format "Clock pads: %d at tile leaves, %d at hub branches, %d ahead of the hub's root" \
  [::tcl::mathop::+ 0 {*}[dict values $leaf_pads]] [::tcl::mathop::+ 0 {*}[dict values $branch_pads]] $hub_pads]
puts [format "Clock balance, predicted: tile pins %.1f to %.1f ps, hub registers %.1f ps, tile registers %.1f ps" \
  [tcl::mathfunc::min {*}$predicted_leaves] [tcl::mathfunc::max {*}$predicted_leaves] \
  [expr {$predicted_hub + $pad_delay * $hub_pads}] $predicted_tiles]

join_hub
detailed_placement
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
    dict set moved $name 1
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
hold_clock_nets 1
global_connect

# REROUTE
# A net whose pins changed, or that reaches a new or moved cell, loses its
# wires and is routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  set changed [expr {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [lindex $pin 0]]} {
      set changed 1
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "Clock pads: [dict size $moved] cells new or moved, $touched nets to route again"
global_route -end_incremental

# The router can stop on a pin of an untouched net that has lost its access
# point next to a new cell (DRT-1231). That net loses its wires too, and the
# route starts again.
for {set attempt 1} {$touched > 0} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $out/reports/6_clock_drc.rpt -droute_end_iter 64 -verbose 1} message]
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
  puts "Clock pads: [$net getName] loses its wires for $pin (attempt $attempt)"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_db $out/6_clock.odb
