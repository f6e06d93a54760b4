set out $::env(TOP_BUILD)
set flow $::env(TOP_FLOW)
source $::env(TOP_PLATFORM)
source $flow/hub.tcl
source flow/scripts/reports.tcl
source flow/scripts/scan_enable.tcl
source flow/scripts/cell_mix.tcl

# DATABASE, CORNERS AND CONSTRAINTS
define_corners slow fast
read_db $out/4_place.odb
foreach lib [concat $LIB_FILES $TILE_SLOW_LIB] {
  read_liberty -corner slow $lib
}
foreach lib [concat $BC_NLDM_LIB_FILES $TILE_FAST_LIB] {
  read_liberty -corner fast $lib
}
source $PLATFORM_DIR/setRC.tcl
read_sdc $flow/func.sdc
free_scan_enable
set_routing_layers -signal M2-M7 -clock M4-M7
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hub_group [$block findGroup hub]
set hub_delay_buffer BUFx4_ASAP7_75t_L
set leaf_tolerance 5.0
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]


# CLOCK ROOTS
# The core clock splits at the port into the tiles' tree and the hub's tree.
# The hub's tree starts at a buffer in the middle of the hub, so that it can
# be delayed as a whole to meet the tiles' register arrival. The tree builder
# skips a net that its own root buffer cell already drives, so that split
# buffer is of another size.
set clock_port_net [[$block findBTerm core_clk] getNet]
set tile_pins {}
set hub_sinks {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend tile_pins $iterm
  } else {
    lappend hub_sinks "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $tile_pins] != 16} {
  error "core_clk reaches [llength $tile_pins] tile clock pins"
}
set tile_sinks {}
foreach iterm $tile_pins {
  lappend tile_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# get_pins takes the escaped names one at a time only.
proc pins_named {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $name]
  }
  if {[llength $pins] != [llength $names]} {
    error "found [llength $pins] of [llength $names] pins"
  }
  return $pins
}

lassign [list [expr {([$hub_box xMin] + [$hub_box xMax]) / 2}] [expr {([$hub_box yMin] + [$hub_box yMax]) / 2}]] hub_x hub_y
insert_buffer -net core_clk -load_pins [pins_named $hub_sinks] -buffer_cell BUFx16f_ASAP7_75t_L \
  -location [list [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}]] \
  -buffer_name clock_hub_root -net_name hub_clk
join_hub
foreach inst [$block getInsts] {
  if {[string match clock_hub_root* [$inst getName]]} {
    set hub_clock_net [[[$inst findITerm Y] getNet] getName]
  }
}

# TILE CLOCK H-TREE
# The tile clock pins lie in four vertical groups: the west margin, channels
# 1|2 and 3|4, and the east margin. A trunk buffer sits in channel 2|3 at the
# middle row, as far from the two outer groups as from each other, and
# drives one buffer for each group at the same height, which drives a leaf
# buffer beside each tile's pin. Leaves that arrive early are padded later.
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins closer than 30 um in x share a group.
set by_x {}
set rows_y {}
foreach iterm $tile_pins {
  lassign [pin_centre $iterm] x y
  lappend by_x [list $x $iterm]
  lappend rows_y $y
}
set groups [dict create]
set key 0
set last_x ""
foreach entry [lsort -integer -index 0 $by_x] {
  lassign $entry x iterm
  if {$last_x ne "" && $x - $last_x > 30 * $dbu} {
    incr key
  }
  dict lappend groups $key $iterm
  set last_x $x
}
set rows_y [lsort -integer -unique $rows_y]
set middle_y [lindex $rows_y [expr {[llength $rows_y] / 2}]]
set trunk_x [expr {([[[$block findBTerm core_clk] getBBox] xMin])}]
set port_x $trunk_x

