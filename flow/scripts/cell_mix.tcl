# Cells by threshold voltage, and the area of cells and taps over the core.
# Taps, fill and decaps are physical only and not counted as cells.
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match TAPCELL* [$master getName]]
    || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

proc cell_mix {block} {
  set mix [dict create cells 0 L 0 SL 0 R 0 SRAM 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
      continue
    }
    dict incr mix cells
    if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> vt]} {
      dict incr mix $vt
    }
  }
  return $mix
}

proc utilization {block} {
  set unit [[$block getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
  return [expr {$area / $core_area}]
}

proc report_cell_mix {block} {
  set mix [cell_mix $block]
  set cells [dict get $mix cells]
  puts [format "Cells: %d, LVT %d, SLVT %d (%.1f%%), RVT %d" $cells [dict get $mix L] \
    [dict get $mix SL] [expr {100.0 * [dict get $mix SL] / max(1, $cells)}] [dict get $mix R]]
  puts [format "Utilization: %.1f%% of the core (cells and taps)" [expr {100 * [utilization $block]}]]
}
