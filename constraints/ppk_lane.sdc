# ppk_lane constraints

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
set clock_ports [get_ports {clk_core clk_ring}]
set fabric_inputs [get_ports {bf_pk_valid bf_pk_data[*] bf_pk_first bf_pk_desc[*] bf_up_ready bf_ur_valid bf_ur_lba[*] bf_ur_tag[*] bf_ur_index[*] bf_ur_last}]
set fabric_outputs [get_ports {bf_pk_ready bf_up_valid bf_up_data[*] bf_up_first bf_up_last bf_up_bytes[*] bf_up_lba[*] bf_up_port[*] bf_up_tag[*] bf_up_raw bf_up_status[*] bf_ur_ready[*]}]
set bank_read_data [get_ports {bank0_rdata[*] bank1_rdata[*]}]
set bank_address [get_ports {bank0_ce bank0_addr[*] bank1_ce bank1_addr[*]}]
set codeword_out [get_ports {tx_valid tx_data[*] tx_first tx_last tx_page[*]}]
set codeword_ready [get_ports tx_ready]
set fill_and_slot [get_ports {fill_valid fill_sel fill_addr[*] fill_data[*] slot_done slot_offset[*] slot_sor slot_eor slot_port[*] slot_tag[*] slot_index[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] rst_ring}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# Drive the inputs
# Abstract views are written without a driving cell, which would count into every arc of the model.
if {![info exists ::env(PPK_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Load the outputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Budget the buffer-fabric ports
# The block's bf<i> ports take 420 ps, and the block keeps 60 ps of it between its port and
# this pin. That covers its port buffer and wire (about 20 ps at SS), the late and early
# derates on its clock path to this pin (about 25 ps over some 175 ps, which the ideal clock
# at this pin does not see) and the derates that the views add to each pin's checks (up to
# 8 ps), with a few ps to spare.
set_input_delay {*}$core -max 480 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 480 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# Budget the ports that face the top
# Derived from the top's paths, in ps at the slow corner:
#
#   Port                       Dir  Max   Derivation (every minimum is 0 but the read data's)
#   bank0/1_rdata              in   700   bank clock-to-output 218 x 1.10 = 240, wire and repeaters 460
#   bank0/1_ce, bank0/1_addr   out  200   bank setup 50 x 1.10 = 55, address mux 35, wire 110
#   tx_*                       out  470   half the period for the outbound crossbar and its wire
#   tx_ready                   in   250   slice register clock-to-output 127 x 1.10 = 140, wire and repeaters 110
#   fill_*, slot_*             in   375   40% of the period from the inbound crossbar registers
#   slot_release               out  375   40% of the period to the slot counters
#   rst_core                   in   375   40% of the period from the top's reset stage
#   lane_id                    in   100   tied at the top, so only the tie's wire
#   ring_*, rst_ring           both 2000  40% of the ring period, as at the block's ring pins
#   scan_in, scan_out          both half the period of the chain's clock
#   scan_en                    in   470   half the clk_core period
#
# The address wire term is lane 0's path to its banks in the fabric column, about 250 um. The
# read data crosses up to about 300 um of the column (291 um from u_bank0 to lane 0 in
# top-place-3) and ends in a flop next to the lane's pin. The 237 ps left in the period then
# cover the setup uncertainty (28), the flop setup (30) and the wire from the pin to the flop.
# The read data's minimum is the bank's clock-to-output at the early derate, 218 x 0.90 = 196,
# less 96 for a bank clocked ahead of the lane's registers (the top balances the banks' clock
# pins to the lanes' registers). With 0 here, hold repair at FF put up to 40 ps of buffers on
# paths that had 25.6 ps of setup slack at SS, and setup fell to -146.9 ps (lane-eco-2).
set_input_delay {*}$core -max 700 $bank_read_data
set_input_delay {*}$core -min 100 $bank_read_data
set_output_delay {*}$core -max 200 $bank_address
set_output_delay {*}$core -min 0 $bank_address
set_output_delay {*}$core -max 470 $codeword_out
set_output_delay {*}$core -min 0 $codeword_out
set_input_delay {*}$core -max 250 $codeword_ready
set_input_delay {*}$core -min 0 $codeword_ready
set_input_delay {*}$core -max 375 $fill_and_slot
set_input_delay {*}$core -min 0 $fill_and_slot
set_output_delay {*}$core -max 375 [get_ports slot_release]
set_output_delay {*}$core -min 0 [get_ports slot_release]
set_input_delay {*}$core -max 375 [get_ports rst_core]
set_input_delay {*}$core -min 0 [get_ports rst_core]
set_input_delay {*}$core -max 100 [get_ports {lane_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {lane_id[*]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Budget the scan ports
# Chain 0 runs on clk_ring and chains 1 to 11 on clk_core.
set core_scan_in {}
set core_scan_out {}
for {set bit 1} {$bit < 12} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core -max 470 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
