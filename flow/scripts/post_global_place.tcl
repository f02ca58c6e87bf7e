# After global placement

source $::env(FLOW_SCRIPTS)/scan_insert.tcl

# Stitch the scan chains
scan_stitch
estimate_parasitics -placement
