set out $::env(TOP_BUILD)
set flow $::env(TOP_FLOW)
source $::env(TOP_PLATFORM)
source flow/scripts/reports.tcl
source flow/scripts/scan_enable.tcl
source $flow/hub.tcl
file mkdir $out/reports

# DATABASE, CORNERS AND CONSTRAINTS
define_corners slow fast
read_db $out/5_cts.odb
foreach lib [concat $LIB_FILES $TILE_SLOW_LIB] {
  read_liberty -corner slow $lib
}
foreach lib [concat $BC_NLDM_LIB_FILES $TILE_FAST_LIB] {
  read_liberty -corner fast $lib
}
source $PLATFORM_DIR/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow/repair.sdc
free_scan_enable
set_propagated_clock [all_clocks]
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  set_dont_use [get_lib_cells */$pattern]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set hub_group [$block findGroup hub]
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]

# GLOBAL ROUTE
# Top signals use M2 to M7. Over a tile only M7 is free, because the tile's
# abstract blocks M1 to M6, so horizontal wires must run in the row channels
# and the margins.
set_routing_layers -signal M2-M7 -clock M4-M7

# The hub's local wiring crowds M2 and M3, which also carry the rails and the
# via stacks of the grid. Less capacity there and more above sends the long
# nets up to M4 to M7.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $out/reports/congestion.rpt

# CLOCK BALANCE ON GLOBAL ROUTES
# Against extraction on the first layout, this stage's estimate put the tile
# clock pins 29 to 96 ps late and the placement estimate 118 ps early to
# 40 ps late, so the branches are balanced again on extracted parasitics
# after routing.
source $flow/clock_balance.tcl
set tile_leaves [tile_clock_leaves]
set tile_pin_dict [tile_clock_pins $tile_leaves]
set branches [hub_clock_branches]
set tile_insertion [tile_insertion_delay [file dirname $TILE_SLOW_LIB]]
estimate_parasitics -global_routing
report_clock_balance $tile_pin_dict $branches $tile_insertion "global routes"

# On the first layout this estimate put the hub 14 ps earlier against the
# tiles than extraction did, so the hub as a whole is delayed here to meet
# the tiles, and the repairs below see the boundary paths nearly as they
# will be.
set hub_root [hub_clock_root]
set hub_gap [expr {[arrival_of [dict values $tile_pin_dict]] + $tile_insertion - [arrival_of [concat {*}[dict values $branches]]]}]
set hub_pads [pads_for $hub_gap]
if {$hub_pads > 0} {
  hold_clock_nets 0
  detailed_placement
  global_route -start_incremental
  for {set pad 0} {$pad < $hub_pads} {incr pad} {
    clock_pad [get_pins [$hub_root getName]/A] [inst_location $hub_root] clock_hub_delay
  }
  join_hub
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_clock_balance $tile_pin_dict $branches $tile_insertion "global routes, $hub_pads ahead of the hub"
}
hold_clock_nets 1

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_wns -digits 1
report_worst_slack -min -digits 1
# Extraction added up to 38 ps to the long channel nets and 10% to their
# slew against this stage's estimate, so the repairs work to margins. Hold is
# left to the ECO on the routed top, after the clock trees are balanced on
# extracted parasitics: this stage's estimate of the tile clock pins is too
# far off to mend hold against.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 60 -repair_tns 100 -skip_pin_swap
join_hub
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing $out/reports/groute_timing.txt
report_top_paths $out/reports/groute_paths.txt

# CHANNEL USAGE
# Nets are counted where a cut line crosses a channel: a vertical line for the
# row channels (guides on M4 and M6) and a horizontal line for the columns'
# channels (guides on M5 and M7). Tracks are counted over the channel's full
# width, as in the routing budgets, and the power straps are left in. The
# last columns count the nets on every layer, M2 and M3 included, which the
# budgets leave out.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gt_tile"} {
    lappend tiles [$inst getBBox]
  }
}
set xs {}
set ys {}
foreach box $tiles {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]

# Each channel as {name low high}: between two tile edges along one axis.
set row_channels {}
foreach {low high} [lrange $ys 1 end-1] index {0 1} {
  lappend row_channels [list "row $index|[expr {$index + 1}]" $low $high]
}
set column_channels {}
foreach {low high} [lrange $xs 1 end-1] index {0 1 2 3 4} {
  lappend column_channels [list "column $index|[expr {$index + 1}]" $low $high]
}

