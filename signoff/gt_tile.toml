include = "signoff/gt_tile.limits.toml"
design = "designs/gt_tile.json"

[files]
synth = "build/gt_tile/1_synth.v"
odb = "build/gt_tile/7_eco.odb"
gds = "build/gt_tile/7_eco.gds"

[[mode]]
name = "func"
sdc = ["flow/gt_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gt_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched in the layout flow"

# Tile port budgets: the top's hub registers reach the tile pins over about
# 400 um of repeated route, so 650 ps of the period is outside the tile.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
