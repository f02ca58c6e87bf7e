# After global placement

source $::env(FLOW_SCRIPTS)/scan_insert.tcl

# Move the relay slices beside their lanes (the block only)
# Instance names keep the netlist's escaped brackets. The chains are stitched after the move,
# so that they follow the relays.
if {[info exists ::env(PPK_RELAY_LANES)]} {
  source $::env(FLOW_SCRIPTS)/relay_place.tcl
  foreach lane $::env(PPK_RELAY_LANES) {
    ppk_place_relay u_lane$lane [format {g_codeword_skid\[%d\].g_relay.u_relay.} $lane] 10 7
  }
}

# Stitch the scan chains
scan_stitch
estimate_parasitics -placement
