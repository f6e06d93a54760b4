# FUNCTIONAL ECO OF THE TILE: LEG QUALITY CUT
# Splices the logic that release 1.2 adds into release 1.1's routed tile.
# Release 1.1's cells, their places and their cones stay; what is added:
#  - 80 scan flops: qual_min (value[27:24] of each LEG_A_PT and LEG_B_PT
#    register), access_data[31:28] and read_data[31:28], named as the
#    patched RTL's synthesis names them, each clocked by the net that clocks
#    its word and stitched into the scan chain that passes nearest;
#  - the gates of gt_tile_qual_glue.sv, mapped to the kit's cells beforehand
#    (glue_synth.tcl): the write data with the synchronous reset, a 4-bit
#    compare ANDed into the input of each leg register, the read-back of
#    bits 31:28, and those bits ORed into res_data[15:12] of the result lane
#    in a read's second beat;
#  - an input buffer on each of cfg_wdata[31:28], which release 1.1 left
#    unread.
# The new cells are placed at the centre of what they connect to and
# legalized into free sites with every other cell locked. The tile's signal
# nets are then routed again on that placement (see ROUTING); the markers
# that the route leaves get rounds in openroad sessions of their own
# (route_rounds_apart).
#
# Environment: SPLICE_FROM (routed database), SPLICE_GLUE (the mapped glue
# as JSON), SPLICE_OUT (folder), SPLICE_TO (stage name), SPLICE_PLATFORM,
# SPLICE_LAYERS (routing layers), ROUTER_LOG (the router's log as it runs,
# eco/tile/router_log.tcl), BANDS_LEF (release 1.1's tile abstract, whose
# obstruction the new wires stay inside: eco/tile/bands.tcl).
package require json
source $::env(SPLICE_PLATFORM)
source flow/escallonia_gt/reroute.tcl
source eco/tile/router_log.tcl
source eco/tile/bands.tcl
# The marker rounds apart use the tile's own round script, which routes on
# the tile's layers.
set ::reroute_dir [file normalize [file dirname [info script]]]
set ::env(ROUND_LAYERS) $::env(SPLICE_LAYERS)

set out $::env(SPLICE_OUT)
if {[info exists ::env(ROUTER_LOG)]} {
  file delete {*}[glob -nocomplain $::env(ROUTER_LOG).*]
}
set to $::env(SPLICE_TO)
file mkdir $out/reports
read_db $::env(SPLICE_FROM)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set conditions 9
set groups 3
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

# NAMES
# The database keeps bus brackets escaped in instance names.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "splice: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "splice: [$inst getName]/$pin has no net"
  }
  return $net
}

