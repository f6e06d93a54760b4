# A copy of the placed tile for the floorplan check to reject: bc_valid on the
# east edge, one scan flop fed by its own QN, half the LVT logic cells swapped
# to SLVT, and decaps added until the core is over-full.
read_db $::env(TILE_BUILD)/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [[$block getTech] getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($unit)}]
set height [expr {[$die yMax] / double($unit)}]
place_pin -pin_name bc_valid -layer M4 -location [list [expr {$width - 0.096}] [expr {$height - 0.5}]] \
  -pin_size {0.192 0.024}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    puts "scan input of [$inst getName] tied to its own QN"
    break
  }
}

set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && ![string match TAPCELL* $name] && [incr swapped] % 2} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
set decap [$db findMaster DECAPx10_ASAP7_75t_L]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $decap spoil_decap_$index
}

file mkdir $::env(TILE_BUILD)/check_fail
write_db $::env(TILE_BUILD)/check_fail/4_place.odb
