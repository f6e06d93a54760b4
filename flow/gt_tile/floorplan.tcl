source $::env(TILE_BUILD)/platform.tcl
source $::env(TILE_FLOW)/settings.tcl

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[$block getTech] getDbUnitsPerMicron]
  return [expr {$area / double($unit * $unit)}]
}

# NETLIST
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
source $PLATFORM_DIR/liberty_suppressions.tcl
foreach lib $LIB_FILES {
  read_liberty $lib
}
read_verilog $::env(TILE_BUILD)/1_synth.v
link_design gt_tile
set block [ord::get_db_block]
set synth_area [cell_area $block]

# SCAN FLOPS
source flow/scripts/scan_swap.tcl
set scan_area [cell_area $block]
puts [format "Cell area: %.1f um2 synthesized, %.1f um2 with scan flops (+%.1f)" \
  $synth_area $scan_area [expr {$scan_area - $synth_area}]]

# OUTLINE
set core_height [expr {$tile_height - 2 * $core_margin}]
set core_width [expr {$tile_width - 2 * $core_margin}]
puts [format "Tile outline: %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.1f%%" \
  $tile_width $tile_height $core_width $core_height [expr {100 * $scan_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$tile_width - $core_margin}] [expr {$tile_height - $core_margin}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME

# PINS
# Buses keep their bit order, so the top's wires to a column of tiles don't cross.
proc bus_order {names} {
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      lappend keyed [list $bus $bit $name]
    } else {
      lappend keyed [list $name 0 $name]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [bus_order $names]
}

# Pins are spread evenly from top to bottom on tracks of the pin layer.
proc place_edge {block edge names top bottom} {
  global pin_layer pin_depth tile_width
  set layer [[$block getTech] findLayer $pin_layer]
  set grid [$block findTrackGrid $layer]
  set unit [[$block getTech] getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($unit)}]
  set tracks [$grid getGridY]
  set step [expr {($top - $bottom) / max(1, [llength $names] - 1)}]
  set x [expr {$edge eq "west" ? $pin_depth / 2 : $tile_width - $pin_depth / 2}]
  set index 0
  foreach name $names {
    set wanted [expr {round(($top - $index * $step) * $unit)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $wanted) < abs($best - $wanted)} {
        set best $track
      }
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$best / double($unit)}]] \
      -pin_size [list $pin_depth $width]
    incr index
  }
}

# West is the bus edge: broadcast, then configuration, then the reset.
set west {}
foreach pattern {bc_valid bc_type* bc_data* cfg_valid cfg_write cfg_addr* cfg_wdata* rst_n} {
  lappend west {*}[port_names $block $pattern]
}
set north [expr {$tile_height - $pin_corner_margin}]
set south $pin_corner_margin
set middle [expr {$tile_height / 2}]
place_edge $block west $west $north $south

# East: outputs in the north half, the clock in the middle, scan in the south half.
set outputs {}
foreach pattern {tile_alg* res_valid res_data*} {
  lappend outputs {*}[port_names $block $pattern]
}
set scan {}
foreach pattern {scan_en scan_in* scan_out*} {
  lappend scan {*}[port_names $block $pattern]
}
place_edge $block east $outputs $north [expr {$middle + $pin_corner_margin}]
place_edge $block east core_clk $middle $middle
place_edge $block east $scan [expr {$middle - $pin_corner_margin}] $south

set placed [expr {[llength $west] + [llength $outputs] + 1 + [llength $scan]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins placed: $placed of [llength [$block getBTerms]] ports"
}

write_db $::env(TILE_BUILD)/2_floorplan.odb
