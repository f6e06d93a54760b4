source $::env(TILE_BUILD)/platform.tcl
source $::env(TILE_FLOW)/settings.tcl
source flow/scripts/cell_mix.tcl
source flow/scripts/scan_enable.tcl

read_db $::env(TILE_BUILD)/3_pdn.odb
source $PLATFORM_DIR/liberty_suppressions.tcl
foreach lib $LIB_FILES {
  read_liberty $lib
}
source $PLATFORM_DIR/setRC.tcl
set block [ord::get_db_block]
set reports $::env(TILE_BUILD)/reports
file mkdir $reports

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing, so the SDC's messages
# are captured and any warning stops the stage.
utl::redirectStringBegin
set failed [catch {read_sdc $::env(TILE_FLOW)/func.sdc} message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$failed} {
  error "func.sdc: $message"
}
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $sdc_log line]} {
  error "func.sdc: $line"
}
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unclocked or unconstrained logic"
}

# GLOBAL PLACEMENT
set_dont_use $::env(TILE_DONT_USE)
remove_buffers
buffer_ports
set density [expr {min(0.9, [utilization $block] + $place_density_margin)}]
global_placement -timing_driven -density $density \
  -pad_left $cell_padding -pad_right $cell_padding

# SCAN CHAINS
# Four chains in horizontal bands, each entering and leaving on the east edge.
source flow/scripts/scan_stitch.tcl
set scan_flops [scan_flops_of_clock $block core_clk]
set all_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {[llength $scan_flops] != $all_flops} {
  error "scan: [llength $scan_flops] of $all_flops registers are on core_clk"
}
set strip_height [expr {round($scan_strip_height * [$block getDbUnitsPerMicron])}]
set scan_order [scan_keep_synchronizers [scan_serpentine $scan_flops $strip_height]]
set chain_report [open $reports/scan_chains.txt w]
set chain 0
foreach run [scan_split $scan_order $scan_chains] {
  scan_connect_chain $block $run [scan_source_net $block "scan_in\[$chain\]"] "scan_out\[$chain\]"
  scan_report_chain $chain_report $chain core_clk $run "scan_in\[$chain\]" "scan_out\[$chain\]"
  puts "Scan chain $chain: [llength $run] flops"
  incr chain
}
close $chain_report

# REPAIR
free_scan_enable
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CONNECTIONS
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS AT SS
estimate_parasitics -placement
report_cell_mix $block
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt

# One line for each of the ten worst endpoints: slack, stages, start and end.
proc report_paths {title channel args} {
  puts $channel $title
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 {*}$args] {
    set stages 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
        incr stages
      }
    }
    puts $channel [format "%8.1f %3d  %s -> %s" [get_property $path_end slack] $stages \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
set paths [open $reports/4_place_paths.txt w]
foreach channel [list stdout $paths] {
  report_paths "Worst endpoints (slack ps, stages, start -> end)" $channel
  report_paths "Worst register to register endpoints" $channel \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]
}
close $paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {slew cap fanout} -digits 1 >> $reports/4_place_setup.rpt

write_db $::env(TILE_BUILD)/4_place.odb
write_def $::env(TILE_BUILD)/4_place.def
write_verilog $::env(TILE_BUILD)/4_place.v
