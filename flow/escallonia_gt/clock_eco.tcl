set out $::env(TOP_BUILD)
set flow $::env(TOP_FLOW)
source $::env(TOP_PLATFORM)
source $flow/hub.tcl
source $flow/clock_balance.tcl
source $flow/reroute.tcl

proc leaf_arrivals {tile_pins} {
  set arrivals [dict create]
  dict for {index pin} $tile_pins {
    dict set arrivals $index [clock_arrival $pin]
  }
  return $arrivals
}

# The pads and the leaf that carry one tile's clock, from the column wire on
# to the tile pin: the tree stage's pads ahead of the leaf, the leaf, and
# the balance's pads behind it.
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
  set inst $leaf
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match clock_tile_pad* [[lindex $loads 0] getName]]} {
      break
    }
    set inst [lindex $loads 0]
    lappend chain $inst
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

# TILE PADS
# A tile's pads go behind its leaf, between the leaf and the tile pin, so
# that the H-tree's nets keep their wires. With the pads ahead of the leaf
# the reroute took up the group nets, up to 224 um long, and the fourth
# build's incremental global route put clock_tile_group3_out into the gcell
# column where clock_tile_east_out keeps its M5 wire (13 shorts that no
# round of routing moved); routing the whole top again instead made the
# H-tree's wires 7 to 25 ps slower a segment and undid the balance. The pad
# next to the tile pin is a BUFx12f like the leaf, the cell that the tile's
# timing views take as the pin's driver (VIEW_CLOCK_DRIVER).
# A pad's delay depends on the slew ahead of it and on its load, so the
# leaves are planned on estimated wires: the change that the estimate shows
# at a tile pin is added to its extracted arrival. The estimate replaces the
# extracted parasitics, so the hub's arrivals were read above.
estimate_parasitics -placement
set leaf_estimate [leaf_arrivals $tile_pin_dict]
proc predicted_leaf {index} {
  global leaf_arrival leaf_estimate tile_pin_dict
  return [expr {[dict get $leaf_arrival $index] - [dict get $leaf_estimate $index]
    + [clock_arrival [dict get $tile_pin_dict $index]]}]
}
proc leaf_error {index} {
  return [expr {abs([predicted_leaf $index] - $::leaf_target)}]
}

set hub_pad_cell $clock_pad_cell
set clock_pad_cell BUFx12f_ASAP7_75t_L
dict for {index count} $leaf_pads {
  set leaf [dict get $tile_leaves $index]
  for {set pad 0} {$pad < $count} {incr pad} {
    clock_pad [dict get $tile_pin_dict $index] [inst_location $leaf] clock_tile_pad$index
  }
}

# A leaf that is still early by a quarter pad gets one more, because the
# choice of cell below can only make a pad faster.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {index leaf} $tile_leaves {
    if {[predicted_leaf $index] < $leaf_target - $pad_delay / 4} {
      clock_pad [dict get $tile_pin_dict $index] [inst_location $leaf] clock_tile_pad$index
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
# the target, in steps of 2 to 5 ps; the one that drives the tile pin stays
# a BUFx12f of either threshold voltage. The leaf and any older pad keep
# their place and may only change threshold voltage. BUFx4 (LVT) is the
# slowest buffer of the list.
set pad_cells {}
foreach size {BUFx4 BUFx2 BUFx5 BUFx8 BUFx3 BUFx4f BUFx6f BUFx12f} {
  foreach vt {L SL} {
    lappend pad_cells ${size}_ASAP7_75t_$vt
  }
}
set pin_cells {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
for {set sweep 0} {$sweep < 2} {incr sweep} {
  dict for {index leaf} $tile_leaves {
    set chain [leaf_chain $leaf]
    foreach inst $chain {
      if {[dict exists $places [$inst getName]]} {
        set masters [vt_twins [[$inst getMaster] getName]]
      } elseif {$inst eq [lindex $chain end]} {
        set masters $pin_cells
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

set clock_pad_cell $hub_pad_cell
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
set beside [row_neighbour_nets [dict keys $moved]]
strip_wires $beside
incr touched [llength $beside]
puts "Clock pads: [dict size $moved] cells new or moved, $touched nets to route again, [llength $beside] of them on cells that abut those in their rows"
global_route -end_incremental

# The nets that lost their wires are routed again with the retries of
# reroute.tcl, and the routed top is written. Markers that are left get
# rounds of their own sessions on that database (route_rounds_apart): in
# the same session as the route, a round of routing the named nets again
# gave the fourth build's markers back in the same number three times,
# while in a session of its own the second run's 287 markers, 24 of them
# shorts, went to none. A short that is left stops the stage, and spacing
# markers that are left go to sign-off's checks. The hand-built trees' nets
# are held against repair only once they are routed.
if {$touched > 0} {
  route_with_retries $out/reports/6_clock_drc.rpt "Clock pads" -droute_end_iter 64 -verbose 1
}
hold_clock_nets 1
write_db $out/6_clock_routed.odb
if {$touched > 0} {
  route_rounds_apart $out/6_clock_routed.odb $out/reports/6_clock_drc.rpt "Clock pads" -droute_end_iter 64 -verbose 1
}

# TRIM
# The reroute still moves each tile pin by a few ps. The routed top is
# extracted again and trimmed in a session of its own, which sees the
# extracted wires only.
set extract [open $out/6_clock_extract.tcl w]
puts $extract "read_db $out/6_clock_routed.odb"
puts $extract "extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules"
puts $extract "write_spef $out/6_clock_routed.spef"
close $extract
exec openroad -threads [thread_count] -no_init -no_splash -exit $out/6_clock_extract.tcl >@ stdout 2>@ stderr
exec env CLOCK_TRIM=1 openroad -threads [thread_count] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
file delete $out/6_clock_routed.odb
