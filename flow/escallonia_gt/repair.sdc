source flow/escallonia_gt/func.sdc

# TILE OUTPUTS
# The repairs time the tiles' outputs 15% early at every corner. The views
# carry early clock-to-output arcs, and the derate is kept on them as the
# repairs' hold margin on the paths into the hub, because hold through a
# tile reads 4 to 6 ps worse in flat timing than through its views.
# Sign-off does not read this file.
set_timing_derate -early 0.85 -cell_delay [get_cells -filter "ref_name == gt_tile"]
