# SCAN PATHS OF A ROUTED TILE
# Shared by the splice (eco/tile/splice.tcl) and the chain trace
# (eco/tile/chains.tcl).

# The SI pins and output ports that a net reaches through buffers.
proc scan_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend ends [list si $iterm]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set ends [concat $ends [scan_ends $next]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port $bterm]
    }
  }
  return $ends
}
