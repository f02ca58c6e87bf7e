include = "signoff/serin_ppk.limits.toml"
design = "designs/serin_ppk.json"
# A large design: every tool's time-out is multiplied by this.
patience = 4

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = ["fs0_rx_first", "fs1_rx_first", "fs2_rx_first", "fs3_rx_first"]
reason = "the read ports delimit codewords by rx_last alone, and rx_first is kept for the interface (doc/interface.rst, codeword ports)"

# Crossings between clk_core and clk_ring at the block's register ring node, and its resets
# (doc/spec.rst, Ring and registers). The lanes' own crossings are listed at their level.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.reg_ack", "u_ring_node.reg_req"]
reason = "the request and acknowledge of the ring's register handshake, each into a two-flop synchronizer (ppk_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ring_n"]
reason = "the block's reset inputs, asserted asynchronously and taken into each domain through a two-flop synchronizer (ppk_sync)"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_top.rst_out"]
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

# The lanes' chain inputs, which the crossing search sees as the block's pins reaching a macro
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "the lanes' scan chain inputs; in the functional modes scan_en is 0, so the lanes' scan flops take their functional inputs and never capture scan_in"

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
