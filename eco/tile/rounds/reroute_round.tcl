# A MARKER ROUND OF THE TILE'S TIMING ROUNDS
# eco/tile/reroute_round.tcl, with the router seeing guides only on the nets
# that it is to route (eco/tile/kept_guides.tcl). eco/tile/eco.tcl points
# route_rounds_apart here; the splice's rounds use eco/tile/reroute_round.tcl
# as they are.
source eco/tile/kept_guides.tcl
source eco/tile/reroute_round.tcl
