# After the floorplan

source $::env(FLOW_SCRIPTS)/scan_insert.tcl

# Swap the flops for scan flops
scan_swap
