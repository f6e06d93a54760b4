# FLOORPLAN
# The outline is release 1.1's, which 58% starting utilization gave for its
# cells. Release 1.2's cells start at about 59.6% in it: at 58% the die
# would be 7,083 um2, over the 6,950 um2 limit.
set tile_width 68.688
# With the top's 11.88 um channel the row pitch is 112.32 um, 26 M6 strap pitches,
# and the die comes out near 1.4:1.
set tile_height 100.44
set core_margin 1.08
set site asap7sc7p5t
set tap_distance 25

# PINS
set pin_layer M4
set pin_depth 0.192
set pin_corner_margin 2.0

# POWER GRID
set rail_pitch 0.54
set strap_pitch 4.32
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_width 0.288
set m6_strap_spacing 0.096

# SCAN
set scan_chains 4
set scan_strip_height 2.16

# PLACEMENT AND ROUTING
set min_routing_layer M2
set max_routing_layer M6
set place_density_margin 0.10
set cell_padding 1

# CLOCK TREE
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40

# TIMING REPAIR
# Hold inside the tile reads 4 to 6 ps worse in flat timing, so 8 ps are kept.
set setup_margin 20
set hold_margin 8
