# THE TILE'S SECOND TIMING ROUND
# eco/tile/eco.tcl with release 1.1's cells kept as release 1.1 has them
# (eco/tile/keep_places.tcl): any that the first round moved go back, none
# is sized for a slew, and a slew that sizing would have mended gets a
# buffer.
source eco/tile/keep_places.tcl
source eco/tile/eco.tcl
