# The hub's fence is exclusive and takes a new cell only as its member, so
# every legalization of the ECO first adds the new cells inside the fence to
# it. Without that, 486 hold buffers in the hub could not be placed (DPL-0036).
source $::env(TOP_FLOW)/hub.tcl
rename detailed_placement detailed_placement_plain
proc detailed_placement {args} {
  join_hub
  detailed_placement_plain {*}$args
}
source flow/scripts/eco.tcl
