source flow/escallonia_gt/func.sdc

# TILE OUTPUTS
# The tile's timing model gives each output the clock to output of its latest
# path, so at the fast corner it reads about 20 ps later than the tile's
# earliest path. The repairs derate the tiles early to that path, so that
# hold into the hub is mended against it. Sign-off does not read this file.
set_timing_derate -early 0.85 -cell_delay [get_cells -filter "ref_name == gt_tile"]
