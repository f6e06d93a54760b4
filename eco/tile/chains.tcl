# SCAN CHAINS OF A ROUTED TILE
# Traces the tile's four scan chains from scan_in[k] to scan_out[k], through
# the buffers that hold the shift paths, and writes them in the form of the
# tile flow's chain report (flow/scripts/scan_stitch.tcl), for the scan
# shift check (scripts/scan_flush.sh). A chain that forks, ends elsewhere or
# does not end stops the script.
#
#   openroad -exit eco/tile/chains.tcl   (CHAINS_DB, CHAINS_REPORT)

source eco/tile/scan_ends.tcl

# The flops of chain k in order.
proc trace_chain {block k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set chain {}
  while {1} {
    set ends [scan_ends $net]
    set flops [lsearch -all -inline -index 0 $ends si]
    set ports [lsearch -all -inline -index 0 $ends port]
    if {[llength $flops] == 0} {
      if {[llength $ports] != 1 || [[lindex $ports 0 1] getName] ne "scan_out\[$k\]"} {
        error "chains: chain $k ends at [llength $ports] ports after [llength $chain] flops"
      }
      return $chain
    }
    if {[llength $flops] != 1} {
      error "chains: chain $k forks after [llength $chain] flops"
    }
    set flop [[lindex $flops 0 1] getInst]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chains: [$flop getName] of chain $k drives nothing"
    }
    if {[llength $chain] > 10000} {
      error "chains: chain $k does not end"
    }
  }
}

if {[info exists ::env(CHAINS_DB)]} {
  read_db $::env(CHAINS_DB)
  set block [ord::get_db_block]
  set report [open $::env(CHAINS_REPORT).tmp w]
  set total 0
  for {set k 0} {$k < 4} {incr k} {
    set chain [trace_chain $block $k]
    puts $report "chain $k clock core_clk length [llength $chain] in scan_in\[$k\] out scan_out\[$k\]"
    foreach flop $chain {
      puts $report "  [$flop getName]"
    }
    puts "chains: chain $k holds [llength $chain] flops"
    incr total [llength $chain]
  }
  close $report
  file rename -force $::env(CHAINS_REPORT).tmp $::env(CHAINS_REPORT)
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops != $total} {
    error "chains: the tile has $flops scan flops and its chains hold $total"
  }
  puts "chains: $total flops on four chains"
}
