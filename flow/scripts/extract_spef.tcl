# Extract a routed database's parasitics into a SPEF file (for eco.tcl)
# Runs in a session of its own: extraction rewrites the wires' order in the database, and
# detailed routing in the same session then broke nets that had not changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PPK_EXTRACT_IN) $::env(PPK_EXTRACT_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PPK_EXTRACT_SPEF)