# The QN net of a flop, made if the flop has none yet.
proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    regsub -all {[^A-Za-z0-9_]+} "[$inst getName]_qn" _ name
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# The net that most of the given flops' pins are on.
proc common_net {insts pin} {
  set counts [dict create]
  foreach inst $insts {
    dict incr counts [[pin_net $inst $pin] getName]
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return [[ord::get_db_block] findNet $best]
}

# RECORD OF THE START
# Every cell's place and master and every net's pins, so that the nets to
# route again can be told afterwards. Fill cells are kept apart: they are
# taken out while the new cells are legalized and put back, under their own
# names and in their own places, wherever no new cell took their sites.
set places [dict create]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

remove_fillers

# NEW FLOPS
# Each new flop is created at the centre of the flops of its word, clocked
# by the net that clocks most of them, with its scan enable from the same
# net as theirs. Its D and SI are joined below.
set new_flops {}
proc add_flop {name word_flops} {
  global block flop_master new_flops
  if {[$block findInst [escaped $name]] ne "NULL"} {
    error "splice: $name exists already; the start database is not release 1.1's"
  }
  set flop [odb::dbInst_create $block $flop_master [escaped $name]]
  [$flop findITerm CLK] connect [common_net $word_flops CLK]
  [$flop findITerm SE] connect [common_net $word_flops SE]
  lassign [mean_place $word_flops] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  qn_net $flop
  lappend new_flops $flop
  return $flop
}

proc word_flops {prefix bits} {
  set insts {}
  foreach bit $bits {
    lappend insts [inst_of "$prefix\[$bit\]\$_DFF_P_"]
  }
  return $insts
}

set bits_0_23 {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend bits_0_23 $bit
}
set bits_0_27 [concat $bits_0_23 24 25 26 27]

# access_data[31:28], beside access_data[27:0]
set access_word [word_flops u_config.access_data $bits_0_27]
for {set k 0} {$k < 4} {incr k} {
  set access_flop($k) [add_flop "u_config.access_data\[[expr {28 + $k}]\]\$_DFF_P_" $access_word]
}
# read_data[31:28], beside read_data[27:0]
set read_word [word_flops u_config.read_data $bits_0_27]
for {set k 0} {$k < 4} {incr k} {
  set read_flop($k) [add_flop "u_config.read_data\[[expr {28 + $k}]\]\$_DFF_P_" $read_word]
}
# qual_min: value[27:24] of each leg's pT register
foreach leg {a b} {
  for {set c 0} {$c < $conditions} {incr c} {
    set prefix "u_config.g_condition\[$c\].u_leg_${leg}_pt.value"
    set word [word_flops $prefix $bits_0_23]
    for {set k 0} {$k < 4} {incr k} {
      set qual_flop($leg,$c,$k) [add_flop "$prefix\[[expr {24 + $k}]\]\$_DFF_P_" $word]
    }
  }
}
puts "Splice: [llength $new_flops] flops added"

# INPUT PORTS
# cfg_wdata[31:28] get an input buffer beside the pin, as every other input
# has, and drive access_data[31:28].
set port_buffers {}
for {set k 0} {$k < 4} {incr k} {
  set port "cfg_wdata\[[expr {28 + $k}]\]"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "splice: no port $port"
  }
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port]
    $bterm connect $port_net
  }
  if {[llength [$port_net getITerms]] != 0} {
    error "splice: $port is read in the start database"
  }
  set name "input[expr {28 + $k}]"
  if {[$block findInst $name] ne "NULL"} {
    set name "cfg_wdata_[expr {28 + $k}]_buffer"
  }
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "net_cfg_wdata_[expr {28 + $k}]"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  [$access_flop($k) findITerm D] connect $buffered
  lappend port_buffers $buffer
}

# GLUE
# The mapped module's ports are joined to the tile's nets; its own nets and
# cells are made with an eco_qual_ prefix.
set glue_file [open $::env(SPLICE_GLUE)]
set glue [json::json2dict [read $glue_file]]
close $glue_file
set module [dict get $glue modules gt_tile_qual_glue]

# bit id of the glue -> tile net
set bit_net [dict create]
proc port_bits {name} {
  global module
  return [dict get $module ports $name bits]
}
proc join_port {name index net} {
  global bit_net
  set bit [lindex [port_bits $name] $index]
  if {[dict exists $bit_net $bit]} {
    error "splice: glue bit $bit of $name\[$index\] joined twice"
  }
  dict set bit_net $bit $net
}

join_port reset_n_qn 0 [pin_net [inst_of {reset_n$_DFF_P_}] QN]
for {set k 0} {$k < 4} {incr k} {
  join_port access_data_qn $k [qn_net $access_flop($k)]
}
for {set g 0} {$g < $groups} {incr g} {
  for {set b 0} {$b < 8} {incr b} {
    join_port address_qn [expr {8 * $g + $b}] [pin_net [inst_of "u_config.g_address\[$g\].address\[$b\]\$_DFF_P_"] QN]
  }
}
foreach leg {a b} {
  for {set c 0} {$c < $conditions} {incr c} {
    for {set k 0} {$k < 4} {incr k} {
      join_port qual_min_${leg}_qn [expr {4 * $c + $k}] [qn_net $qual_flop($leg,$c,$k)]
    }
  }
  for {set o 0} {$o < 4} {incr o} {
    for {set k 0} {$k < 4} {incr k} {
      set bit [expr {36 * $o + 29 + $k}]
      join_port quality_${leg}_qn [expr {4 * $o + $k}] [pin_net [inst_of "u_capture.objects_${leg}\[$bit\]\$_DFF_P_"] QN]
    }
  }
}

