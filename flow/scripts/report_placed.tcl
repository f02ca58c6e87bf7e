# Placed timing at one corner

# Read one corner, the slow one unless PPK_CORNER names another
set corner slow
if {[info exists ::env(PPK_CORNER)]} {
  set corner $::env(PPK_CORNER)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PPK_ODB)
set ::env(PPK_MODE) func_eol

# Time a database with its clock tree built by propagated clocks, when PPK_TREE_BUILT is 1
set tree_built [expr {[info exists ::env(PPK_TREE_BUILT)] && $::env(PPK_TREE_BUILT)}]
set ::clock_tree_built $tree_built
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PPK_SDC)
estimate_parasitics -placement
set report [open $::env(PPK_REPORT) w]

# Count cells, area and flavors
set block [ord::get_db_block]
set cells 0
set area 0.0
set flops 0
set gates 0
set slvt 0
set macros 0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match TAPCELL* $name] || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report "mode func_eol, $corner corner, scan_en held at 0, placement parasitics[expr {$tree_built ? ", clocks propagated" : ""}]"
puts $report [format "cells %d (flops %d, clock gates %d, SLVT %.1f%%)" $cells $flops $gates [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area %.0f um2, macros %d (%.0f um2), core %.0f um2, utilization %.1f%%" \
  $area $macros $macro_area $core_area [expr {100.0 * ($area + $macro_area) / $core_area}]]

# Report slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup_wns $setup_tns $hold_wns]
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $::env(PPK_REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $::env(PPK_REPORT)
report_check_types -max_slew -max_capacitance -violators >> $::env(PPK_REPORT)

# Record the unconstrained endpoints and the supply connectivity
set log $::env(PPK_CHECKS).log
sta::redirect_file_begin $log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set unconstrained 0
set stream [open $log]
set text [read $stream]
close $stream
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
  set unconstrained $count
}
set checks [open $::env(PPK_CHECKS) w]
puts $checks "unconstrained endpoints $unconstrained"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts $checks "power grid $net broken ($message)"
  } else {
    puts $checks "power grid $net connected"
  }
}
close $checks
puts "report: wrote $::env(PPK_REPORT) and $::env(PPK_CHECKS)"
