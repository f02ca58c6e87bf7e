include = "signoff/ppk_lane.limits.toml"
design = "designs/ppk_lane.json"
# A large design: every tool's time-out is multiplied by this.
patience = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = ["bf_pk_desc[63]"]
reason = "descriptor bit 63 is reserved: the interface gives it as 0 and the lane ignores it (doc/interface.rst, descriptor fields)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en is 0 in the functional modes"

[[mode]]
name = "func"
sdc = ["constraints/ppk_lane.sdc"]

[[mode]]
name = "func_eol"
sdc = ["constraints/ppk_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppk_lane.sdc"]

[[mode]]
name = "shift_eol"
sdc = ["constraints/ppk_lane.sdc"]

[files]
synth = "build/flow/ppk_lane/results/asap7/ppk_lane/base/1_2_yosys.v"
odb = "build/flow/ppk_lane/results/asap7/ppk_lane/base/6_final.odb"
gds = "build/flow/ppk_lane/results/asap7/ppk_lane/base/6_final.gds"

# Port budgets of the lane, derived from the top's paths (constraints/ppk_lane.sdc)
[[timing.port]]
name = "bf*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bank*_rdata*"
input_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bank*"
output_ns = [0.0, 0.200]
load_ff = 4

[[timing.port]]
name = "tx_ready"
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 0.470]
load_ff = 4

[[timing.port]]
name = "slot_release"
output_ns = [0.0, 0.375]
load_ff = 4

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "slot_*"
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_core"
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lane_id*"
input_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_ring"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"
