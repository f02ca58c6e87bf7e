# serin_ppk constraints

# Pick the mode
# Sign-off passes SIGNOFF_MODE and the flow passes PPK_MODE (flow: func_eol with scan_en free).
set mode func_eol
if {[info exists ::env(PPK_MODE)]} {
  set mode $::env(PPK_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

source constraints/clocks.tcl
source constraints/grade.tcl

# Limit transitions
set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Group the ports
set north_inputs [get_ports -filter "direction == input" {bf*}]
set north_outputs [get_ports -filter "direction == output" {bf*}]
set south_inputs [get_ports -filter "direction == input" {fs*}]
set south_outputs [get_ports -filter "direction == output" {fs*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# Split the scan ports by clock
# Bit 12i is chain 0 of lane i and bit 48 is the top's own chain on clk_ring.
set ring_chains {0 12 24 36 48}
set ring_scan_in {}
set ring_scan_out {}
set core_scan_in {}
set core_scan_out {}
set chain_count [llength [get_ports {scan_in[*]}]]
for {set bit 0} {$bit < $chain_count} {incr bit} {
  if {$bit in $ring_chains} {
    lappend ring_scan_in "scan_in\[$bit\]"
    lappend ring_scan_out "scan_out\[$bit\]"
  } else {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}

# Drive the inputs
if {![info exists ::env(PPK_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Load the outputs
set_load 4 $north_outputs
set_load 8 $south_outputs
set_load 4 $ring_outputs
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Budget the buffer-fabric ports
set_input_delay {*}$core -max 420 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 420 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# Budget the codeword ports
set_input_delay {*}$core -max 515 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 515 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# Budget the register ring
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Budget the scan ports
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 2500 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 2500 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]
set_input_delay {*}$core -max 470 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# Clock the asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$ring 0 [get_ports rst_ring_n]

# Bound the core reset
# rst_core_n is asynchronous and ends on its own ppk_sync, so only its delay is bounded, to one clk_core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# An asynchronous reset has no hold relation to clk_core.
set_false_path -hold -from [get_ports rst_core_n]

# Bound the ring reset
# rst_ring_n is asynchronous and ends on its own ppk_sync, so only its delay is bounded, to one clk_ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports rst_ring_n]
# An asynchronous reset has no hold relation to clk_ring.
set_false_path -hold -from [get_ports rst_ring_n]
