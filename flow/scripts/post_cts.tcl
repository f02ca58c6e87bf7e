# Timing repair after the clock tree

# Clock the SRAMs from the register tree
source $::env(FLOW_SCRIPTS)/sram_clocks.tcl

# Buffer the lane's clk_core at its pin, ahead of the built tree (pin_buffer.tcl)
if {![info exists ::env(PPK_CLOCK_TRUNK)]} {
  source $::env(FLOW_SCRIPTS)/pin_buffer.tcl
  ppk_pin_buffer clk_core
}

# Balance the block's registers and SRAMs to the lanes
if {[info exists ::ppk_trunk_end]} {
  source $::env(FLOW_SCRIPTS)/clock_balance.tcl
}

# Read the constraints against the built tree
# Port budgets count from the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(PPK_SDC)
estimate_parasitics -placement

# Give register clock pins left far out on a tree net a leaf or a repeater (clock_sinks.tcl)
source $::env(FLOW_SCRIPTS)/clock_sinks.tcl
if {[llength [ppk_rehang_far_clock_pins 60]] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew
report_clock_min_period

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