for {set k 0} {$k < 3} {incr k} {
  join_port step_qn $k [pin_net [inst_of "u_result.step\[[expr {4 + $k}]\]\$_SDFF_PN0_"] QN]
}
join_port read_valid_qn 0 [pin_net [inst_of {u_config.read_valid$_SDFF_PN0_}] QN]
join_port read_second_qn 0 [pin_net [inst_of {u_result.read_second$_SDFF_PN0_}] QN]
for {set k 0} {$k < 4} {incr k} {
  join_port read_data_qn $k [qn_net $read_flop($k)]
}

# Outputs: new nets, joined to the D pins below.
proc output_net {name index} {
  global block
  set net [odb::dbNet_create $block "eco_qual_${name}_$index"]
  join_port $name $index $net
  return $net
}
for {set k 0} {$k < 4} {incr k} {
  set net [output_net qual_min_d $k]
  foreach leg {a b} {
    for {set c 0} {$c < $conditions} {incr c} {
      [$qual_flop($leg,$c,$k) findITerm D] connect $net
    }
  }
  [$read_flop($k) findITerm D] connect [output_net read_data_d $k]
}

# Leg registers: their present input goes into the glue, and the glue's
# output takes its place.
set leg_flops {}
foreach leg {a b} {
  for {set c 0} {$c < $conditions} {incr c} {
    for {set o 0} {$o < 4} {incr o} {
      set flop [inst_of "g_condition\[$c\].u_condition.leg_${leg}\[$o\]\$_SDFF_PN0_"]
      set d [$flop findITerm D]
      set old [$d getNet]
      if {$old eq "NULL"} {
        error "splice: [$flop getName]/D has no net"
      }
      join_port leg_${leg}_d [expr {4 * $c + $o}] $old
      $d disconnect
      $d connect [output_net leg_${leg}_cut_d [expr {4 * $c + $o}]]
      lappend leg_flops $flop
    }
  }
}

# res_data[15:12] of the result lane: their present input goes into the
# glue, and the glue's output, with the second read beat's bits 31:28,
# takes its place.
for {set k 0} {$k < 4} {incr k} {
  set flop [inst_of "u_result.res_data\[[expr {12 + $k}]\]\$_SDFF_PN0_"]
  set d [$flop findITerm D]
  set old [$d getNet]
  if {$old eq "NULL"} {
    error "splice: [$flop getName]/D has no net"
  }
  join_port res_data_d $k $old
  $d disconnect
  $d connect [output_net res_data_read_d $k]
}

# Every port bit of the glue is joined now.
dict for {name port} [dict get $module ports] {
  foreach bit [dict get $port bits] {
    if {![dict exists $bit_net $bit]} {
      error "splice: glue port $name bit $bit is not joined"
    }
  }
}

# Internal nets and cells.
proc glue_net {bit} {
  global bit_net block
  if {![string is integer -strict $bit]} {
    error "splice: the glue has a constant ($bit)"
  }
  if {![dict exists $bit_net $bit]} {
    dict set bit_net $bit [odb::dbNet_create $block "eco_qual_n$bit"]
  }
  return [dict get $bit_net $bit]
}

set glue_cells {}
set index 0
dict for {cell_name cell} [dict get $module cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    error "splice: no cell [dict get $cell type] for $cell_name"
  }
  set inst [odb::dbInst_create $block $master "eco_qual_$index"]
  incr index
  dict for {pin bits} [dict get $cell connections] {
    if {[llength $bits] != 1} {
      error "splice: pin $pin of $cell_name has [llength $bits] bits"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "splice: [dict get $cell type] has no pin $pin"
    }
    $iterm connect [glue_net [lindex $bits 0]]
  }
  $inst setPlacementStatus PLACED
  lappend glue_cells $inst
}
puts "Splice: [llength $glue_cells] gates added"

# PLACEMENT
# A gate starts at the centre of the cells it connects to, found by a few
# passes in which placed neighbours pull it; release 1.1's cells and the new
# flops stay where they are during the passes.
set anchored [dict create]
foreach inst [concat $new_flops $port_buffers] {
  dict set anchored [$inst getName] 1
}
foreach inst $glue_cells {
  lassign [mean_place $leg_flops] x y
  $inst setLocation $x $y
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $glue_cells {
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      # a net of many pins (reset, address, the shared write data) pulls
      # towards the middle of the tile and says nothing of a gate's place
      if {[llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst} {
          lappend neighbours $peer
        }
      }
    }
    if {[llength $neighbours] > 0} {
      lassign [mean_place $neighbours] x y
      $inst setLocation $x $y
    }
  }
}

