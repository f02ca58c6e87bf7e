# Global routing layers

# Reserve more of M2 and M3 in the lane
# In lane-route-trial, M2 and M3 carried 37% and 42% of their capacity against 10 to 12% on
# M4 to M6, and the first detailed-routing pass ended with 16,024 markers, 14,900 of them on
# M2 and M3. The placer keeps the floorplan's 0.25, so only the router sees this. The block
# keeps 0.25, from which its bus strip is sized, and overflowed with these values.
if {$::env(DESIGN_NAME) eq "ppk_lane"} {
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
}

# Repeat long wires
# In lane-route-trial, repair at global routing left the scan outputs at up to 470 ps of
# transition and tx_data at up to 130 ps, each driven across the lane by one buffer, since no
# wire was too long for the repair's own limit. With 50 um it cleared them.
estimate_parasitics -placement
repair_design -max_wire_length 50 -slew_margin 10
detailed_placement
global_connect
