source flow/scripts/cell_mix.tcl

set failures 0

proc check {condition message {offenders {}}} {
  global failures
  if {[llength $offenders]} {
    append message ": [join [lrange $offenders 0 9] {, }]"
    if {[llength $offenders] > 10} {
      append message " and [expr {[llength $offenders] - 10}] more"
    }
  }
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {block value} {
  return [expr {$value / double([[$block getTech] getDbUnitsPerMicron])}]
}

# Die edge that a pin's shapes touch: west, east, south, north or inside.
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
    }
  }
  set edges [lsort -unique $edges]
  return [expr {[llength $edges] == 1 ? $edges : "inside"}]
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc layer_level {block name} {
  return [[[$block getTech] findLayer $name] getRoutingLevel]
}

# SCAN CHAINS
# Each chain is walked from its scan input to its scan output through
# buffers: every scan flop on exactly one chain, no flop fed by its own QN,
# the planned number of chains, and no chain ending on a synchronizer's
# first stage (gt_sync capture, gt_reset_sync sample_first).
proc buffer_loads {net} {
  set loads {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend loads [list pin $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

proc check_scan_chains {block sources expected} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set visited [dict create]
  set chains 0
  set bad_ends {}
  set broken {}
  foreach source $sources {
    lassign $source kind name pin
    if {$kind eq "port"} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
    if {$net eq "NULL"} {
      lappend broken "$name$pin unconnected"
      continue
    }
    set length 0
    set last ""
    while {1} {
      set next {}
      set out_port ""
      foreach load [buffer_loads $net] {
        if {[lindex $load 0] eq "port" && [string match scan_out* [lindex $load 1]]} {
          set out_port [lindex $load 1]
        } elseif {[lindex $load 0] eq "pin" && [lindex $load 2] eq "SI"} {
          lappend next [lindex $load 1]
        }
      }
      if {$out_port ne ""} {
        incr chains
        if {$last ne "" && [regexp {\.(capture|sample_first)(\\\[[0-9]+\\\])?(\$[^.]*)?$} [$last getName]]} {
          lappend bad_ends "[$last getName] -> $out_port"
        }
        break
      }
      if {[llength $next] != 1} {
        lappend broken "after [expr {$last eq {} ? $name : [$last getName]}]: [llength $next] scan inputs"
        break
      }
      set last [lindex $next 0]
      if {[dict exists $visited [$last getName]]} {
        lappend broken "[$last getName] reached twice"
        break
      }
      dict set visited [$last getName] 1
      incr length
      set net [[$last findITerm QN] getNet]
    }
  }
  set missed {}
  foreach inst $flops {
    if {![dict exists $visited [$inst getName]]} {
      lappend missed [$inst getName]
    }
  }
  check {$chains == $expected} "$expected scan chains from input to output ($chains)"
  check {![llength $broken]} "every chain continuous" $broken
  check {![llength $missed]} "every scan flop on a chain ([dict size $visited] of [llength $flops])" $missed
  check {![llength $bad_ends]} "no chain ends on a synchronizer's first stage" $bad_ends
}

# TILE
# Targets of the plan's Floorplan and Budgets sections, refined from the first
# synthesis: release 1.1's outline (58% starting utilization of its cells), at
# most 6,950 um2, a height that with the 11.88 um channel
# makes a row pitch of a whole number of M6 strap pitches, signals on M2 to M6,
# and at most 35% SLVT cells.
proc check_gt_tile {block} {
  source $::env(TILE_FLOW)/settings.tcl
  set planned_height 100.44
  set planned_width 68.9
  set max_die_area 6950
  set channel 11.88

  # settings
  check {$tile_width == 68.688} "tile width setting is release 1.1's 68.688 um ($tile_width)"
  check {$tile_height == $planned_height} "tile height setting is $planned_height um ($tile_height)"
  set strap_count [expr {($tile_height + $channel) / $strap_pitch}]
  check {abs($strap_count - round($strap_count)) < 1e-6} \
    "row pitch [expr {$tile_height + $channel}] um is a whole number of $strap_pitch um strap pitches"
  check {$min_routing_layer eq "M2" && $max_routing_layer eq "M6"} \
    "routing layers set to M2..M6 ($min_routing_layer..$max_routing_layer)"

  # outline
  set die [$block getDieArea]
  set width [microns $block [expr {[$die xMax] - [$die xMin]}]]
  set height [microns $block [expr {[$die yMax] - [$die yMin]}]]
  check {abs($height - $planned_height) < 0.001} "tile height $height um is $planned_height um"
  check {abs($width - $planned_width) <= 0.05 * $planned_width} \
    "tile width $width um within 5% of $planned_width um"
  check {$width * $height <= $max_die_area} \
    [format "tile die %.1f um2 at most %s um2" [expr {$width * $height}] $max_die_area]

  # utilization
  set utilization [utilization $block]
  check {$utilization >= 0.53 && $utilization <= 0.66} \
    [format "placed utilization %.1f%% within 53..66%% (58%% at the start)" [expr {100 * $utilization}]]

  # pins
  set sides {
    bc_*      west
    cfg_*     west
    rst_n     west
    core_clk  east
    tile_alg* east
    res_*     east
    scan_*    east
  }
  set max_level [layer_level $block $max_routing_layer]
  set min_level [layer_level $block $min_routing_layer]
  set misplaced {}
  set unplanned {}
  set high {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
      check {[pin_layers $bterm] eq "M6"} "supply pins of $name only on M6 ([pin_layers $bterm])"
      continue
    }
    set planned ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set planned $side
        break
      }
    }
    if {$planned eq ""} {
      lappend unplanned $name
      continue
    }
    set edge [pin_edge $block $bterm]
    if {$edge ne $planned} {
      lappend misplaced "$name ($edge, planned $planned)"
    }
    foreach layer [pin_layers $bterm] {
      set level [layer_level $block $layer]
      if {$level > $max_level || $level < $min_level} {
        lappend high "$name ($layer)"
      }
    }
  }
  check {![llength $unplanned]} "every signal port has a planned side" $unplanned
  check {![llength $misplaced]} "every pin on its planned side" $misplaced
  check {![llength $high]} "signal pins on $min_routing_layer..$max_routing_layer" $high

  # cells
  set mix [cell_mix $block]
  set share [expr {double([dict get $mix SL]) / [dict get $mix cells]}]
  check {$share <= 0.35} [format "SLVT share %.1f%% at most 35%%" [expr {100 * $share}]]
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]]
        && ![string match ICG* [$master getName]]} {
      lappend plain [$inst getName]
    }
  }
  check {![llength $plain]} "every flop is a scan flop" $plain

  set sources {}
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend sources [list port "scan_in\[$chain\]" ""]
  }
  check_scan_chains $block $sources 4
}

