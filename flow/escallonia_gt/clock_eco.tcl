set out $::env(TOP_BUILD)
set flow $::env(TOP_FLOW)
source $::env(TOP_PLATFORM)
source $flow/hub.tcl
source $flow/clock_balance.tcl
source $flow/reroute.tcl

proc leaf_arrivals {tile_pins} {
  set arrivals [dict create]
  dict for {index pin} $tile_pins {
    dict set arrivals $index [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# The pads and the leaf that carry one tile's clock, from the column wire on.
proc leaf_chain {leaf} {
  set chain [list $leaf]
  set inst $leaf
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_tile_pad* [$driver getName]]} {
      break
    }
    set inst $driver
    set chain [linsert $chain 0 $inst]
  }
  return $chain
}

# LVT and SLVT cells of one size share their layout, so either can replace
# the other on a routed net.
proc vt_twins {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem vt]} {
    return [list ${stem}L ${stem}SL]
  }
  return [list $master]
}

# The spread, with a tenth of the RMS deviation added so that of two swaps
# that leave the spread alone the one that gathers the other pins wins.
proc spread_cost {arrivals} {
  set values [dict values $arrivals]
  set mean [mean_of $values]
  set deviation 0.0
  foreach value $values {
    set deviation [expr {$deviation + ($value - $mean) ** 2}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  return [expr {$spread + 0.1 * sqrt($deviation / [llength $values])}]
}

# On estimated wires a swapped cell leaves its nets without parasitics, so
# they are estimated again.
proc swap_cell {inst master} {
  set cell [get_cells [$inst getName]]
  replace_cell $cell $master
  foreach net [get_nets -of_objects $cell] {
    est::estimate_parasitic_net $net
  }
}

# Tries each master on the cell and keeps the one with the lowest cost.
proc best_master {inst masters cost_command} {
  set best [[$inst getMaster] getName]
  set best_cost [eval $cost_command]
  foreach master $masters {
    if {$master eq [[$inst getMaster] getName]} {
      continue
    }
    swap_cell $inst $master
    set cost [eval $cost_command]
    if {$cost < $best_cost - 0.05} {
      set best $master
      set best_cost $cost
    }
  }
  if {$best ne [[$inst getMaster] getName]} {
    swap_cell $inst $best
  }
  return $best_cost
}

# TRIM SESSION
# The latest and earliest tile pins are brought together by swapping pads
# and leaves between their LVT and SLVT twins, which leaves every wire in
# place.
if {[info exists ::env(CLOCK_TRIM)]} {
  read_db $out/6_clock_routed.odb
  foreach lib [concat $LIB_FILES $TILE_SLOW_LIB] {
    read_liberty $lib
  }
  source $PLATFORM_DIR/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $flow/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $out/6_clock_routed.spef
  set tile_leaves [tile_clock_leaves]
  set tile_pin_dict [tile_clock_pins $tile_leaves]
  set branches [hub_clock_branches]
  set tile_insertion [tile_insertion_delay [file dirname $TILE_SLOW_LIB]]
  report_clock_balance $tile_pin_dict $branches $tile_insertion "routed"

  set trim_cells {}
  dict for {index leaf} $tile_leaves {
    lappend trim_cells {*}[leaf_chain $leaf]
  }
  proc trim_cost {} {
    return [spread_cost [leaf_arrivals $::tile_pin_dict]]
  }
  set swaps 0
  for {set step 0} {$step < 64} {incr step} {
    set cost [trim_cost]
    set best ""
    foreach inst $trim_cells {
      set master [[$inst getMaster] getName]
      set twin [lsearch -inline -not -exact [vt_twins $master] $master]
      if {$twin eq ""} {
        continue
      }
      replace_cell [get_cells [$inst getName]] $twin
      set swapped [trim_cost]
      replace_cell [get_cells [$inst getName]] $master
      if {$swapped < $cost - 0.1} {
        set cost $swapped
        set best [list $inst $twin]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst twin
    puts "Clock trim: [$inst getName] becomes $twin"
    replace_cell [get_cells [$inst getName]] $twin
    incr swaps
  }
  report_clock_balance $tile_pin_dict $branches $tile_insertion "trimmed, $swaps swaps"
  write_db $out/6_clock.odb
  exit
}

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
exec openroad -threads [thread_count] -no_init -no_splash -exit $out/6_clock_extract.tcl >@ stdout 2>@ stderr
read_spef $out/6_clock_before.spef
set block [ord::get_db_block]
# The incremental global route gives the rerouted nets their guides under
# the routed top's own rules (groute.tcl): clock nets on M4 to M7 and less
# capacity on M2 and M3. With them the fourth build's reroute left the same
# 287 markers as with signal layers alone, so they are not what held them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

set tile_leaves [tile_clock_leaves]
set tile_pin_dict [tile_clock_pins $tile_leaves]
set hub_root [hub_clock_root]
set branches [hub_clock_branches]
set tile_insertion [tile_insertion_delay [file dirname $TILE_SLOW_LIB]]
report_clock_balance $tile_pin_dict $branches $tile_insertion "extracted"

# PADS
# Each branch gets as many pads as its lag behind the latest holds, and the
# hub's root is then delayed or hastened by whole pads to meet the tiles'
# registers. The hub's pads drive short nets, so their count is reckoned
# once on the extracted arrivals. The tile leaves start from the same count
# and are planned further below.
set pad_delay $clock_pad_delay

set leaf_arrival [leaf_arrivals $tile_pin_dict]
set leaf_target [tcl::mathfunc::max {*}[dict values $leaf_arrival]]
set leaf_pads [dict create]
dict for {index arrival} $leaf_arrival {
  dict set leaf_pads $index [pads_for [expr {$leaf_target - $arrival}]]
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

# EDITS
# Every cell that exists now is locked, so that only the pads move.
hold_clock_nets 0
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# TILE PADS
# A pad adds 23 to 30 ps at SS, not the nominal 25, because its delay
# depends on the slew of the column wire ahead of it and on its load, and it
# takes the leaf's load off that wire. The leaves are therefore planned on
# estimated wires: the change that the estimate shows at a tile pin is added
# to its extracted arrival. The estimate replaces the extracted parasitics,
# so the hub's arrivals were read above.
estimate_parasitics -placement
set leaf_estimate [leaf_arrivals $tile_pin_dict]
proc predicted_leaf {index} {
  global leaf_arrival leaf_estimate tile_pin_dict
  return [expr {[dict get $leaf_arrival $index] - [dict get $leaf_estimate $index]
    + [get_property [dict get $tile_pin_dict $index] arrival_max_rise]}]
}
proc leaf_error {index} {
  return [expr {abs([predicted_leaf $index] - $::leaf_target)}]
}

dict for {index count} $leaf_pads {
  set leaf [dict get $tile_leaves $index]
  for {set pad 0} {$pad < $count} {incr pad} {
    clock_pad [get_pins [$leaf getName]/A] [inst_location $leaf] clock_tile_pad$index
  }
}

# A leaf that is still early by a quarter pad gets one more, because the
# choice of cell below can only make a pad faster.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {index leaf} $tile_leaves {
    if {[predicted_leaf $index] < $leaf_target - $pad_delay / 4} {
      clock_pad [get_pins [$leaf getName]/A] [inst_location $leaf] clock_tile_pad$index
      dict incr leaf_pads $index
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}

# PAD CELLS
# Each new pad then takes the buffer that brings its tile pin closest to
# the target, in steps of 2 to 5 ps. The leaf and any older pad keep their
# place and may only change threshold voltage. BUFx4 (LVT) is the slowest
# buffer of the list.
set pad_cells {}
foreach size {BUFx4 BUFx2 BUFx5 BUFx8 BUFx3 BUFx4f BUFx6f} {
  foreach vt {L SL} {
    lappend pad_cells ${size}_ASAP7_75t_$vt
  }
}
for {set sweep 0} {$sweep < 2} {incr sweep} {
  dict for {index leaf} $tile_leaves {
    foreach inst [leaf_chain $leaf] {
      if {[dict exists $places [$inst getName]]} {
        set masters [vt_twins [[$inst getMaster] getName]]
      } else {
        set masters $pad_cells
      }
      best_master $inst $masters [list leaf_error $index]
    }
  }
}
estimate_parasitics -placement
set predicted_leaves [lmap index [dict keys $tile_leaves] {predicted_leaf $index}]

# HUB DELAY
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
global_connect

# REROUTE
# The top is routed again as a whole, from a new global route under
# groute.tcl's rules and with route.tcl's antenna repair. The fourth build
# first rerouted only the 75 nets whose pins had changed or whose cells had
# moved, with guides from an incremental global route. That reroute stopped
# on a tile pin without an access point in every run (DRT-1231 on
# bc_data[12] of tile 6, about 15 minutes each time), and ended with 287
# markers that three rounds of routing their 138 nets again did not move:
# 22 shorts where the new guides put clock_tile_group3_out in the one gcell
# column of the east channel (x = 483.4 to 483.9 um) in which
# clock_tile_east_out keeps its M5 wire (the routed top had it 0.7 um
# further east), and 200 spacing markers of clock nets against the rails
# beside the hub's clock buffers, which kept them with the tree builder's
# double-spacing rule and without it. The routed top's own route ended with
# no marker.
set nets_routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr nets_routed
  }
}
puts "Clock pads: [dict size $moved] cells new or moved; $nets_routed nets lose their wires and the top is routed again"
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $out/reports/6_clock_congestion.rpt
repair_antennas -jumper_only -iterations 3
check_antennas
route_clean $out/reports/6_clock_drc.rpt "Clock pads" -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/reports/6_clock_antenna.rpt
hold_clock_nets 1

# TRIM
# The reroute still moves each tile pin by a few ps. The routed top is
# extracted again and trimmed in a session of its own, which sees the
# extracted wires only.
write_db $out/6_clock_routed.odb
set extract [open $out/6_clock_extract.tcl w]
puts $extract "read_db $out/6_clock_routed.odb"
puts $extract "extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules"
puts $extract "write_spef $out/6_clock_routed.spef"
close $extract
exec openroad -threads [thread_count] -no_init -no_splash -exit $out/6_clock_extract.tcl >@ stdout 2>@ stderr
exec env CLOCK_TRIM=1 openroad -threads [thread_count] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
file delete $out/6_clock_routed.odb
