set views $::env(VIEW_FOLDER)
set view $::env(VIEW)
set name $::env(VIEW_NAME)
source $::env(VIEW_PLATFORM)

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  exit
}

# TIMING MODEL
# One corner a run. With several corners loaded the fast model gets
# the slow clock to output, which hides hold misses at the top.
switch $view {
  ss { set libs $LIB_FILES }
  tt { set libs [lmap lib $LIB_FILES {string map {_SS_ _TT_} $lib}] }
  ff { set libs $BC_NLDM_LIB_FILES }
  default { error "unknown view $view" }
}
# A top reads its hardened blocks by their own views of the same corner.
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    lappend libs [string map [list @CORNER@ $view] $lib]
  }
}
foreach lib $libs {
  read_liberty $lib
}

# The block's own constraints without set_driving_cell, because the model
# would count the driver of the clock port into every arc, and without the
# functional mode's case analysis, so that one model serves the level above
# in both modes with its scan_en and scan_in arcs.
set source [open $::env(VIEW_SDC)]
set constraints [read $source]
close $source
set kept {}
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    lappend kept $line
  }
}
set sdc $views/${name}_${view}.sdc
set sink [open $sdc w]
puts $sink [join $kept "\n"]
close $sink

# A placed block has ideal clocks and estimated wires, a routed one its
# trees and its extracted parasitics.
set clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]]} {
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
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The mean clock arrival at the block's registers, to which the level above
# balances its own registers.
source /opt/signoff/sdc.tcl
set arrival [open $views/${name}_${view}_clock.txt w]
foreach clock [all_clocks] {
  puts $arrival [format "%s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $arrival

write_timing_model -library_name ${name}_${view} -cell_name $name $views/${name}_${view}.lib