# TOP
# Targets of the plan's Floorplan section: the PLL keep-out free of cells and
# covered on M1 to M7, mirrored columns 0, 2 and 4, ports on their edges,
# signals on M2 to M7, an outline near 1.4:1 and at most 35% SLVT cells.
proc check_escallonia_gt {block} {
  set keepout {50.0 60.0}
  set die [$block getDieArea]
  set die_width [microns $block [expr {[$die xMax] - [$die xMin]}]]
  set die_height [microns $block [expr {[$die yMax] - [$die yMin]}]]
  set aspect [expr {$die_width / $die_height}]
  check {$aspect >= 1.3 && $aspect <= 1.5} [format "outline %.3f x %.3f um, aspect %.2f near 1.4" $die_width $die_height $aspect]

  # keep-out: a hard placement blockage on the south edge and an obstruction on each of M1..M7
  set hard {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    set width [microns $block [expr {[$box xMax] - [$box xMin]}]]
    set height [microns $block [expr {[$box yMax] - [$box yMin]}]]
    if {[$box yMin] == [$die yMin] && abs($width - [lindex $keepout 0]) < 0.01
        && abs($height - [lindex $keepout 1]) < 0.01} {
      set hard $box
    }
  }
  check {$hard ne ""} "PLL keep-out of [lindex $keepout 0] x [lindex $keepout 1] um placed on the south edge"
  if {$hard eq ""} { return }
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  check {[$hard xMin] > $centre} "keep-out east of the die's centre line"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$hard xMin] && [$box xMax] >= [$hard xMax]
        && [$box yMin] <= [$hard yMin] && [$box yMax] >= [$hard yMax]} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {[lsearch $covered $layer] < 0} { lappend missing $layer }
  }
  check {![llength $missing]} "routing obstruction over the keep-out on M1..M7" $missing
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$hard xMin] && [$box xMin] < [$hard xMax]
        && [$box yMax] > [$hard yMin] && [$box yMin] < [$hard yMax]} {
      lappend inside [$inst getName]
    }
  }
  check {![llength $inside]} "no cell inside the keep-out" $inside

  # tiles: sixteen, mirrored about the y axis in columns 0, 2 and 4
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gt_tile"} { lappend tiles $inst }
  }
  check {[llength $tiles] == 16} "sixteen gt_tile instances ([llength $tiles])"
  set xs {}
  foreach tile $tiles {
    lappend xs [[$tile getBBox] xMin]
  }
  set xs [lsort -unique -integer $xs]
  set wrong {}
  foreach tile $tiles {
    set column [lsearch $xs [[$tile getBBox] xMin]]
    set expected [expr {$column % 2 == 0 ? "MY" : "R0"}]
    if {[$tile getOrient] ne $expected} {
      lappend wrong "[$tile getName] [$tile getOrient]"
    }
  }
  check {[llength $xs] == 6} "tiles in six columns ([llength $xs])"
  check {![llength $wrong]} "columns 0, 2 and 4 mirrored (MY), the others R0" $wrong

  # ports
  set planned {obj_* west alg_* east ro_* east ahb_* north fab_clk north core_clk south core_rst_n south scan_* south}
  set misplaced {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    foreach {pattern side} $planned {
      if {[string match $pattern $name]} {
        set edge [pin_edge $block $bterm]
        if {$edge ne $side} { lappend misplaced "$name ($edge, planned $side)" }
        break
      }
    }
    foreach layer [pin_layers $bterm] {
      set level [layer_level $block $layer]
      if {$level < 2 || $level > 7} { lappend high "$name on $layer" }
    }
  }
  check {![llength $misplaced]} "every port on its planned edge" $misplaced
  check {![llength $high]} "signal pins on M2..M7" $high

  # cells
  set mix [cell_mix $block]
  set share [expr {double([dict get $mix SL]) / [dict get $mix cells]}]
  check {$share <= 0.35} [format "SLVT share %.1f%% at most 35%%" [expr {100 * $share}]]

  # scan: core chain i leaves tile i and runs through the hub, chain 16 is the fabric's
  set sources {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend sources [list pin "g_tile\\\[$chain\\\].u_tile" "scan_out\[3\]"]
  }
  lappend sources [list port "scan_in\[16\]" ""]
  check_scan_chains $block $sources 17
}

# CHECK
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
switch [$block getName] {
  gt_tile {
    check_gt_tile $block
  }
  escallonia_gt {
    check_escallonia_gt $block
  }
  default {
    error "no floorplan targets for [$block getName]"
  }
}
if {$failures} {
  puts "check_floorplan: $failures failed on $::env(CHECK_DB)"
  exit 1
}
puts "check_floorplan: all passed on $::env(CHECK_DB)"