set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$net getId] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc tracks {layer low high} {
  set pitch [[$::tech findLayer $layer] getPitch]
  return [expr {($high - $low) / $pitch}]
}

# Nets whose guides on the layers cross the cut at position, inside the span.
proc crossing {layers axis position low high} {
  set nets {}
  foreach guide $::guides {
    lassign $guide id layer x0 y0 x1 y1
    if {[lsearch $layers $layer] < 0} {
      continue
    }
    if {$axis eq "x"} {
      set centre [expr {($y0 + $y1) / 2}]
      if {$x0 <= $position && $x1 > $position && $centre >= $low && $centre < $high} {
        dict set nets $id 1
      }
    } else {
      set centre [expr {($x0 + $x1) / 2}]
      if {$y0 <= $position && $y1 > $position && $centre >= $low && $centre < $high} {
        dict set nets $id 1
      }
    }
  }
  return [dict size $nets]
}

set table $out/reports/channels.txt
set file [open $table w]
puts $file "Row channels, horizontal: nets on M4 and M6 crossing a vertical cut"
puts $file [format "%-10s %10s %10s %10s %10s %8s %12s %12s" cut_x_um "row 0|1" "row 1|2" both tracks budget "0|1 M2-M7" "1|2 M2-M7"]
set worst_row 0
set row_tracks 0
foreach channel $row_channels {
  lassign $channel name low high
  incr row_tracks [expr {[tracks M4 $low $high] + [tracks M6 $low $high]}]
}
# Cuts at the middle of every tile column and of every column channel.
set cuts {}
foreach {low high} $xs {
  lappend cuts [expr {($low + $high) / 2}]
}
foreach {low high} [lrange $xs 1 end-1] {
  lappend cuts [expr {($low + $high) / 2}]
}
foreach cut [lsort -integer $cuts] {
  set counts {}
  foreach channel $row_channels {
    lassign $channel name low high
    lappend counts [crossing {M4 M6} x $cut $low $high]
  }
  set both [tcl::mathop::+ {*}$counts]
  set worst_row [expr {max($worst_row, $both)}]
  set every {}
  foreach channel $row_channels {
    lassign $channel name low high
    lappend every [crossing {M2 M3 M4 M5 M6 M7} x $cut $low $high]
  }
  puts $file [format "%-10.2f %10d %10d %10d %10d %8d %12d %12d" [expr {$cut / double($dbu)}] {*}$counts $both $row_tracks 500 {*}$every]
}

puts $file "\nColumn channels, vertical: nets on M5 and M7 crossing a horizontal cut"
puts $file [format "%-12s %10s %10s %10s %10s %8s %12s" channel "row 0" "row 1" "row 2" tracks budget "M2-M7 worst"]
set worst_bus 0
foreach channel $column_channels {
  lassign $channel name low high
  set counts {}
  foreach {bottom top} $ys {
    lappend counts [crossing {M5 M7} y [expr {($bottom + $top) / 2}] $low $high]
  }
  set every 0
  foreach {bottom top} $ys {
    set every [expr {max($every, [crossing {M2 M3 M4 M5 M6 M7} y [expr {($bottom + $top) / 2}] $low $high])}]
  }
  set capacity [expr {[tracks M5 $low $high] + [tracks M7 $low $high]}]
  set budget [expr {[lsearch {"column 0|1" "column 2|3" "column 4|5"} $name] >= 0 ? 200 : "-"}]
  if {$budget ne "-"} {
    set worst_bus [expr {max($worst_bus, [tcl::mathfunc::max {*}$counts])}]
  }
  puts $file [format "%-12s %10d %10d %10d %10d %8s %12d" $name {*}$counts $capacity $budget $every]
}
puts $file "\nWorst row cut $worst_row nets (plan 500, $row_tracks tracks), worst bus channel $worst_bus nets (plan 200)"
close $file
puts [exec cat $table]

write_db $out/6_groute.odb

# CONGESTION PICTURE
# The stage runs under an off-screen display for this. The heat map is filled
# from the router's grid of this session, and the picture is cut to 16
# colours to keep it small.
if {![gui::enabled]} {
  error "no display for the congestion picture"
}
set die [$block getDieArea]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -resolution 0.5 \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $out/reports/congestion.png
exec convert $out/reports/congestion.png -colors 16 $out/reports/congestion.png
exit
