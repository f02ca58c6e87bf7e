# Abstract views of the lane, one corner a session

# Read the corner's libraries
# With several corners loaded, every view would get the slow clock-to-output.
set corner $::env(PPK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PPK_ODB)

# Read the constraints without driving cells
# write_timing_model would count the clock port's driving cell into every arc.
set ::env(PPK_VIEW) 1
set ::env(PPK_MODE) func_eol
set ::clock_tree_built $::env(PPK_TREE_BUILT)
source $::env(PPK_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Read the parasitics
if {[file exists $::env(PPK_SPEF)]} {
  read_spef $::env(PPK_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the timing model and, once, the abstract
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ppk_lane_$corner $::env(PPK_VIEWS)/ppk_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PPK_VIEWS)/ppk_lane.lef
}
