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

# Crossings between clk_core and clk_ring, all at the register ring node (doc/spec.rst, Ring and registers)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.reg_ack", "u_ring_node.reg_req"]
reason = "the request and acknowledge of the ring's register handshake, each into a two-flop synchronizer (ppk_sync)"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_out"]
reason = "the core reset, seen by the ring node through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.reg_rdata", "u_reg_port.reg_status[1]"]
to = ["u_ring_node.frame"]
reason = "the answer is held while reg_ack is high; the ring node loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame"]
to = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "the ring node holds the request frame from before reg_req rises until the acknowledge; the register port loads it on the synchronized request"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "the lane's number, tied to a constant at the block (rtl/serin_ppk.sv)"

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
# The fabric pins take the block's 420 ps and its 60 ps share between port and pin
[[timing.port]]
name = "bf*"
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bank*_rdata*"
# minimum: bank clock-to-output 218 ps x 0.90, less 96 ps for a bank clocked ahead of the lane's registers
input_ns = [0.100, 0.700]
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
