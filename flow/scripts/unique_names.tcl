# UNIQUE NAMES
# A Verilog netlist cannot hold a net and a cell of the same name. The top's
# clock stage names each leaf's pad buffer and its output net alike, so such
# nets take a suffix before the netlist is written.
proc rename_nets_like_cells {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new "${name}_net"
      while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
      }
      $net rename $new
      incr renamed
    }
  }
  puts "Unique names: $renamed nets renamed"
}
