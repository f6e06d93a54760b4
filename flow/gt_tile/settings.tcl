# FLOORPLAN
set tile_utilization 0.58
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

# PLACEMENT AND ROUTING
set min_routing_layer M2
set max_routing_layer M6
set place_density_margin 0.10
set cell_padding 1
