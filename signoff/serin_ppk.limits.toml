# Serin-PPK block: limits from the specification
kind = "block"
kit = "asap7"

# twice the top level's planned 14,000 cells
cells = 28000

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "clk_core"
modes = ["func", "func_eol"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "func_eol"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift", "shift_eol"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# buffer-fabric ports, north edge
[[timing.port]]
name = "bf*"
modes = ["func", "func_eol"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# codeword ports to and from the LDPC engines, south edge
[[timing.port]]
name = "fs*"
modes = ["func", "func_eol"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# register ring, west edge
[[timing.port]]
name = "ring_*"
modes = ["func", "func_eol"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# sustained workload, both directions, four lanes
[[goal]]
figure = "bench_pack_gbps"
min = 68.0

[[goal]]
figure = "bench_unpack_gbps"
min = 68.0
