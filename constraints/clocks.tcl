# Clocks, scan mode and crossings

# Set the periods
set core_period 937.5
set ring_period 5000.0
if {$mode in {shift shift_eol}} {
  set core_period 10000.0
  set ring_period 10000.0
}

# Create the clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en in functional modes
# Functional modes never shift, so scan_en is tied low there.
if {$mode in {func func_eol}} {
  set_case_analysis 0 [get_ports scan_en]
}

# Hold scan_en in shift modes
# Shift modes hold scan_en high. The flow leaves it free, so that hold repair also covers the scan paths.
if {$mode in {shift shift_eol}} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drop the scan ports' setup outside shift modes
# Outside shift, scan_en stays low (or, in the flow, changes only around a shift), so no register captures scan_in in a functional cycle. Shift modes time these ports at 10 ns, and every mode keeps their hold checks.
if {$mode in {func func_eol flow}} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# Drop scan_en's setup in the flow
# The flow leaves scan_en free for hold repair. Every sign-off mode holds it constant, and it settles over several shift cycles in test.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Bound the crossings from clk_core
# clk_ring is asynchronous to clk_core. Every crossing ends on a ppk_sync or on read data held until the synchronized acknowledge, so its delay is bounded to one clk_ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# A crossing has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Bound the crossings from clk_ring
# The request, address and write data of the register ring cross into clk_core through ppk_sync and held registers, so their delay is bounded to one clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# A crossing has no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
