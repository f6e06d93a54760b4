# Release 1.2 of the tile: the leg quality cut spliced into release 1.1's
# routed tile (eco/eco.mk, eco/tile/splice.tcl), with the same locked limits.
include = "signoff/gt_tile.limits.toml"
name = "gt_tile_eco"
design = "designs/gt_tile_eco.json"

[files]
synth = "build/eco/gt_tile/1_synth.v"
odb = "build/eco/gt_tile/9_eco.odb"
gds = "build/eco/gt_tile/9_eco.gds"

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
reason = "scan flops and chains are swapped in and stitched in the layout flow, and the splice stitches the added flops into them"

# Tile port budgets: the top's hub registers reach the tile pins over about
# 400 um of repeated route, so 650 ps of the period is outside the tile.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Release 1.1's routed tile is the start: its pins, outline and the place of
# every cell stay.
[frozen]
start = "build/gt_tile/7_eco.odb"
keep = ["pins", "outline", "placement"]
