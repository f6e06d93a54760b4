set out $::env(TOP_BUILD)
set flow $::env(TOP_FLOW)
source $::env(TOP_PLATFORM)
source $flow/hub.tcl
source $flow/clock_balance.tcl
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
read_sdc $flow/repair.sdc
free_scan_enable
set_routing_layers -signal M2-M7 -clock M4-M7
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hub_group [$block findGroup hub]
set balance_tolerance 12.0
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
set hub_clock_net [[[[inserted_inst clock_hub_root] findITerm Y] getNet] getName]

# The ungated registers, which hold the object port registers, get a root
# of their own beside the clock gates, so that their branch can be delayed
# to the gated branches' arrival.
set free_sinks {}
foreach iterm [[$block findNet $hub_clock_net] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_sinks "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
insert_buffer -net $hub_clock_net -load_pins [pins_named $free_sinks] -buffer_cell BUFx16f_ASAP7_75t_L \
  -location [list [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu) + 2.0}]] \
  -buffer_name clock_hub_free -net_name hub_free_clk
set hub_free_net [[[[inserted_inst clock_hub_free] findITerm Y] getNet] getName]
puts "Hub clock: [llength $free_sinks] ungated sinks on $hub_free_net"
join_hub

# TILE CLOCK H-TREE
# The tile clock pins lie in four vertical groups: the west margin, channels
# 1|2 and 3|4, and the east margin. The trunk buffer sits in channel 2|3 at
# the middle row. Every branch is as long as its twin: the trunk drives a
# side buffer midway between the two western groups and one midway between
# the two eastern groups, each through a repeater halfway there, and each
# side buffer drives the buffers of its own two groups at the same height.
# A group buffer drives a leaf buffer beside each tile's pin. Leaves that
# arrive early are padded later.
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
set side_nets {}
foreach side {west east} first {0 2} {
  set side_x [expr {([lindex $group_x $first] + [lindex $group_x [expr {$first + 1}]]) / 2}]
  set repeater_net [clock_buffer clock_tile_${side}_repeater BUFx16f_ASAP7_75t_L [expr {($trunk_x + $side_x) / 2}] $middle_y $trunk_net]
  set side_net [clock_buffer clock_tile_$side BUFx16f_ASAP7_75t_L $side_x $middle_y $repeater_net]
  lappend side_nets $side_net $side_net
}
set group 0
foreach key [lsort -integer [dict keys $groups]] {
  set iterms [dict get $groups $key]
  set x [lindex $group_x $group]
  set column_net [clock_buffer clock_tile_group$group BUFx16f_ASAP7_75t_L $x $middle_y [lindex $side_nets $group]]
  foreach iterm $iterms {
    lassign [pin_centre $iterm] pin_x pin_y
    set tile [[$iterm getInst] getName]
    regsub -all {[^0-9]} $tile {} index
    set leaf_net [clock_buffer clock_tile_leaf$index BUFx12f_ASAP7_75t_L $x $pin_y $column_net]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr group
}
set_placement_padding -global -left 0 -right 0
detailed_placement

# HUB CLOCK TREES
# Every net that gets a tree is named: the hub's root, the fabric clock and
# the outputs of the hub's clock gates.
set tree_nets [list $hub_clock_net $hub_free_net fab_clk]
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

# BALANCE
# A tile's registers are clocked at the arrival on its clock pin plus the
# tile's own mean insertion delay, which its view states at SS. The leaves
# are padded to the latest tile pin, the hub's branches to the latest
# branch, and the hub as a whole to the tiles' registers.
set tile_insertion [tile_insertion_delay [file dirname $TILE_SLOW_LIB]]
set tile_leaves [tile_clock_leaves]
set tile_pin_dict [tile_clock_pins $tile_leaves]
set hub_root [hub_clock_root]
set branches [hub_clock_branches]
puts "Hub clock branches: [dict size $branches]"
estimate_parasitics -placement
report_clock_balance $tile_pin_dict $branches $tile_insertion "before"
balance_clocks $tile_leaves $tile_pin_dict $branches $hub_root $tile_insertion $balance_tolerance {estimate_parasitics -placement}
puts "Clock balance: $clock_pad_count buffers"
join_hub
detailed_placement
hold_clock_nets 1
write_db $out/5_cts_trees.odb

# TIMING REPAIR
# The SDC is read again so that the port budgets count from the built trees.
set ::clock_tree_built 1
read_sdc $flow/repair.sdc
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
estimate_parasitics -placement
report_clock_balance $tile_pin_dict $branches $tile_insertion "after repair"
report_clock_skew -setup -digits 1 > $out/reports/5_cts_clock.txt
report_clock_latency -digits 1 >> $out/reports/5_cts_clock.txt
report_stage_timing $out/reports/5_cts_timing.txt
report_top_paths $out/reports/5_cts_paths.txt

write_db $out/5_cts.odb
