source $::env(TILE_BUILD)/platform.tcl
source $::env(TILE_FLOW)/settings.tcl

read_db $::env(TILE_BUILD)/2_floorplan.odb
set block [ord::get_db_block]
set unit [[$block getTech] getDbUnitsPerMicron]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSETS
# A strap pair is VDD then VSS. The M6 pairs are spaced evenly in the core and
# their phase is reported against the tile origin: the top's row pitch is a
# whole number of strap pitches, so every row of tiles gets the same phase and
# the top's straps can be aligned to it. The M5 pairs are centred the same way
# across the width.
proc centred_offset {length width spacing pitch} {
  set pair [expr {2 * $width + $spacing}]
  set count [expr {int(floor(($length - $pair) / $pitch)) + 1}]
  set offset [expr {($length - ($count - 1) * $pitch - $pair) / 2}]
  return [expr {round($offset * 1000) / 1000.0}]
}
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($unit)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($unit)}]
set m5_offset [centred_offset $core_width $m5_strap_width $m5_strap_spacing $strap_pitch]
set m6_offset [centred_offset $core_height $m6_strap_width $m6_strap_spacing $strap_pitch]
set core_y [expr {[$core yMin] / double($unit)}]
puts [format "M6 straps: VDD at y = %.3f + k * %.2f um, VSS %.3f um above it (tile origin)" \
  [expr {fmod($core_y + $m6_offset, $strap_pitch)}] $strap_pitch \
  [expr {$m6_strap_width + $m6_strap_spacing}]]

# GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TILE_BUILD)/3_pdn.odb
