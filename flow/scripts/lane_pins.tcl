# Worst setup and hold slack at the lane pins of the routed block, one corner and mode a session
#
# Judges a block ECO's cell changes before they are made: the block is timed as sign-off
# times it (one corner's libraries, the lane views of that corner, the SDC with SIGNOFF_MODE
# set, propagated clocks), once as it is and once with the changes applied in memory:
# PPK_SIZE_DRIVERS (pin=master pairs, the cell that drives the pin's net is sized, as eco.tcl
# does) and PPK_SKEW_PINS (pins that get a PPK_SKEW_CELL, or the cell after pin=, beside them, as eco.tcl's
# PPK_ECO_SKEW_PINS; the new nets' wires are estimated from placement). The pins of the
# banks of lanes 0 and 3 (1, 0, 6, 7) are reported besides the lanes'. The database is not
# written.
#
# Settings (environment): PPK_CORNER (slow, fast), PPK_LANE_MODE (func, func_eol, shift,
# shift_eol), PPK_ODB, PPK_SPEF, PPK_SIZE_DRIVERS, PPK_SKEW_PINS, PPK_SKEW_CELL, PPK_REPORT.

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
  foreach bank {0 1 6 7} {
    set inputs [get_pins -filter "direction == input" u_bank$bank.u_macro/*]
    set outputs [get_pins -filter "direction == output" u_bank$bank.u_macro/*]
    note "bank $bank inputs: setup [worst -to $inputs -path_delay max], hold [worst -to $inputs -path_delay min]"
    note "bank $bank outputs: setup [worst -through $outputs -path_delay max],\
      hold [worst -through $outputs -path_delay min]"
  }
}

report_lanes "as routed"
set sizes [expr {[info exists ::env(PPK_SIZE_DRIVERS)] ? $::env(PPK_SIZE_DRIVERS) : ""}]
set skews [expr {[info exists ::env(PPK_SKEW_PINS)] ? $::env(PPK_SKEW_PINS) : ""}]
if {$sizes ne "" || $skews ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $skews {
    lassign [split $entry =] name cell
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set net [$pin net]
    if {$cell eq ""} {
      set cell [expr {[info exists ::env(PPK_SKEW_CELL)] ? $::env(PPK_SKEW_CELL) : "BUFx8_ASAP7_75t_L"}]
    }
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin -location $xy \
      -buffer_name lane_pins_skew -net_name lane_pins_skew_net]
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [[$buffer find_pin Y] net]
    note "skew: [get_full_name $buffer] ($cell) before $name"
  }
  foreach pair $sizes {
    lassign [split $pair =] pin master
    set inst [ppk_eco_driver $pin]
    note "sized: [$inst getName] ([[$inst getMaster] getName]) to $master, before $pin"
    replace_cell [get_cells [$inst getName]] $master
  }
  report_lanes "changed"
}
close $out
