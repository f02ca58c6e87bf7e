# Flat design at one corner

# Read the corner's libraries
# The lane comes in as its own netlist, so no lane Liberty is read here.
set corner $::env(PPK_CORNER)
foreach lib $::env(PPK_LIB_FILES) {
  read_liberty $lib
}

# Link the top over the lane's netlist
read_verilog $::env(PPK_LANE_NETLIST)
read_verilog $::env(PPK_TOP_NETLIST)
link_design $::env(PPK_TOP_DESIGN)
set lane_instances [get_cells -filter "ref_name == $::env(PPK_LANE_DESIGN)" *]
if {[llength $lane_instances] == 0} {
  error "no instance of $::env(PPK_LANE_DESIGN) in $::env(PPK_TOP_DESIGN)"
}
set lane_names {}
foreach instance $lane_instances {
  if {![get_property $instance is_hierarchical]} {
    error "[get_full_name $instance] is not linked to the lane's netlist"
  }
  lappend lane_names [get_full_name $instance]
}
puts "load: [llength $lane_instances] instances of $::env(PPK_LANE_DESIGN): $lane_names"

# Annotate the top and every lane
proc read_parasitics {lane_names} {
  read_spef $::env(PPK_TOP_SPEF)
  foreach name $lane_names {
    read_spef -path $name $::env(PPK_LANE_SPEF)
  }
}
read_parasitics $lane_names

# Read the top's constraints against the built tree
# The SDC takes port budgets from the mean clock arrival, and a load set after the SPEF is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(PPK_SIGNOFF_MODE)
source $::env(PPK_SDC)
read_parasitics $lane_names
puts "load: $::env(PPK_TOP_DESIGN), mode $::env(PPK_SIGNOFF_MODE), $corner corner"
