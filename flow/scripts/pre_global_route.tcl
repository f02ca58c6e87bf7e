# Global routing preparation

# Repeat long wires
# In lane-route-trial, repair at global routing left the scan outputs at up to 470 ps of
# transition and tx_data at up to 130 ps, each driven across the lane by one buffer, since no
# wire was too long for the repair's own limit. With 50 um it cleared them.
estimate_parasitics -placement
repair_design -max_wire_length 50 -slew_margin 10

detailed_placement

# Lay long repeater chains again (the block only, rebuild_chains.tcl)
# PPK_GRT_CHAINS gives the setup slack in ps, at placement parasitics, under which a path's
# chains of four or more single-load buffers are laid again with BUFx6f every 45 um (under
# the 50 um wire limit above, so that the repair leaves them alone). Global
# routing of the block put lane 0's tx_data through 19 BUFx2 and BUFx3 over 265 um into the
# codeword slices, -156.6 ps at global-route parasitics where placement had timed -26.5 ps
# (top-place-8).
if {[info exists ::env(PPK_GRT_CHAINS)]} {
  source $::env(FLOW_SCRIPTS)/rebuild_chains.tcl
  estimate_parasitics -placement
  puts "pre_global_route: setup [format %.1f [sta::worst_slack -max]] ps before the chains"
  ppk_rebuild_chains $::env(PPK_GRT_CHAINS) 45 BUFx6f_ASAP7_75t_L 4 5000 1
  detailed_placement
  estimate_parasitics -placement
  puts "pre_global_route: setup [format %.1f [sta::worst_slack -max]] ps after the chains"
}

# Take buffers off the lanes' far sides (the block only, lane_crossings.tcl)
# The legalizer puts repair buffers that land on a lane into the channels beside it, so the
# nets are searched once the buffers are legal, and legalized again after the moves.
if {[info exists ::env(PPK_LANE_CROSSINGS)]} {
  source $::env(PROJECT_ROOT)/flow/scripts/lane_crossings.tcl
  puts "pre_global_route: [ppk_move_crossings] buffers moved into the strip"
  detailed_placement
  puts "pre_global_route: [llength [ppk_lane_crossings]] nets left that must go round a lane"
}
global_connect

# Give the vertical layers more of their tracks at the block
# Lane 0's and lane 3's 628 fabric-edge nets turn down 12 um channels to the strip. At the
# platform's 0.25 a channel holds about 525 vertical routes per tile row. Global routing of the
# placed top-place-5 (no tree, 15 iterations) ended with 768 of its 1,795 overflow units in the
# channels' mouths and most of the rest in lane tiles beside them. With 0.15 on M3 and 0.05 on M5
# and M7 the channels were clear, and the overflow left (457) was two west-edge nets routed across
# lanes 1 and 2, whose pins the floorplan now puts beside the strip. M3 keeps more reduction for
# the cells' pin access.
if {[info exists ::env(PPK_VERTICAL_ADJUSTMENT)]} {
  foreach {layer adjustment} $::env(PPK_VERTICAL_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  puts "pre_global_route: layer adjustments $::env(PPK_VERTICAL_ADJUSTMENT)"
}

# Take the tree builder's non-default rules off the clock nets at the block
# In top-route-3 global routing kept two tiles at 200 of 24 vertical tracks, each used by one
# gated-clock root net of the codeword slices with the rule (CTS_NDR_*), while every other
# tile cleared. The 26 nets with a rule are short roots of the column's gated trees and the
# block's trunk ends.
if {[info exists ::env(PPK_CLOCK_NDR_OFF)]} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "pre_global_route: non-default rule taken off $cleared clock nets"
}

# Estimate every net once more after the edits above
# The flow's repair at global routing otherwise stops with EST-0104 (inconsistent parasitics
# state) on nets edited here without the estimator (top-place-8).
estimate_parasitics -placement
