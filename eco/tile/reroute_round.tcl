# One marker round of route_rounds_apart (flow/escallonia_gt/reroute.tcl)
# on the tile, in a session of its own: the named nets lose their wires, are
# routed again on the tile's layers (ROUND_LAYERS) inside release 1.1's
# abstract (eco/tile/bands.tcl), and the database is written back.
source flow/escallonia_gt/reroute.tcl
source eco/tile/router_log.tcl
source eco/tile/bands.tcl
read_db $::env(ROUND_DB)
set list [open $::env(ROUND_NETS)]
set names [split [string trim [read $list]] "\n"]
close $list
strip_wires [named_nets $names]
set_routing_layers -signal $::env(ROUND_LAYERS)
route_with_retries $::env(ROUND_REPORT) $::env(ROUND_LABEL) {*}$::env(ROUND_ARGS)
write_db $::env(ROUND_DB)
