# SCAN CHAIN STITCHING
# Chains are ordered by location after global placement. SDFH has only QN, so
# each stage inverts and the next SI hangs on the functional QN net.

# The port or clock-gate output that clocks a register, through buffers.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Every scan flop of the block that the named clock port reaches.
proc scan_flops_of_clock {block clock} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[scan_clock_root [[$inst findITerm CLK] getNet]] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boustrophedon order: horizontal strips, alternately west-east and east-west.
proc scan_serpentine {insts strip_height} {
  set strips [dict create]
  foreach inst $insts {
    lassign [scan_location $inst] x y
    dict lappend strips [expr {$y / $strip_height}] [list $x $inst]
  }
  set ordered {}
  set east_first 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set row [lsort -integer -index 0 [dict get $strips $strip]]
    if {$east_first} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend ordered [lindex $entry 1]
    }
    set east_first [expr {!$east_first}]
  }
  return $ordered
}

# A synchronizer's first stage is followed directly by its second stage, so
# that its output reaches no other scan input and no chain ends on it. The
# stages are known by their register names in gt_sync and gt_reset_sync.
set ::scan_synchronizer_stages {{capture sync_out} {sample_first sample_second}}

proc scan_second_stage {name} {
  foreach stages $::scan_synchronizer_stages {
    lassign $stages first second
    set pattern [format {\.%s(\[[0-9]+\])?(\$[^.]*)?$} $first]
    if {[regsub $pattern $name ".$second\\1" partner]} {
      return $partner
    }
  }
  return ""
}

proc scan_keep_synchronizers {insts} {
  set by_base [dict create]
  foreach inst $insts {
    dict set by_base [scan_register_name [$inst getName]] $inst
  }
  set followers [dict create]
  foreach inst $insts {
    set partner [scan_second_stage [$inst getName]]
    if {$partner ne ""} {
      if {![dict exists $by_base $partner]} {
        error "scan: no second stage $partner for [$inst getName]"
      }
      dict set followers [$inst getName] [dict get $by_base $partner]
    }
  }
  set seconds [dict create]
  dict for {first second} $followers {
    dict set seconds [$second getName] 1
  }
  set ordered {}
  foreach inst $insts {
    if {[dict exists $seconds [$inst getName]]} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend ordered [dict get $followers [$inst getName]]
    }
  }
  if {[llength $ordered] != [llength $insts]} {
    error "scan: synchronizer pairing lost registers"
  }
  return $ordered
}

# A register's name without the cell-type suffix that synthesis appends.
proc scan_register_name {name} {
  regsub {\$[^.]*$} $name {} base
  return $base
}

proc scan_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The net that feeds a chain from an input port, past a port buffer if any.
proc scan_source_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[scan_is_buffer $inst] && [$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Drops a tie cell whose net has lost its last load.
proc scan_drop_unused_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Points an output port, or the input of its port buffer, at the chain's last QN.
proc scan_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [scan_is_buffer $inst]} {
        set input [$inst findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
        scan_drop_unused_tie $tie_net
        return
      }
    }
    $bterm disconnect
    scan_drop_unused_tie $old
  }
  $bterm connect $net
}

# The tile pin that ends a chain inside a hardened block.
proc scan_block_pin_net {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "scan: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: no pin $inst_name/$pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${inst_name}_${pin}"]
    $iterm connect $net
  }
  return $net
}

proc scan_qn_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_qn"]
    $qn connect $net
  }
  return $net
}

# Links SI of each flop to the QN of the one before, from source_net to the
# output port. Returns the chain's length.
proc scan_connect_chain {block insts source_net out_port} {
  set previous $source_net
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_qn_net $block $inst]
  }
  scan_drive_port $block $out_port $previous
  return [llength $insts]
}

# Splits an ordered list into count runs of about equal length. A run never
# ends on a synchronizer's first stage.
proc scan_split {insts count} {
  set total [llength $insts]
  set runs {}
  set start 0
  for {set run 0} {$run < $count} {incr run} {
    set end [expr {(($run + 1) * $total) / $count}]
    while {$end < $total && [scan_second_stage [[lindex $insts [expr {$end - 1}]] getName]] ne ""} {
      incr end
    }
    lappend runs [lrange $insts $start [expr {$end - 1}]]
    set start $end
  }
  return $runs
}

proc scan_report_chain {channel chain clock insts in_port out_port} {
  puts $channel "chain $chain clock $clock length [llength $insts] in $in_port out $out_port"
  foreach inst $insts {
    puts $channel "  [$inst getName]"
  }
}
