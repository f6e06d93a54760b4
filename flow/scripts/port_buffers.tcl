# OUTPUT PORT BUFFERS
# Every output port that a cell other than a buffer drives gets a buffer of
# its own beside the pin.
proc buffer_unbuffered_outputs {block master_name pattern} {
  set master [[ord::get_db] findMaster $master_name]
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set name "port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "${name}_out"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lappend added [$bterm getName]
  }
  puts "Port buffers added: [llength $added] [lrange $added 0 9]"
  return $added
}
