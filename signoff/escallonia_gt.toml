include = "signoff/escallonia_gt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/escallonia_gt/1_synth.v"
odb = "build/escallonia_gt/7_eco.odb"
gds = "build/escallonia_gt/7_eco.gds"

[[mode]]
name = "func"
sdc = ["flow/escallonia_gt/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/escallonia_gt/shift.sdc"]

[[macro]]
name = "gt_tile"
lef = "build/gt_tile/views/gt_tile.lef"
gds = "build/gt_tile/7_eco.gds"
lib = { slow = "build/gt_tile/views/gt_tile_ss.lib", typical = "build/gt_tile/views/gt_tile_tt.lib", fast = "build/gt_tile/views/gt_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched in the layout flow"

# Port budgets that the specification leaves to the block: scan ports in both
# modes, the asynchronous core reset, and the functional ports in scan shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "obj_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "alg_*"
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ro_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[coverage.exclude]]
module = "gt_ahb_slave"
text = ["default: begin"]
reason = "the fabric state register has five of its eight codes in use and no input leads to the other three; the default returns a corrupted state to idle"
