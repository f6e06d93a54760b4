set tile_db $::env(TILE_DB)
set views $::env(TILE_VIEWS)
set view $::env(TILE_VIEW)
source $::env(TILE_PLATFORM)

read_db $tile_db
set block [ord::get_db_block]

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/gt_tile.lef
  exit
}

# TIMING MODEL
# One corner in each session. With several corners loaded the fast model gets
# the slow clock to output, which hides hold misses at the top.
switch $view {
  ss { set libs $LIB_FILES }
  tt { set libs [lmap lib $LIB_FILES {string map {_SS_ _TT_} $lib}] }
  ff { set libs $BC_NLDM_LIB_FILES }
  default { error "unknown view $view" }
}
foreach lib $libs {
  read_liberty $lib
}

# The tile's own constraints without set_driving_cell, because the model
# would count the driver of the clock port into every arc, and without the
# functional mode's case analysis, so that one model serves the top in both
# modes with its scan_en and scan_in arcs.
set source [open $::env(TILE_SDC)]
set constraints [read $source]
close $source
set kept {}
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    lappend kept $line
  }
}
set sdc $views/gt_tile_${view}.sdc
set sink [open $sdc w]
puts $sink [join $kept "\n"]
close $sink

# A placed tile has ideal clocks and estimated wires, a routed one its tree
# and its extracted parasitics.
set clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set clock_tree_built 1
    break
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
read_sdc $sdc
source $PLATFORM_DIR/setRC.tcl
if {$routed} {
  read_spef $::env(TILE_SPEF)
} else {
  estimate_parasitics -placement
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The mean clock arrival at the tile's registers, to which the top balances
# its own registers.
source /opt/signoff/sdc.tcl
set arrival [open $views/gt_tile_${view}_clock.txt w]
puts $arrival [format "core_clk %.2f" [mean_clock_arrival core_clk]]
close $arrival

write_timing_model -library_name gt_tile_${view} -cell_name gt_tile $views/gt_tile_${view}.lib
