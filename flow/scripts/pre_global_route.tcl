# Global routing preparation

# Repeat long wires
# In lane-route-trial, repair at global routing left the scan outputs at up to 470 ps of
# transition and tx_data at up to 130 ps, each driven across the lane by one buffer, since no
# wire was too long for the repair's own limit. With 50 um it cleared them.
estimate_parasitics -placement
repair_design -max_wire_length 50 -slew_margin 10
detailed_placement
global_connect
