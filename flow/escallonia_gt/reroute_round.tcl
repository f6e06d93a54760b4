# One marker round of route_rounds_apart (reroute.tcl) in a session of its
# own: the named nets lose their wires, are routed again, and the database
# is written back.
source [file join [file dirname [info script]] reroute.tcl]
# reroute_test.tcl gives a scripted router here.
if {[info exists ::env(ROUND_ROUTER_SCRIPT)]} {
  source $::env(ROUND_ROUTER_SCRIPT)
}
read_db $::env(ROUND_DB)
set list [open $::env(ROUND_NETS)]
set names [split [string trim [read $list]] "\n"]
close $list
strip_wires [named_nets $names]
set_routing_layers -signal M2-M7
route_with_retries $::env(ROUND_REPORT) $::env(ROUND_LABEL) {*}$::env(ROUND_ARGS)
write_db $::env(ROUND_DB)
