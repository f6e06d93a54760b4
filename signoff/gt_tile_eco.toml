# Release 1.2 of the tile: the leg quality cut spliced into release 1.1's
# routed tile (eco/eco.mk, eco/tile/splice.tcl), with the same locked limits.
include = "signoff/gt_tile.limits.toml"
name = "gt_tile_eco"
design = "designs/gt_tile_eco.json"

[files]
synth = "build/eco/gt_tile/1_synth.v"
odb = "build/eco/gt_tile/9_eco.odb"
gds = "build/eco/gt_tile/9_eco.gds"

# Release 1.2's tile constraints: release 1.1's, with each port's minimum
# delay from release 1.1's flat timing (make eco-tile-sdc).
[[mode]]
name = "func"
sdc = ["eco/tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gt_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched in the layout flow, and the splice stitches the added flops into them"

# Tile port budgets: the top's hub registers reach the tile pins over about
# 400 um of repeated route, so 650 ps of the period is outside the tile.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Release 1.1's routed tile is the start: its pins, outline, the place of
# every cell and its clock tree stay. The clock tree gains the 80 flops that
# the change adds (72 qual_min bits, access_data[31:28], read_data[31:28]),
# each on the clock net of its word (eco/tile/splice.tcl); they are listed
# by name, as the check prints them, so that no other sink may change.
[frozen]
start = "build/gt_tile/7_eco.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "the change adds 80 flops, each clocked by the clock net of the register word it extends"
except = [
  "u_config.access_data[28]$_DFF_P_",
  "u_config.access_data[29]$_DFF_P_",
  "u_config.access_data[30]$_DFF_P_",
  "u_config.access_data[31]$_DFF_P_",
  "u_config.read_data[28]$_DFF_P_",
  "u_config.read_data[29]$_DFF_P_",
  "u_config.read_data[30]$_DFF_P_",
  "u_config.read_data[31]$_DFF_P_",
  "u_config.g_condition[0].u_leg_a_pt.value[24]$_DFF_P_",
  "u_config.g_condition[0].u_leg_a_pt.value[25]$_DFF_P_",
  "u_config.g_condition[0].u_leg_a_pt.value[26]$_DFF_P_",
  "u_config.g_condition[0].u_leg_a_pt.value[27]$_DFF_P_",
  "u_config.g_condition[0].u_leg_b_pt.value[24]$_DFF_P_",
  "u_config.g_condition[0].u_leg_b_pt.value[25]$_DFF_P_",
  "u_config.g_condition[0].u_leg_b_pt.value[26]$_DFF_P_",
  "u_config.g_condition[0].u_leg_b_pt.value[27]$_DFF_P_",
  "u_config.g_condition[1].u_leg_a_pt.value[24]$_DFF_P_",
  "u_config.g_condition[1].u_leg_a_pt.value[25]$_DFF_P_",
  "u_config.g_condition[1].u_leg_a_pt.value[26]$_DFF_P_",
  "u_config.g_condition[1].u_leg_a_pt.value[27]$_DFF_P_",
  "u_config.g_condition[1].u_leg_b_pt.value[24]$_DFF_P_",
  "u_config.g_condition[1].u_leg_b_pt.value[25]$_DFF_P_",
  "u_config.g_condition[1].u_leg_b_pt.value[26]$_DFF_P_",
  "u_config.g_condition[1].u_leg_b_pt.value[27]$_DFF_P_",
  "u_config.g_condition[2].u_leg_a_pt.value[24]$_DFF_P_",
  "u_config.g_condition[2].u_leg_a_pt.value[25]$_DFF_P_",
  "u_config.g_condition[2].u_leg_a_pt.value[26]$_DFF_P_",
  "u_config.g_condition[2].u_leg_a_pt.value[27]$_DFF_P_",
  "u_config.g_condition[2].u_leg_b_pt.value[24]$_DFF_P_",
  "u_config.g_condition[2].u_leg_b_pt.value[25]$_DFF_P_",
  "u_config.g_condition[2].u_leg_b_pt.value[26]$_DFF_P_",
  "u_config.g_condition[2].u_leg_b_pt.value[27]$_DFF_P_",
  "u_config.g_condition[3].u_leg_a_pt.value[24]$_DFF_P_",
  "u_config.g_condition[3].u_leg_a_pt.value[25]$_DFF_P_",
  "u_config.g_condition[3].u_leg_a_pt.value[26]$_DFF_P_",
  "u_config.g_condition[3].u_leg_a_pt.value[27]$_DFF_P_",
  "u_config.g_condition[3].u_leg_b_pt.value[24]$_DFF_P_",
  "u_config.g_condition[3].u_leg_b_pt.value[25]$_DFF_P_",
  "u_config.g_condition[3].u_leg_b_pt.value[26]$_DFF_P_",
  "u_config.g_condition[3].u_leg_b_pt.value[27]$_DFF_P_",
  "u_config.g_condition[4].u_leg_a_pt.value[24]$_DFF_P_",
  "u_config.g_condition[4].u_leg_a_pt.value[25]$_DFF_P_",
  "u_config.g_condition[4].u_leg_a_pt.value[26]$_DFF_P_",
  "u_config.g_condition[4].u_leg_a_pt.value[27]$_DFF_P_",
  "u_config.g_condition[4].u_leg_b_pt.value[24]$_DFF_P_",
  "u_config.g_condition[4].u_leg_b_pt.value[25]$_DFF_P_",
  "u_config.g_condition[4].u_leg_b_pt.value[26]$_DFF_P_",
  "u_config.g_condition[4].u_leg_b_pt.value[27]$_DFF_P_",
  "u_config.g_condition[5].u_leg_a_pt.value[24]$_DFF_P_",
  "u_config.g_condition[5].u_leg_a_pt.value[25]$_DFF_P_",
  "u_config.g_condition[5].u_leg_a_pt.value[26]$_DFF_P_",
  "u_config.g_condition[5].u_leg_a_pt.value[27]$_DFF_P_",
  "u_config.g_condition[5].u_leg_b_pt.value[24]$_DFF_P_",
  "u_config.g_condition[5].u_leg_b_pt.value[25]$_DFF_P_",
  "u_config.g_condition[5].u_leg_b_pt.value[26]$_DFF_P_",
  "u_config.g_condition[5].u_leg_b_pt.value[27]$_DFF_P_",
  "u_config.g_condition[6].u_leg_a_pt.value[24]$_DFF_P_",
  "u_config.g_condition[6].u_leg_a_pt.value[25]$_DFF_P_",
  "u_config.g_condition[6].u_leg_a_pt.value[26]$_DFF_P_",
  "u_config.g_condition[6].u_leg_a_pt.value[27]$_DFF_P_",
  "u_config.g_condition[6].u_leg_b_pt.value[24]$_DFF_P_",
  "u_config.g_condition[6].u_leg_b_pt.value[25]$_DFF_P_",
  "u_config.g_condition[6].u_leg_b_pt.value[26]$_DFF_P_",
  "u_config.g_condition[6].u_leg_b_pt.value[27]$_DFF_P_",
  "u_config.g_condition[7].u_leg_a_pt.value[24]$_DFF_P_",
  "u_config.g_condition[7].u_leg_a_pt.value[25]$_DFF_P_",
  "u_config.g_condition[7].u_leg_a_pt.value[26]$_DFF_P_",
  "u_config.g_condition[7].u_leg_a_pt.value[27]$_DFF_P_",
  "u_config.g_condition[7].u_leg_b_pt.value[24]$_DFF_P_",
  "u_config.g_condition[7].u_leg_b_pt.value[25]$_DFF_P_",
  "u_config.g_condition[7].u_leg_b_pt.value[26]$_DFF_P_",
  "u_config.g_condition[7].u_leg_b_pt.value[27]$_DFF_P_",
  "u_config.g_condition[8].u_leg_a_pt.value[24]$_DFF_P_",
  "u_config.g_condition[8].u_leg_a_pt.value[25]$_DFF_P_",
  "u_config.g_condition[8].u_leg_a_pt.value[26]$_DFF_P_",
  "u_config.g_condition[8].u_leg_a_pt.value[27]$_DFF_P_",
  "u_config.g_condition[8].u_leg_b_pt.value[24]$_DFF_P_",
  "u_config.g_condition[8].u_leg_b_pt.value[25]$_DFF_P_",
  "u_config.g_condition[8].u_leg_b_pt.value[26]$_DFF_P_",
  "u_config.g_condition[8].u_leg_b_pt.value[27]$_DFF_P_",
]
