# Release 1.2 of the top: release 1.1's routed top with the tiles of the leg
# quality cut (eco/eco.mk), with the same locked limits.
include = "signoff/escallonia_gt.limits.toml"
name = "escallonia_gt_eco"
design = "designs/escallonia_gt_eco.json"
patience = 4

[files]
synth = "build/eco/escallonia_gt/1_synth.v"
odb = "build/eco/escallonia_gt/9_eco.odb"
gds = "build/eco/escallonia_gt/9_eco.gds"

[[mode]]
name = "func"
sdc = ["flow/escallonia_gt/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/escallonia_gt/shift.sdc"]

[[macro]]
name = "gt_tile"
lef = "build/eco/gt_tile/views/gt_tile.lef"
gds = "build/eco/gt_tile/9_eco.gds"
lib = { slow = "build/eco/gt_tile/views/gt_tile_ss.lib", typical = "build/eco/gt_tile/views/gt_tile_tt.lib", fast = "build/eco/gt_tile/views/gt_tile_ff.lib" }

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells a sequential transfer from a non-sequential one; the slave takes every transfer on its own, so only HTRANS[1] is read"

# CLOCK CROSSINGS
# Every crossing is the four-phase handshake of the register path, or the core
# reset. Request, acknowledge and the core reset status pass two-flop
# synchronizers; address, data and read data are held while the strobe that
# qualifies them is up.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req"]
to = ["u_cfg_bridge.u_req_sync.capture"]
gated_by = ["u_reset_pipe.rst_n"]
reason = "request of the handshake, held until the acknowledge is seen; the synchronizer is cleared by the core domain's pipelined reset, so that a core reset leaves it at its reset value"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.ack", "u_reset_pipe.core_in_reset"]
reason = "acknowledge of the handshake and the core domain's reset status, both into two-flop synchronizers of the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_write", "u_ahb_slave.req_wdata"]
reason = "address, direction and write data are loaded as the request rises and held until the acknowledge is seen; the core samples them after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.ack_rdata"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "read data is held from before the acknowledge rises until the request falls; the fabric loads it after its acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.sample_first"]
modes = ["func"]
reason = "the asynchronous core reset pin is sampled by a two-flop synchronizer, stretched and pipelined to the core registers"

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

# Release 1.1's routed top is the start: its pins, outline, the place of
# every cell, its clock tree and its logic stay; an ECO round may only add
# and size buffers. The start is release 1.1's DEF, written by the same
# stage as its database, from which the ECO's start is read with the new
# tile abstract (eco/top/start.tcl). A start that is the final layout itself
# is refused, which a copy of release 1.1's database would be when the top
# needs no round of its own.
[frozen]
start = "build/escallonia_gt/7_eco.def"
keep = ["pins", "outline", "placement", "clock_tree", "logic"]
