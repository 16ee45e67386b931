# release 1.4 at 888 ps: the register access repair, a metal-only ECO of release 1.3's routed top, with the grade's limits
include = "signoff/feq_top_1125.limits.toml"
name = "feq_top-access-1125"
design = "eco/access/design_888.json"

[files]
synth = "build/eco/access/synth_888/1_synth.v"
def = "build/eco/access/layout_888/6_final.def"
gds = "build/eco/access/layout_888/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/feq_top_1125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_top_1125_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/access/src_888/tb/models/fakeram7_256x32.sv"]

# the grade's tile, judged by its own configuration, whose run report the levels check reads
[[macro]]
name = "feq_tile"
lef = "build/feq_tile_1125/views/feq_tile.lef"
gds = "build/feq_tile_1125/6_final.gds"
lib = { slow = "build/feq_tile_1125/views/feq_tile_ss.lib", typical = "build/feq_tile_1125/views/feq_tile_tt.lib", fast = "build/feq_tile_1125/views/feq_tile_ff.lib" }
report = "build/signoff/feq_tile-1125/report.json"

# Every cell of release 1.3's top stays in its place with its master, and only wires and vias
# below M5 change. The start is that top's final DEF, written from the same database as its
# 6_final.odb. M5 to M9, every via above M4 and Pad are kept. M1 to M4 and V1 to V3 carry the
# changed nets' old and new shapes (build/eco/access/layout_888/reports/access_layers.rpt).
[frozen]
start = "build/eco/armed/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9", "Pad"]
reason = "a metal-only ECO of release 1.3's top moves the request fields' enable inverter and enable pins to the load condition, rewires ten spare cells of the south group for the window's load value, and reroutes only the nets whose pins changed, below M5"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# twice the 33 nets that the ECO script's first run on the start layout changed, set before the
# first sign-off run
[[goal]]
figure = "nets_rerouted"
max = 66

[power]
sources.VDD = [
    ["M9", 4.290, 27.460], ["M9", 9.827, 27.460], ["M9", 15.364, 27.460], ["M9", 87.345, 27.460],
    ["M9", 92.882, 27.460], ["M9", 164.863, 27.460], ["M9", 170.400, 27.460], ["M9", 175.937, 27.460],
    ["M9", 242.381, 27.460], ["M9", 247.918, 27.460], ["M9", 253.455, 27.460], ["M9", 43.049, 67.460],
    ["M9", 48.586, 67.460], ["M9", 54.123, 67.460], ["M9", 126.104, 67.460], ["M9", 131.641, 67.460],
    ["M9", 137.178, 67.460], ["M9", 203.622, 67.460], ["M9", 209.159, 67.460], ["M9", 214.696, 67.460],
    ["M9", 4.290, 107.460], ["M9", 9.827, 107.460], ["M9", 15.364, 107.460], ["M9", 87.345, 107.460],
    ["M9", 92.882, 107.460], ["M9", 164.863, 107.460], ["M9", 170.400, 107.460], ["M9", 175.937, 107.460],
    ["M9", 242.381, 107.460], ["M9", 247.918, 107.460], ["M9", 253.455, 107.460], ["M9", 43.049, 147.460],
    ["M9", 48.586, 147.460], ["M9", 54.123, 147.460], ["M9", 126.104, 147.460], ["M9", 131.641, 147.460],
    ["M9", 137.178, 147.460], ["M9", 203.622, 147.460], ["M9", 209.159, 147.460], ["M9", 214.696, 147.460],
    ["M9", 4.290, 187.460], ["M9", 9.827, 187.460], ["M9", 15.364, 187.460], ["M9", 87.345, 187.460],
    ["M9", 92.882, 187.460], ["M9", 164.863, 187.460], ["M9", 170.400, 187.460], ["M9", 175.937, 187.460],
    ["M9", 242.381, 187.460], ["M9", 247.918, 187.460], ["M9", 253.455, 187.460],
]
sources.VSS = [
    ["M9", 45.986, 27.460], ["M9", 51.523, 27.460], ["M9", 57.060, 27.460], ["M9", 123.504, 27.460],
    ["M9", 129.041, 27.460], ["M9", 134.578, 27.460], ["M9", 206.559, 27.460], ["M9", 212.096, 27.460],
    ["M9", 217.633, 27.460], ["M9", 7.227, 67.460], ["M9", 12.764, 67.460], ["M9", 84.745, 67.460],
    ["M9", 90.282, 67.460], ["M9", 95.819, 67.460], ["M9", 162.263, 67.460], ["M9", 167.800, 67.460],
    ["M9", 173.337, 67.460], ["M9", 245.318, 67.460], ["M9", 250.855, 67.460], ["M9", 256.392, 67.460],
    ["M9", 45.986, 107.460], ["M9", 51.523, 107.460], ["M9", 57.060, 107.460], ["M9", 123.504, 107.460],
    ["M9", 129.041, 107.460], ["M9", 134.578, 107.460], ["M9", 206.559, 107.460], ["M9", 212.096, 107.460],
    ["M9", 217.633, 107.460], ["M9", 7.227, 147.460], ["M9", 12.764, 147.460], ["M9", 84.745, 147.460],
    ["M9", 90.282, 147.460], ["M9", 95.819, 147.460], ["M9", 162.263, 147.460], ["M9", 167.800, 147.460],
    ["M9", 173.337, 147.460], ["M9", 245.318, 147.460], ["M9", 250.855, 147.460], ["M9", 256.392, 147.460],
    ["M9", 45.986, 187.460], ["M9", 51.523, 187.460], ["M9", 57.060, 187.460], ["M9", 123.504, 187.460],
    ["M9", 129.041, 187.460], ["M9", 134.578, 187.460], ["M9", 206.559, 187.460], ["M9", 212.096, 187.460],
    ["M9", 217.633, 187.460],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies above bit 15, so the upper write data is never stored, and a transfer is taken on htrans[1] alone because NONSEQ and SEQ are handled alike"

# resets: each raw reset pin reaches only two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_core_reset_fabric.first_stage", "u_core_reset_fabric.second_stage", "u_regbank.u_core_reset_sync.first_stage"]
reason = "the core reset pin is asynchronous and enters a reset synchronizer on each clock, and the fabric side also samples the released core reset in a plain two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.first_stage", "u_fabric_reset.second_stage", "u_fabric_reset_core.first_stage", "u_fabric_reset_core.second_stage", "u_core_regs.u_fabric_reset_sync.first_stage"]
reason = "the fabric reset pin is asynchronous and enters a reset synchronizer on each clock, and the core side also samples the released fabric reset in a plain two-flop synchronizer"

# register access handshake between the fabric and the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_regbank.request_q", "u_core_regs.acknowledge_q"]
reason = "request and acknowledge of the four-phase register access handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regbank.request_write_q", "u_regbank.request_index_q", "u_regbank.request_write_data_q"]
to = ["u_core_regs.hold_write_q", "u_core_regs.hold_index_q", "u_core_regs.hold_data_q"]
reason = "the access is held stable from before the request rises until the acknowledge is seen, also through a fabric reset, because only an accepted address phase loads the write flag and the index and no reset clears them, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data_q"]
to = ["u_regbank.hrdata_q"]
reason = "the read data is held stable while the acknowledge is high, and the fabric captures it on the synchronized acknowledge"

# test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "scan_en and test_mode are set by the tester before any clock runs and are held for the whole test or mission"
