# Serin-PPK lane partition: limits from the specification
kind = "block"
kit = "asap7"

# twice the lane's planned 26,000 cells
cells = 52000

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

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
