set out $::env(TOP_BUILD)
source $::env(TOP_PLATFORM)

# LIBRARIES AND NETLIST
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design escallonia_gt
source flow/scripts/scan_swap.tcl

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc snap_up {value grid} {
  return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# TILE MASTER
# Sizes, strap pitch and pin layers are read from the tile's abstract, so the
# array follows the tile as it is hardened.
set tile_master [$db findMaster gt_tile]
if {$tile_master eq "NULL"} {
  error "gt_tile master not found in $ADDITIONAL_LEFS"
}
set tile_w [$tile_master getWidth]
set tile_h [$tile_master getHeight]

set vdd_straps {}
set vss_straps {}
set pin_layers {}
foreach mterm [$tile_master getMTerms] {
  set sig [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {$sig eq "POWER" && [$layer getName] eq "M6"} {
        lappend vdd_straps [$box yMin]
      } elseif {$sig eq "GROUND" && [$layer getName] eq "M6"} {
        lappend vss_straps [$box yMin]
      } elseif {$sig eq "SIGNAL" || $sig eq "CLOCK"} {
        if {[lsearch $pin_layers [$layer getName]] < 0} {
          lappend pin_layers [$layer getName]
        }
      }
    }
  }
}
set vdd_straps [lsort -integer -unique $vdd_straps]
set vss_straps [lsort -integer -unique $vss_straps]
if {[llength $vdd_straps] < 2 || [llength $vss_straps] < 2} {
  error "gt_tile has no M6 supply straps in its abstract"
}
set strap_pitch [expr {[lindex $vdd_straps 1] - [lindex $vdd_straps 0]}]
puts "gt_tile [um $tile_w] x [um $tile_h] um, M6 strap pitch [um $strap_pitch] um, pin layers $pin_layers"

# GRID
# A tile origin must sit on the row grid and on the track grid of every layer
# that carries tile pins, and the row pitch must be a whole number of strap
# pitches so that the tile straps of all rows lie under the same top straps.
set site_w 54
set row_h 270
set pin_grid 1
foreach name $pin_layers {
  set layer [$tech findLayer $name]
  set pin_grid [lcm $pin_grid [$layer getPitch]]
}
set channel [expr {round(11.88 * $dbu)}]
set margin [expr {round(10.0 * $dbu)}]
set core_inset [expr {8 * $row_h}]

set pitch_x [snap_up [expr {$tile_w + $channel}] $site_w]
set pitch_y [snap_up [expr {$tile_h + $channel}] [lcm [lcm $strap_pitch $pin_grid] $row_h]]

set array_x [expr {$core_inset + [snap_up [expr {$margin - $core_inset}] $site_w]}]
set array_y [snap_up $margin [lcm $pin_grid $row_h]]

set die_w [expr {2 * $array_x + 5 * $pitch_x + $tile_w}]
set die_h [expr {2 * $array_y + 2 * $pitch_y + $tile_h}]
puts "die [um $die_w] x [um $die_h] um, pitch [um $pitch_x] x [um $pitch_y] um, array origin ([um $array_x], [um $array_y])"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_w] [um $die_h]] \
  -core_area [list [um $core_inset] [um $core_inset] [um [expr {$die_w - $core_inset}]] [um [expr {$die_h - $core_inset}]]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# TILE ARRAY
# Six columns by three rows. Position (1, 2) is left free for the top's own
# logic and position (0, 3) for the PLL keep-out. Columns 0, 2 and 4 are
# mirrored about the y axis, so the bus pins on the tile's west edge face each
# other across the channels 0|1, 2|3 and 4|5.
set positions {}
foreach row {0 1 2} {
  foreach column {0 1 2 3 4 5} {
    if {($row == 1 && $column == 2) || ($row == 0 && $column == 3)} {
      continue
    }
    lappend positions [list $row $column]
  }
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gt_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != [llength $positions]} {
  error "found [llength $tiles] gt_tile instances for [llength $positions] positions"
}

foreach name $tiles position $positions {
  lassign $position row column
  set x [expr {$array_x + $column * $pitch_x}]
  set y [expr {$array_y + $row * $pitch_y}]
  set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "tile $name at row $row column $column ([um $x], [um $y]) $orient"
}

# PLL KEEP-OUT
# No cells and no signal routing on M1 to M7 over the PLL. Its rows are cut
# with the macros' rows below, and the obstructions keep the router out.
set keepout_w [expr {round(50.0 * $dbu)}]
set keepout_h [expr {round(60.0 * $dbu)}]
set keepout_x0 [snap_up [expr {$die_w / 2 + round(8.0 * $dbu)}] $site_w]
set keepout_x1 [expr {$keepout_x0 + $keepout_w}]
set keepout_y1 $keepout_h
odb::dbBlockage_create $block $keepout_x0 0 $keepout_x1 $keepout_y1
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] $keepout_x0 0 $keepout_x1 $keepout_y1
}
puts "PLL keep-out ([um $keepout_x0], 0) to ([um $keepout_x1], [um $keepout_y1])"

