set out $::env(TOP_BUILD)
set flow $::env(TOP_FLOW)
source $::env(TOP_PLATFORM)
source $flow/hub.tcl
file mkdir $out/reports

# DATABASE AND CONSTRAINTS
# Slow corner only, with the tile's slow model.
read_db $out/3_pdn.odb
foreach lib [concat $LIB_FILES $TILE_SLOW_LIB] {
  read_liberty $lib
}
read_sdc $flow/func.sdc
source $PLATFORM_DIR/setRC.tcl

source flow/scripts/scan_enable.tcl
free_scan_enable
set_routing_layers -signal M2-M7 -clock M4-M7

foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  set_dont_use [get_lib_cells */$pattern]
}

# GLOBAL PLACEMENT
# The top's cells are fenced into the hub, which is the only free tile
# position. The placement is driven by wire length: in timing-driven mode the
# virtual rebuffering of the long channel nets stops with RSZ-2008 on this
# floorplan, so timing is recovered by the repairs below.
set block [ord::get_db_block]
set hub_region [$block findRegion hub]
if {$hub_region eq "NULL"} {
  error "no hub region in the floorplan"
}
set hub_group [$block findGroup hub]
set hub_box [lindex [$hub_region getBoundaries] 0]

# The placer counts every placement blockage into the fence's own area,
# wherever it lies, and then finds the hub over 100% full (GPL-0301). With
# every cell in the fence the soft blockages around it have nothing left to
# do, and the PLL keep-out has no rows, so all of them are lifted for this
# step only.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$blockage isSoft] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
global_placement -density 0.70 -pad_left 1 -pad_right 1
foreach saved $blockages {
  set blockage [odb::dbBlockage_create $block {*}[lrange $saved 1 end]]
  if {[lindex $saved 0]} {
    $blockage setSoft
  }
}

# SCAN CHAINS
# Core chain i runs through the four chains of tile i, which the RTL links,
# and then through a share of the hub's core-clock registers to scan_out[i].
# Chain 16 holds the fabric-clock registers.
source flow/scripts/scan_stitch.tcl
set core_flops [scan_flops_of_clock $block core_clk]
set fabric_flops [scan_flops_of_clock $block fab_clk]
set all_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
    incr all_flops
  }
}
if {[llength $core_flops] + [llength $fabric_flops] != $all_flops} {
  error "scan: [llength $core_flops] core and [llength $fabric_flops] fabric registers of $all_flops"
}
set strip_height [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set core_order [scan_keep_synchronizers [scan_serpentine $core_flops $strip_height]]
set fabric_order [scan_keep_synchronizers [scan_serpentine $fabric_flops $strip_height]]
set chain_report [open $out/reports/scan_chains.txt w]
set chain 0
foreach run [scan_split $core_order 16] {
  set tile_out [scan_block_pin_net $block "g_tile\\\[$chain\\\].u_tile" "scan_out\[3\]"]
  scan_connect_chain $block $run $tile_out "scan_out\[$chain\]"
  scan_report_chain $chain_report $chain core_clk $run "scan_in\[$chain\]" "scan_out\[$chain\]"
  incr chain
}
scan_connect_chain $block $fabric_order [scan_source_net $block "scan_in\[16\]"] "scan_out\[16\]"
scan_report_chain $chain_report 16 fab_clk $fabric_order "scan_in\[16\]" "scan_out\[16\]"
close $chain_report
source flow/scripts/port_buffers.tcl
buffer_unbuffered_outputs $block BUFx4_ASAP7_75t_L scan_out*
puts "Scan: 16 core chains of [llength $core_flops] hub registers in all, fabric chain of [llength $fabric_flops]"

estimate_parasitics -placement


# REPAIR
# Every port that switches gets its own buffer. Long routes to the far tiles
# are split every 120 um, and the buffers can only land in the channels and
# margins, since the tiles have no rows.
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 120
join_hub
# The port paths lose about 100 ps from the placement estimate to global
# route, so the repair works to a margin.
repair_timing -setup -setup_margin 150 -repair_tns 100 -skip_pin_swap
join_hub

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report $out/reports/place_timing.txt
file delete -force $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew net} -format full -digits 1 >> $report

# The long paths of the floorplan, each group on its own: the broadcast and
# the configuration bus to the tiles, the result lanes and algorithm bits back
# from them, and the sorter.
set paths $out/reports/place_paths.txt
file delete -force $paths
report_checks -path_delay max -to [get_pins {g_tile*/bc_*}] -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout net} -format full -digits 1 >> $paths
report_checks -path_delay max -to [get_pins {g_tile*/cfg_*}] -group_path_count 3 -endpoint_path_count 1 \
  -format end -digits 1 >> $paths
report_checks -path_delay max -from [get_pins {g_tile*/res_* g_tile*/tile_alg*}] -group_path_count 3 \
  -endpoint_path_count 1 -fields {fanout net} -format full -digits 1 >> $paths
report_checks -path_delay max -to [get_pins {u_sorter*/D}] -group_path_count 3 \
  -endpoint_path_count 1 -format full -digits 1 >> $paths
report_design_area
report_wns -digits 1
report_tns -digits 1

write_db $out/4_place.odb
write_def $out/4_place.def
write_verilog $out/4_place.v
