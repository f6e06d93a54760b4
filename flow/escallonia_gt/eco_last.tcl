# LAST ECO ROUND OF THE TOP
# The last round also splits the wires whose slew stays over the margin at SS
# once their drivers are sized: the second round of the third build read
# 4 pins over 288 ps after sizing, among them wire2214/A (360.1 ps after the
# first round) behind a BUFx24 at the end of 118 um of channel, and tile
# outputs whose wires run over the neighbouring tile. flow/scripts/eco.tcl
# repairs setup right after its slew sizing, so the split runs ahead of the
# first setup repair; its buffers are then legalized, routed and extracted
# with the round's other cells.
source flow/scripts/slew_split.tcl
rename repair_timing repair_timing_plain
proc repair_timing {args} {
  if {![info exists ::wires_split]} {
    set ::wires_split 1
    split_long_wires $::slew_margin
  }
  repair_timing_plain {*}$args
}
source $::env(TOP_FLOW)/eco.tcl
