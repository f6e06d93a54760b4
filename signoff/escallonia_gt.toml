include = "signoff/escallonia_gt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/escallonia_gt/1_synth.v"
odb = "build/escallonia_gt/6_final.odb"
gds = "build/escallonia_gt/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/escallonia_gt/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/escallonia_gt/shift.sdc"]

[[macro]]
name = "gt_tile"
lef = "build/gt_tile/views/gt_tile.lef"
gds = "build/gt_tile/6_final.gds"
lib = { slow = "build/gt_tile/views/gt_tile_ss.lib", fast = "build/gt_tile/views/gt_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched in the layout flow"