# Legalization moves only the new cells.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill cells of the start go back where no new cell stands.
set new_boxes [dict create]
foreach inst [concat $new_flops $glue_cells $port_buffers] {
  set box [$inst getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x_end [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x0 < $x_end} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "Splice: [llength $fillers] fill cells in the start, $restored put back, [llength $dropped] under new cells"
set dropped_file [open $out/reports/${to}_fill_removed.txt w]
puts $dropped_file [join $dropped "\n"]
close $dropped_file

# SCAN CHAINS
# The chains are traced from scan_in[k] to scan_out[k], through the buffers
# that hold the shift paths. Each new flop goes in after the chain flop
# nearest to it whose chain still has room, so that the four chains end
# within one flop of each other.
source eco/tile/scan_ends.tcl

set chain_of [dict create]
set chains {}
for {set k 0} {$k < 4} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain {}
  while {1} {
    set ends [lsearch -all -inline -index 0 [scan_ends $net] si]
    set ports [lsearch -all -inline -index 0 [scan_ends $net] port]
    if {[llength $ends] == 0} {
      if {[llength $ports] != 1 || [[lindex $ports 0 1] getName] ne "scan_out\[$k\]"} {
        error "splice: chain $k ends at [llength $ports] ports after [llength $chain] flops"
      }
      break
    }
    if {[llength $ends] != 1} {
      error "splice: chain $k forks after [llength $chain] flops"
    }
    set flop [[lindex $ends 0 1] getInst]
    lappend chain $flop
    dict set chain_of [$flop getName] $k
    set net [qn_net $flop]
    if {[llength $chain] > 10000} {
      error "splice: chain $k does not end"
    }
  }
  lappend chains $chain
  puts "Splice: chain $k holds [llength $chain] flops before the change"
}

set lengths [lmap chain $chains {llength $chain}]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
set room {}
set order [lsort -integer -decreasing -indices $lengths]
set share [expr {$total / 4}]
set extra [expr {$total % 4}]
# the chains that are longest already take the extra flops
set target [lrepeat 4 $share]
foreach k [lrange $order 0 [expr {$extra - 1}]] {
  lset target $k [expr {$share + 1}]
}
for {set k 0} {$k < 4} {incr k} {
  set free [expr {[lindex $target $k] - [lindex $lengths $k]}]
  if {$free < 0} {
    error "splice: chain $k is longer than its share"
  }
  lappend room $free
}

# after(flop name) -> new flops to put after it, in order
set after [dict create]
foreach flop $new_flops {
  lassign [centre $flop] x y
  set best ""
  set best_distance 0
  for {set k 0} {$k < 4} {incr k} {
    if {[lindex $room $k] == 0} {
      continue
    }
    # a chain's last flop drives the port, so the new flop goes before it at most
    foreach candidate [lrange [lindex $chains $k] 0 end-1] {
      lassign [centre $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
        set best_chain $k
      }
    }
  }
  dict lappend after [$best getName] $flop
  lset room $best_chain [expr {[lindex $room $best_chain] - 1}]
}

# Splicing a run of new flops in after flop A: the SI pin that A's path
# reached now takes the last new flop's QN, and the first new flop's SI takes
# that path.
dict for {name run} $after {
  set flop [$block findInst $name]
  set ends [lsearch -all -inline -index 0 [scan_ends [qn_net $flop]] si]
  if {[llength $ends] != 1} {
    error "splice: $name reaches [llength $ends] scan inputs"
  }
  set next_si [lindex $ends 0 1]
  set path_net [$next_si getNet]
  $next_si disconnect
  set previous $path_net
  foreach new $run {
    [$new findITerm SI] connect $previous
    set previous [qn_net $new]
  }
  $next_si connect $previous
}
for {set k 0} {$k < 4} {incr k} {
  puts "Splice: chain $k holds [lindex $target $k] flops after the change"
}

# ROUTING
# Every signal net of the tile loses its wires and the tile is routed again
# on its unchanged placement, as release 1.1's route stage routes it: global
# route under the rules of flow/gt_tile/groute.tcl (M2 and M3 offered in
# part, since the cells' pins and rails crowd them, and clock nets on M3 and
# above), then the detailed route. Routing only the nets whose pins changed
# (861) through release 1.1's wires did not converge: the first run was
# still in its repair passes after 2 h 52 min, and the second and third read
# 13,988 markers after the first pass and 5,493 after the second (889 and
# 757 of them shorts on M2 and M3), where release 1.1's route of the whole
# tile read 7,908 and 1,248 and ended with none after seven passes. The
# third had its incremental global route under the rules above and gave the
# same figures to the marker, so its guides were not the cause. The new
# cells add about 12,000 um of wire (187,512 um after the first pass
# against release 1.1's 175,098 um), mostly the object qualities' nets that
# reach all 72 compares, through a tile that release 1.1's wires fill.
# The nets whose pins changed are counted for the record.
set touched 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    incr touched
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr signal_nets
}

