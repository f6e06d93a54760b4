source $::env(SDC_PLATFORM)

# DATABASE, SLOW CORNER AND PARASITICS
read_db $::env(SDC_DB)
source $PLATFORM_DIR/liberty_suppressions.tcl
set libs $LIB_FILES
# A top reads its hardened blocks by their slow views.
if {[info exists TILE_SLOW_LIB]} {
  lappend libs $TILE_SLOW_LIB
}
foreach lib $libs {
  read_liberty $lib
}
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# The flow's SDC takes its port delays from at_mean_arrival, which names the
# register nearest the mean clock arrival only with the trees propagated.
# Before the tree it gives the bare clock, and the delays would then count
# from the clock edge at the pin.
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
write_sdc -no_timestamp -digits 2 $::env(SDC_OUT)

# A port delay written without its reference pin means that the arrival
# was not resolved.
set flow_sdc [open $::env(SDC_IN)]
set uses_arrival [regexp {\mat_mean_arrival\M} [read $flow_sdc]]
close $flow_sdc
set written [open $::env(SDC_OUT)]
set referenced [regexp -- {-reference_pin } [read $written]]
close $written
if {$uses_arrival && !$referenced} {
  file delete $::env(SDC_OUT)
  error "$::env(SDC_IN) was written without a reference pin"
}
