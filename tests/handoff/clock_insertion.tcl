# clk_core arrival at every sink, one corner

source [file dirname [info script]]/load_flat.tcl

# List the sinks
# all_registers also returns the SRAM clock pins, because their Liberty has setup checks against clk.
set sinks [all_registers -clock clk_core -clock_pins]
puts "insertion: [llength $sinks] clk_core sinks"

# Write each sink's late and early arrival, and keep the latest and the earliest
set latest {}
set earliest {}
set stream [open $::env(PPK_STEM).sinks w]
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $stream "sink [get_full_name $pin] $cell $late $early"
  if {$latest eq {} || $late > [lindex $latest 1]} {
    set latest [list $pin $late]
  }
  if {$earliest eq {} || $early < [lindex $earliest 1]} {
    set earliest [list $pin $early]
  }
}
close $stream

# Find the last pin that their clock paths share
proc clock_path {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set names {}
  foreach step [[sta::vertex_worst_arrival_path_rf $vertex rise $side] pins] {
    lappend names [get_full_name $step]
  }
  return $names
}
sta::worst_slack_cmd max
set late_path [clock_path [lindex $latest 0] max]
set early_path [clock_path [lindex $earliest 0] min]
if {[lindex $late_path 0] ne [lindex $early_path 0]} {
  set early_path [lreverse $early_path]
  set late_path [lreverse $late_path]
}
set common [lindex $late_path 0]
foreach late_pin $late_path early_pin $early_path {
  if {$late_pin ne $early_pin} {
    break
  }
  set common $late_pin
}

# Take the smaller rise or fall spread at the common pin
# A tree with inverters can reach the sinks' rising edge from a fall there.
set common_object [get_pins -quiet $common]
if {$common_object eq {}} {
  set common_object [get_ports $common]
}
set spreads {}
foreach edge {rise fall} {
  set late [get_property $common_object arrival_max_$edge]
  set early [get_property $common_object arrival_min_$edge]
  lappend spreads [expr {$late - $early}]
}
set spread [tcl::mathfunc::min {*}$spreads]
set stream [open $::env(PPK_STEM).pair w]
puts $stream "pair [get_full_name [lindex $latest 0]] [lindex $latest 1] [get_full_name [lindex $earliest 0]] [lindex $earliest 1] $common $spread"
close $stream
puts "insertion: wrote $::env(PPK_STEM).sinks and $::env(PPK_STEM).pair"
