# Worst setup and hold slack at the lane pins of the routed block, one corner and mode a session
#
# Judges a block ECO's cell changes before they are made: the block is timed as sign-off
# times it (one corner's libraries, the lane views of that corner, the SDC with SIGNOFF_MODE
# set, propagated clocks), once as it is and once with PPK_SIZE_DRIVERS applied in memory
# (pin=master pairs, the cell that drives the pin's net is sized, as eco.tcl does). The
# database is not written.
#
# Settings (environment): PPK_CORNER (slow, fast), PPK_LANE_MODE (func, func_eol, shift,
# shift_eol), PPK_ODB, PPK_SPEF, PPK_SIZE_DRIVERS, PPK_REPORT.

set corner $::env(PPK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PPK_ODB)
# Without a SPEF (a database before routing) the wires are estimated from placement
set spef [file exists $::env(PPK_SPEF)]
if {$spef} {
  read_spef $::env(PPK_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  puts "lane_pins: no $::env(PPK_SPEF), wires estimated from placement"
}
set ::env(SIGNOFF_MODE) $::env(PPK_LANE_MODE)
set ::clock_tree_built 1
source $::env(PPK_SDC)
set_propagated_clock [all_clocks]
# A load set in the SDC is timed wrongly until the SPEF is read again
if {$spef} {
  read_spef $::env(PPK_SPEF)
} else {
  estimate_parasitics -placement
}
source $::env(FLOW_SCRIPTS)/eco_select.tcl

set out [open $::env(PPK_REPORT) w]
proc note {line} {
  global out
  puts $out $line
  puts $line
}

# Worst slack in ps of the paths that the arguments select, with its endpoint
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "none"
  }
  set end [lindex $ends 0]
  return "[sta::format_time [$end slack] 1] ps at [get_full_name [$end pin]]"
}

proc report_lanes {tag} {
  note "== $tag ($::env(PPK_CORNER), $::env(PPK_LANE_MODE))"
  note [format "block: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
  for {set lane 0} {$lane < 4} {incr lane} {
    set inputs [list]
    foreach pin [get_pins -quiet -filter "direction == input" u_lane$lane/*] {
      if {![regexp {/clk_} [get_full_name $pin]]} {
        lappend inputs $pin
      }
    }
    set outputs [get_pins -quiet -filter "direction == output" u_lane$lane/*]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      error "lane_pins: no pins on u_lane$lane"
    }
    note "lane $lane inputs: setup [worst -to $inputs -path_delay max],\
      hold [worst -to $inputs -path_delay min]"
    note "lane $lane outputs: setup [worst -through $outputs -path_delay max],\
      hold [worst -through $outputs -path_delay min]"
  }
}

report_lanes "as routed"
set sizes [expr {[info exists ::env(PPK_SIZE_DRIVERS)] ? $::env(PPK_SIZE_DRIVERS) : ""}]
if {$sizes ne ""} {
  foreach pair $sizes {
    lassign [split $pair =] pin master
    set inst [ppk_eco_driver $pin]
    note "sized: [$inst getName] ([[$inst getMaster] getName]) to $master, before $pin"
    replace_cell [get_cells [$inst getName]] $master
  }
  report_lanes "sized"
}
close $out