# CLOCK ROOT RULE
# The tree builder's rule doubles the spacing on every layer, M1 and M2
# included, where the cells' pins stand at the default spacing from the
# rails. The session that routes these nets ends with no marker, but every
# later session that reads the routed tile flags their pin connections
# against the rails: 569 markers in release 1.1's 7_eco, and 754 in a read
# of a trial route whose own session had ended with none, all spacing on M1
# and M2 but one. Double spacing is kept on M3 to M7, where the trunks run.
set relaxed 0
foreach rule [$block getNonDefaultRules] {
  foreach name {M1 M2} {
    set layer [[$db getTech] findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getSpacing] != [$layer getSpacing]} {
      $layer_rule setSpacing [$layer getSpacing]
      incr relaxed
    }
  }
}
puts "Splice: [llength [$block getNonDefaultRules]] clock root rules, $relaxed layer rules at the default spacing on M1 and M2"

set moved 0
dict for {name entry} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [[$inst getMaster] getName]] ne $entry} {
    incr moved
  }
}
if {$moved > 0} {
  error "splice: $moved cells of release 1.1 moved, changed or were removed"
}
set added [expr {[llength $new_flops] + [llength $glue_cells] + [llength $port_buffers]}]
puts "Splice: $added cells added, $touched nets whose pins changed, $signal_nets signal nets to route"

# A trial on an earlier database stops here (SPLICE_TRIAL=1).
if {[info exists ::env(SPLICE_TRIAL)] && $::env(SPLICE_TRIAL)} {
  write_db $out/${to}_trial.odb
  puts "Splice: trial ends before the route"
  exit
}

lassign [split $::env(SPLICE_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(SPLICE_LAYERS) -clock M3-$top_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$top_layer 0.15
global_route -congestion_iterations 30 -verbose -congestion_report_file $out/reports/${to}_congestion.rpt
set_routing_layers -signal $::env(SPLICE_LAYERS)
set report $out/reports/${to}_drc.rpt
route_with_retries $report Splice -droute_end_iter 64 -verbose 1
# The routed database before fill, kept for a look when a later step stops.
write_db $out/${to}_routed.odb

# FILL
# Fill is placed again over the whole tile, as the tile's ECO stages place
# it (flow/scripts/eco.tcl). filler_placement takes no account of fill cells
# that stand already: beside release 1.1's fill, put back above, it placed
# 82,662 cells over them, and the fourth run stopped there after its route.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/$to.odb

# MARKER ROUNDS
# The markers left, the clock nets' double-spacing rule included, get
# rounds in sessions of their own on the written database.
route_rounds_apart $out/$to.odb $report Splice -droute_end_iter 64 -verbose 1
lassign [marker_nets $report] markers
puts "Splice: $markers router markers left"

# RESULTS
# DEF, parasitics and netlist are written from the database that the rounds
# left, in a session of its own.
set physical_only [list TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL {*}$fill_cells]
source eco/tile/results.tcl
write_results $::env(SPLICE_PLATFORM) $out $to $physical_only
