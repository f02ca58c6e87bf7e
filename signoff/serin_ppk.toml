include = "signoff/serin_ppk.limits.toml"
design = "designs/serin_ppk.json"
# A large design: every tool's time-out is multiplied by this.
patience = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en is 0 in the functional modes"

[[mode]]
name = "func"
sdc = ["constraints/serin_ppk.sdc"]

[[mode]]
name = "func_eol"
sdc = ["constraints/serin_ppk.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/serin_ppk.sdc"]

[[mode]]
name = "shift_eol"
sdc = ["constraints/serin_ppk.sdc"]

[files]
synth = "build/flow/serin_ppk/results/asap7/serin_ppk/base/1_2_yosys.v"
odb = "build/flow/serin_ppk/results/asap7/serin_ppk/base/6_final.odb"
gds = "build/flow/serin_ppk/results/asap7/serin_ppk/base/6_final.gds"

[vars]
lane_views = "build/flow/ppk_lane/views"

[[macro]]
name = "ppk_lane"
lef = "$lane_views/ppk_lane.lef"
gds = "$lane_views/ppk_lane.gds"
lib = { slow = "$lane_views/ppk_lane_slow.lib", typical = "$lane_views/ppk_lane_typical.lib", fast = "$lane_views/ppk_lane_fast.lib" }

# Port budgets in the shift modes, which the functional entries above leave out
[[timing.port]]
name = "bf*"
modes = ["shift", "shift_eol"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fs*"
modes = ["shift", "shift_eol"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "ring_*"
modes = ["shift", "shift_eol"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan, clock and reset pins on the west edge
[[timing.port]]
name = "scan*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