# ROWS AND TAPS
cut_rows -halo_width_x 2 -halo_width_y 2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $keepout_x0 && [$box xMin] < $keepout_x1 && [$box yMin] < $keepout_y1} {
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set site [$row getSite]
    set name [$row getName]
    odb::dbRow_destroy $row
    set west_sites [expr {([$box xMin] < $keepout_x0) ? ($keepout_x0 - [$box xMin]) / $site_w : 0}]
    set east_start [expr {max([$box xMin], [snap_up $keepout_x1 $site_w])}]
    set east_sites [expr {([$box xMax] > $east_start) ? ([$box xMax] - $east_start) / $site_w : 0}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $west_sites $site_w
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start [lindex $origin 1] $orient HORIZONTAL $east_sites $site_w
    }
  }
}

tapcell -distance 25 \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME

# HUB FENCE
# Every standard cell of the netlist belongs to one of the hub's units (port
# registers, register files, timer, sorter, broadcast, collect, readout,
# bridge, AHB slave and reset pipeline), so all of them go into an exclusive
# region on the free tile position. Repair buffers are added to the group in
# placement when they land inside it.
set hub_x0 [expr {$array_x + 2 * $pitch_x}]
set hub_y0 [expr {$array_y + $pitch_y}]
set hub_x1 [expr {$hub_x0 + $tile_w}]
set hub_y1 [expr {$hub_y0 + $tile_h}]
set hub_region [odb::dbRegion_create $block hub]
$hub_region setRegionType EXCLUSIVE
odb::dbBox_create $hub_region $hub_x0 $hub_y0 $hub_x1 $hub_y1
set hub_group [odb::dbGroup_create $hub_region hub]
set hub_cells 0
set hub_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  $hub_group addInst $inst
  incr hub_cells
  set hub_area [expr {$hub_area + [$master getWidth] * [$master getHeight]}]
}
set hub_um2 [expr {($hub_x1 - $hub_x0) * ($hub_y1 - $hub_y0) / double($dbu * $dbu)}]
puts [format "hub fence (%s, %s) to (%s, %s), %d cells, %.0f of %.0f um2 (%.1f%%)" \
  [um $hub_x0] [um $hub_y0] [um $hub_x1] [um $hub_y1] $hub_cells \
  [expr {$hub_area / double($dbu * $dbu)}] $hub_um2 [expr {100.0 * $hub_area / double($dbu * $dbu) / $hub_um2}]]

# CHANNELS AND MARGINS
# Soft blockages mark the channels and margins as free of logic. The fence
# already holds every cell of the netlist, and the legalizer ignores soft
# blockages, so port and repair buffers can still be placed there.
set core [$block getCoreArea]
foreach box [list \
    [list [$core xMin] [$core yMin] $hub_x0 [$core yMax]] \
    [list $hub_x1 [$core yMin] [$core xMax] [$core yMax]] \
    [list $hub_x0 [$core yMin] $hub_x1 $hub_y0] \
    [list $hub_x0 $hub_y1 $hub_x1 [$core yMax]]] {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}

