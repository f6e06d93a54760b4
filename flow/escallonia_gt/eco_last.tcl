# LAST ECO ROUND OF THE TOP
# The last round also splits the wires whose slew stays over the margin at SS
# once their drivers are sized: the second round of the third build read
# 4 pins over 288 ps after sizing, among them wire2214/A (360.1 ps after the
# first round) behind a BUFx24 at the end of 118 um of channel, and tile
# outputs whose wires run over the neighbouring tile. flow/scripts/eco.tcl
# repairs setup right after its slew sizing, so the split runs ahead of the
# first setup repair; its buffers are then legalized, routed and extracted
# with the round's other cells.
#
# The last round also splits the longest wire of each path that the setup
# repair leaves under its margin. The top's scan inputs reach the far tiles
# through chains of wire repeaters from the south edge, around the PLL hole,
# and their budgets count from a hub register near the mean clock arrival,
# which release 1.2's clock balance puts about 75 ps later than release
# 1.1's. After the first round of its top, scan_in[4] into tile 4 read
# -6.7 ps at SS, and the setup repair made no move on it; its slowest stage
# was the 100 um wire from wire4820 to wire4819, whose wire and buffer took
# 104.8 ps, where a BUFx12f stage takes about 25 ps. A buffer at the middle
# of such a wire leaves each half about a quarter of its wire delay. A wire
# is split when it takes longer than 30 ps from its driver to the path's
# pin, and each net once.
proc split_setup_wires {margin {cell BUFx12f_ASAP7_75t_SL} {longest 30.0}} {
  set boxes [block_boxes]
  set split 0
  set done [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    set worst 0.0
    set load ""
    set driver ""
    set last ""
    set last_arrival 0.0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set direction [get_property $pin direction]
      if {$last ne "" && $direction eq "input" && $arrival - $last_arrival > $worst} {
        set worst [expr {$arrival - $last_arrival}]
        set load $pin
        set driver $last
      }
      set last $pin
      set last_arrival $arrival
    }
    set slack [get_property $end slack]
    if {$load eq "" || $worst <= $longest} {
      puts [format "ECO: setup %.1f ps at %s, longest wire %.1f ps, not split" $slack \
              [get_full_name [get_property $end endpoint]] $worst]
      continue
    }
    set net [get_nets -of_objects $load]
    set key [get_full_name $net]
    if {[dict exists $done $key] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
      continue
    }
    dict set done $key 1
    set port [expr {[get_property $driver direction] eq "input"}]
    lassign [pin_centre $driver $port] x0 y0
    lassign [pin_centre $load] x1 y1
    lassign [free_point $boxes $x0 $y0 $x1 $y1] x y
    incr split
    insert_buffer -buffer_cell $cell -load_pins $load -location [list $x $y] \
      -buffer_name eco_setup_split_$split -net_name eco_setup_split_net_$split
    puts [format "ECO: setup %.1f ps at %s: %s (%.1f ps from %s) split at (%.1f, %.1f) um" $slack \
            [get_full_name [get_property $end endpoint]] $key $worst [get_full_name $driver] $x $y]
  }
  puts "ECO: $split wires split for setup"
}

source flow/scripts/slew_split.tcl
rename repair_timing repair_timing_plain
proc repair_timing {args} {
  if {![info exists ::wires_split]} {
    set ::wires_split 1
    split_long_wires $::slew_margin
  }
  repair_timing_plain {*}$args
  if {[lindex $args 0] eq "-setup"} {
    split_setup_wires $::env(ECO_SETUP_MARGIN)
  }
}
source $::env(TOP_FLOW)/eco.tcl
