# release 1.2: the 1.125 GHz grade of the tile, the release RTL laid out again at 888 ps
include = "signoff/feq_tile_1125.limits.toml"
name = "feq_tile-1125"
design = "designs/feq_tile_1125.json"

[files]
synth = "build/feq_tile_1125/1_synth.v"
def = "build/feq_tile_1125/6_final.def"
gds = "build/feq_tile_1125/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/feq_tile_1125.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feq_tile_1125_shift.sdc"]

# port budgets, equal to the constraints of each mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "in_*"
input_ns = [0.024, 0.55]

[[timing.port]]
name = "coef*"
input_ns = [0.024, 0.6]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.024, 0.6]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode only bypasses reset synchronizers, and the tile has none, since its reset comes from a top register; the port stays so that every level wires test_mode alike"