# PORTS
# Ports lie on the track grid of their layer, in the order of the data flow.
# Horizontal pins (M4) on the west and east edges, vertical pins (M5) on the
# north and south edges.
set pin_size_h [list 0.4 0.024]
set pin_size_v [list 0.024 0.4]
set m4_pitch 48
set m4_offset 12
set m5_pitch 48
set m5_offset 12

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach term [$::block getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend found [$term getName]
      }
    }
    if {[llength $found] == 0} {
      error "no port matches $pattern"
    }
    # Bus bits from the highest index down.
    lappend names {*}[lsort -dictionary -decreasing $found]
  }
  return $names
}

# Places a list of ports on one edge, centred on a point, from the top (west and
# east edges) or from the left (north and south edges).
proc place_ports {names edge centre spacing} {
  set count [llength $names]
  set span [expr {($count - 1) * $spacing}]
  if {$edge eq "west" || $edge eq "east"} {
    set start [expr {$centre + $span / 2}]
    set step [expr {-$spacing}]
    set grid $::m4_pitch
    set offset $::m4_offset
    set layer M4
    set size $::pin_size_h
  } else {
    set start [expr {$centre - $span / 2}]
    set step $spacing
    set grid $::m5_pitch
    set offset $::m5_offset
    set layer M5
    set size $::pin_size_v
  }
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set along [expr {(($along - $offset + $grid / 2) / $grid) * $grid + $offset}]
    switch $edge {
      west { set location [list 0 [um $along]] }
      east { set location [list [um $::die_w] [um $along]] }
      north { set location [list [um $along] [um $::die_h]] }
      south { set location [list [um $along] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# Row channels, as y of their centres.
set lower_channel [expr {$array_y + $tile_h + ($pitch_y - $tile_h) / 2}]
set upper_channel [expr {$lower_channel + $pitch_y}]
set spacing [expr {10 * $m4_pitch}]

# Objects enter on the west edge at the mouths of the two row channels, which
# carry them to the register files in the hub.
place_ports [ports_matching {obj_mu_valid obj_mu_soc obj_mu_data* obj_eg_valid obj_eg_soc obj_eg_data*}] west $upper_channel $spacing
place_ports [ports_matching {obj_tau_valid obj_tau_soc obj_tau_data* obj_jet_valid obj_jet_soc obj_jet_data*}] west $lower_channel $spacing

# Algorithm bits of the north tiles leave at the upper channel, those of the
# south tiles and the readout stream at the lower channel.
set alg_ports [ports_matching {alg_bits*}]
set alg_half [expr {[llength $alg_ports] / 2}]
place_ports [concat [ports_matching alg_valid] [lrange $alg_ports 0 [expr {$alg_half - 1}]]] east $upper_channel $spacing
place_ports [concat [lrange $alg_ports $alg_half end] [ports_matching {ro_valid ro_first ro_data*}]] east $lower_channel $spacing

# AHB-Lite above the hub column, with the fabric clock in the middle of the group.
set hub_centre_x [expr {$array_x + 2 * $pitch_x + $tile_w / 2}]
place_ports [ports_matching {ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* fab_clk ahb_hrdata* ahb_hreadyout ahb_hresp}] north $hub_centre_x [expr {12 * $m5_pitch}]

# The core clock enters beside the PLL, in channel 2|3, with the core reset
# and scan enable just west of it. Scan inputs run west of the keep-out and
# scan outputs east of it.
place_ports [ports_matching {core_rst_n scan_en core_clk}] south [expr {$keepout_x0 - round(4.0 * $dbu)}] [expr {20 * $m5_pitch}]
set scan_spacing [expr {round(8.0 * $dbu) / $m5_pitch * $m5_pitch}]
place_ports [lsort -dictionary [ports_matching scan_in*]] south [expr {$array_x + $pitch_x + $tile_w / 2}] $scan_spacing
place_ports [lsort -dictionary [ports_matching scan_out*]] south [expr {$keepout_x1 + ($die_w - $keepout_x1) / 2}] $scan_spacing

foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    error "port [$term getName] has no place"
  }
}

write_db $out/2_floorplan.odb