# The root sits in the free part of the PLL's position, above the keep-out.
set root_net [clock_buffer clock_tile_root BUFx24_ASAP7_75t_L [expr {$port_x + 10.0 * $dbu}] [expr {85.0 * $dbu}] $clock_port_net]
set group_x {}
dict for {key iterms} $groups {
  set sum 0
  foreach iterm $iterms {
    incr sum [lindex [pin_centre $iterm] 0]
  }
  lappend group_x [expr {$sum / [llength $iterms]}]
}
set group_x [lsort -integer $group_x]
if {[llength $group_x] != 4} {
  error "tile clock pins fall in [llength $group_x] groups, not 4"
}
set trunk_x [expr {([lindex $group_x 1] + [lindex $group_x 2]) / 2}]
set trunk_net [clock_buffer clock_tile_trunk BUFx24_ASAP7_75t_L $trunk_x $middle_y $root_net]
set leaf_nets {}
set group 0
foreach key [lsort -integer [dict keys $groups]] {
  set iterms [dict get $groups $key]
  set x [lindex $group_x $group]
  set column_net [clock_buffer clock_tile_group$group BUFx16f_ASAP7_75t_L $x $middle_y $trunk_net]
  foreach iterm $iterms {
    lassign [pin_centre $iterm] pin_x pin_y
    set tile [[$iterm getInst] getName]
    regsub -all {[^0-9]} $tile {} index
    set leaf_net [clock_buffer clock_tile_leaf$index BUFx12f_ASAP7_75t_L $x $pin_y $column_net]
    $iterm disconnect
    $iterm connect $leaf_net
    dict set leaf_nets $index $leaf_net
  }
  incr group
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# HUB CLOCK TREES
# Every net that gets a tree is named: the hub's root, the fabric clock and
# the outputs of the hub's clock gates.
set tree_nets [list $hub_clock_net fab_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
join_hub
set_placement_padding -global -left 0 -right 0
detailed_placement

# LEAF PADDING
# Buffers are added ahead of an early leaf until its tile pin arrives within
# a few ps of the latest one. Each drives only the leaf's input, so that a
# step does not depend on the tile pin's load.
estimate_parasitics -placement
set latest 0.0
foreach pin [pins_named $tile_sinks] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set padding 0
dict for {index leaf_net} $leaf_nets {
  set pin [pins_named "g_tile\\\[$index\\\].u_tile/core_clk"]
  set leaf [$block findInst clock_tile_leaf$index]
  lassign [$leaf getLocation] x y
  while {[get_property $pin arrival_max_rise] < $latest - $leaf_tolerance} {
    insert_buffer -net [[[$leaf findITerm A] getNet] getName] -load_pins [get_pins clock_tile_leaf$index/A] \
      -buffer_cell $hub_delay_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_tile_pad$index -net_name clock_tile_pad$index
    estimate_parasitics -placement
    incr padding
    if {$padding > 64} {
      error "leaf padding did not converge"
    }
  }
}
puts "Leaf padding: $padding buffers, latest tile pin at [format %.1f $latest] ps"
foreach pin [pins_named $tile_sinks] {
  puts [format "  %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
detailed_placement
write_db $out/5_cts_trees.odb

# BALANCE
# A tile's registers are clocked at the arrival on its clock pin plus the
# tile's own mean insertion delay, which its view states at SS. Buffers are
# added ahead of the hub's root until the hub's mean register arrival meets
# the tiles'.
set view_folder [file dirname $TILE_SLOW_LIB]
set source [open $view_folder/gt_tile_ss_clock.txt]
if {![regexp {core_clk\s+([-0-9.]+)} [read $source] -> tile_insertion]} {
  error "no core_clk arrival in $view_folder/gt_tile_ss_clock.txt"
}
close $source

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc hub_register_pins {} {
  return [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "is_clock"]
}

proc arrivals {} {
  estimate_parasitics -placement
  set tile [expr {[mean_arrival [pins_named $::tile_sinks]] + $::tile_insertion}]
  set hub [mean_arrival [hub_register_pins]]
  puts [format "Balance: tile registers %.1f ps, hub registers %.1f ps" $tile $hub]
  return [list $tile $hub]
}

lassign [arrivals] tile_arrival hub_arrival
set delay_buffers 0
while {$hub_arrival < $tile_arrival} {
  set before $hub_arrival
  insert_buffer -net $hub_clock_net -buffer_cell $hub_delay_buffer \
    -location [list [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu) - 2.0}]] \
    -buffer_name clock_hub_delay_$delay_buffers -net_name hub_clk_$delay_buffers
  incr delay_buffers
  lassign [arrivals] tile_arrival hub_arrival
  set step [expr {$hub_arrival - $before}]
  if {$hub_arrival > $tile_arrival && $hub_arrival - $tile_arrival > $step / 2} {
    puts "Balance: last buffer overshoots by [format %.1f [expr {$hub_arrival - $tile_arrival}]] ps"
  }
  if {$delay_buffers > 40} {
    error "hub clock still [format %.1f [expr {$tile_arrival - $hub_arrival}]] ps early after 40 buffers"
  }
}
puts "Balance: $delay_buffers delay buffers ahead of the hub's tree"
join_hub
detailed_placement

# TIMING REPAIR
# The SDC is read again so that the port budgets count from the built trees.
set ::clock_tree_built 1
read_sdc $flow/func.sdc
free_scan_enable
estimate_parasitics -placement
report_wns -digits 1
report_worst_slack -min -digits 1
repair_timing -setup -setup_margin 50 -repair_tns 100 -skip_pin_swap
join_hub
repair_timing -hold -hold_margin 8 -max_buffer_percent 20
join_hub
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cell_mix $block
report_design_area
arrivals
report_clock_skew -setup -digits 1 > $out/reports/5_cts_clock.txt
report_clock_latency -digits 1 >> $out/reports/5_cts_clock.txt
report_stage_timing $out/reports/5_cts_timing.txt
report_top_paths $out/reports/5_cts_paths.txt

write_db $out/5_cts.odb
