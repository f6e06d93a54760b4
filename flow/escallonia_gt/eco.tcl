# The hub's fence is exclusive and takes a new cell only as its member, so
# every legalization of the ECO first adds the new cells inside the fence to
# it. Without that, 486 hold buffers in the hub could not be placed (DPL-0036).
source $::env(TOP_FLOW)/hub.tcl
rename detailed_placement detailed_placement_plain
proc detailed_placement {args} {
  join_hub
  detailed_placement_plain {*}$args
}

# The top's detailed route retries on DRT-1231 by every net beside a tile
# pin, and mends or stops on markers that it leaves (reroute.tcl), where
# flow/scripts/eco.tcl alone strips one net an attempt and leaves markers to
# sign-off.
source $::env(TOP_FLOW)/reroute.tcl
wrap_detailed_route ECO
source flow/scripts/eco.tcl
