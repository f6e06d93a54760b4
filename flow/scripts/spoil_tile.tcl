# A copy of the placed tile with bc_valid moved to the east edge and one scan
# flop fed by its own QN, for the floorplan check to reject.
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

file mkdir $::env(TILE_BUILD)/check_fail
write_db $::env(TILE_BUILD)/check_fail/4_place.odb
