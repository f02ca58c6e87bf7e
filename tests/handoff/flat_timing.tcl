# Flat timing of one mode and corner

source [file dirname [info script]]/load_flat.tcl

# Tighten clk_core for the failing run
if {[info exists ::env(PPK_CORE_PERIOD)]} {
  create_clock -name clk_core -period $::env(PPK_CORE_PERIOD) [get_ports clk_core]
  set_propagated_clock [get_clocks clk_core]
  puts "flat: clk_core period set to $::env(PPK_CORE_PERIOD) ps"
}

# Summarize setup and hold
set summary_file $::env(PPK_STEM).summary
set summary [open $summary_file w]
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  puts $summary [format "result %s wns %.2f tns %.2f violators %d" $check $wns $tns $violators]
}

# Count the loaded drivers without parasitics
# Outputs that drive nothing, such as the tree's dummy loads, have no parasitics and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {unannotated 0 partial 0}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
    set section [lindex $kind 0]
    continue
  }
  set name [string map {[ \\[ ] \\]} [string trim $line]]
  if {$section eq "" || $name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne {}} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne {} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    dict incr counts [expr {$section eq "unannotated" ? "unannotated" : "partial"}]
    puts "flat: $section driver [string trim $line]"
  }
}
puts $summary "annotation unannotated [dict get $counts unannotated] partial [dict get $counts partial]"
close $summary

# Report the worst paths
set paths $::env(PPK_STEM).paths
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
puts "flat: wrote $summary_file and $paths"
