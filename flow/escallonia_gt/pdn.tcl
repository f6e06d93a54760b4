set out $::env(TOP_BUILD)

read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP ALIGNMENT
# The M8 straps are laid over the tile straps: a VDD strap over a VDD strap of
# the tile and a VSS strap over the VSS strap one pitch above it. The tile rows
# are a whole number of strap pitches apart, so one offset serves all rows.
# pdngen counts the offset from the core edge to the centre of the first strap.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gt_tile"} {
    set tile $inst
    break
  }
}
set tile_y [[$tile getBBox] yMin]
set strap_y {}
foreach net {VDD VSS} {
  set lowest {}
  foreach mpin [[[$tile getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend lowest [list [$box yMin] [$box yMax]]
      }
    }
  }
  set lowest [lsort -integer -index 0 $lowest]
  dict set strap_y $net [lindex $lowest 0]
  dict set strap_y ${net}_next [lindex $lowest 1]
}
lassign [dict get $strap_y VDD] vdd_low vdd_high
lassign [dict get $strap_y VSS_next] vss_low vss_high
set tile_pitch [expr {[lindex [dict get $strap_y VDD_next] 0] - $vdd_low}]

set m8_width [expr {round(1.6 * $dbu)}]
set m8_pitch [expr {3 * $tile_pitch}]
set vdd_centre [expr {$tile_y + ($vdd_low + $vdd_high) / 2}]
set vss_centre [expr {$tile_y + ($vss_low + $vss_high) / 2}]
set core_y [[$block getCoreArea] yMin]
set m8_offset [expr {($vdd_centre - $core_y) % $m8_pitch}]
set m8_spacing [expr {$vss_centre - $vdd_centre - $m8_width}]
puts "M8 straps: pitch [um $m8_pitch], VDD centre [um $vdd_centre] + k x [um $m8_pitch], VSS [um [expr {$vdd_centre + $m8_spacing + $m8_width}]]"

# CORE GRID
# Rails on M1 and M2 for the top's own cells, M7 straps that also cross the
# tile straps, and M8 and M9 over the whole die. M9 carries the supply pins.
# The M7 offset keeps every strap at least 56 nm clear of the rails' ends at
# the tile halos and the keep-out. A strap over a rail's end gets a narrow via
# stack whose M5 pieces bend (M5.AUX.3).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 5.296
add_pdn_stripe -grid top -layer M8 -width [um $m8_width] -spacing [um $m8_spacing] -pitch [um $m8_pitch] -offset [um $m8_offset] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.0 -pitch 21.6 -offset 4.0

# Cut pitches keep the via arrays to the deck's spacing: 45 nm between V6
# and between V7 cuts, 57 nm between V8 cuts. The rail stacks take the same
# pitch, since pdngen lays their V6 cuts 34 nm apart (V6.S.1-2-3).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
define_pdn_grid -name tile -macro -cells gt_tile -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS

# Every V6 array spans a whole M7 strap.
set narrow 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
        set name [[$box getBlockVia] getName]
        if {[string match via6_7_* $name] && ![string match via6_7_544_* $name]} {
          incr narrow
        }
      }
    }
  }
}
if {$narrow > 0} {
  error "$narrow V6 arrays narrower than an M7 strap"
}

write_db $out/3_pdn.odb
