# Derates in the lane's timing checks
#
# Run in a session of its own after write_views.tcl, for the same corner (PPK_CORNER),
# database (PPK_ODB) and parasitics (PPK_SPEF). write_timing_model leaves every
# set_timing_derate out. At the top, the late and early derates then apply to the view's
# clock-to-output arcs as to any cell, but not to its setup and hold checks, which stand for
# a path inside the lane and its capture clock: flat timing of top-final-4 read -34.5 ps at
# SS in func_eol from g_codeword_skid[3].u_skid.in_ready into lane 3, where the block's timing
# through the views had met setup.
#
# The lane's clocks, case analysis and derates are read as in func_eol (constraints/clocks.tcl
# and grade.tcl), and every input port that has a check in the written Liberty (PPK_VIEW_LIB)
# gets an input delay of 0 at the source of that check's clock, outputs none. The worst setup
# and hold slack from each port is then timed with the derates and again without them. Their
# difference is how much the derates take from the check, and is added to every setup or hold
# value of that pin in the Liberty. A difference below zero (the derates helping) is not
# applied. A report (PPK_VIEW_DERATE_REPORT) lists every pin's figures. The port budgets of
# constraints/ppk_lane.sdc are not read: their reference pins' latencies would count the
# launching side's derate, which the top's own timing applies.

foreach lib $::env([string toupper $::env(PPK_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PPK_ODB)
set mode func_eol
set ::clock_tree_built $::env(PPK_TREE_BUILT)
source constraints/clocks.tcl
source constraints/grade.tcl
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $::env(PPK_SPEF)]} {
  read_spef $::env(PPK_SPEF)
} else {
  estimate_parasitics -placement
}

proc ppk_view_lib_clocks {lib} {
  # {pin clock}: the related clock of each pin's setup or hold arcs in the written model
  set fh [open $lib]
  set pin ""
  set related ""
  set clocks [dict create]
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
      set related $clock
    } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)} $line]} {
      if {$pin eq "" || $related eq ""} {
        error "view_derates: a check in $lib without a pin or related pin"
      }
      dict set clocks $pin $related
    }
  }
  close $fh
  return $clocks
}

proc ppk_port_worst_slack {port side} {
  set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ppk_view_slacks {clocks} {
  set slacks [dict create]
  dict for {pin clock} $clocks {
    set port [get_ports $pin]
    dict set slacks $pin [list [ppk_port_worst_slack $port max] [ppk_port_worst_slack $port min]]
  }
  return $slacks
}

set view_lib $::env(PPK_VIEW_LIB)
set pin_clocks [ppk_view_lib_clocks $view_lib]
if {[dict size $pin_clocks] == 0} {
  error "view_derates: no setup or hold check in $view_lib"
}

# Time each port from its clock's source, outputs unconstrained (no output delay is set)
dict for {pin clock} $pin_clocks {
  set port [get_ports $pin]
  if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
    error "view_derates: $pin of $view_lib is not one input port of the design"
  }
  set_input_delay 0 -clock [get_clocks $clock] $port
}

set derated [ppk_view_slacks $pin_clocks]
unset_timing_derate
set nominal [ppk_view_slacks $pin_clocks]

# The correction of each pin, in the SDC's time unit (ps, as the Liberty)
set corrections [dict create]
set report [open $::env(PPK_VIEW_DERATE_REPORT) w]
puts $report "# Setup and hold of each lane input, nominal and derated slack from the port's clock source, ps ($::env(PPK_CORNER) corner)"
puts $report "# pin clock setup_nominal setup_derated setup_added hold_nominal hold_derated hold_added"
set worst_setup {0 ""}
set worst_hold {0 ""}
dict for {pin clock} $pin_clocks {
  lassign [dict get $derated $pin] setup_d hold_d
  lassign [dict get $nominal $pin] setup_n hold_n
  set add_setup 0.0
  set add_hold 0.0
  if {$setup_d ne "" && $setup_n ne ""} {
    set add_setup [expr {max(0.0, $setup_n - $setup_d)}]
  }
  if {$hold_d ne "" && $hold_n ne ""} {
    set add_hold [expr {max(0.0, $hold_n - $hold_d)}]
  }
  dict set corrections $pin [list $add_setup $add_hold]
  if {$add_setup > [lindex $worst_setup 0]} { set worst_setup [list $add_setup $pin] }
  if {$add_hold > [lindex $worst_hold 0]} { set worst_hold [list $add_hold $pin] }
  puts $report [format "%s %s %s %s %.2f %s %s %.2f" $pin $clock \
    [expr {$setup_n eq "" ? "-" : [format %.2f $setup_n]}] [expr {$setup_d eq "" ? "-" : [format %.2f $setup_d]}] $add_setup \
    [expr {$hold_n eq "" ? "-" : [format %.2f $hold_n]}] [expr {$hold_d eq "" ? "-" : [format %.2f $hold_d]}] $add_hold]
}
close $report

# Add each pin's correction to its checks in the Liberty
proc ppk_shift_values {line add} {
  if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    error "view_derates: values line not understood: $line"
  }
  set shifted [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $add}]}]
  return "$head[join $shifted ,]$tail"
}

set fh [open $view_lib]
set lines [split [read $fh] "\n"]
close $fh
set out [list]
set pin ""
set check ""
set changed 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set check ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set check ""
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)} $line -> kind]} {
    set check $kind
  } elseif {[regexp {timing_type\s*:} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^\s*values\(} $line] && [dict exists $corrections $pin]} {
    lassign [dict get $corrections $pin] add_setup add_hold
    set add [expr {$check eq "setup" ? $add_setup : $add_hold}]
    if {$add > 0} {
      set line [ppk_shift_values $line $add]
      incr changed
    }
  }
  lappend out $line
}
set fh [open $view_lib w]
puts -nonewline $fh [join $out "\n"]
close $fh
puts [format "view_derates: %d pins, %d check values moved; setup up to %.1f ps (%s), hold up to %.1f ps (%s)" \
  [dict size $pin_clocks] $changed {*}$worst_setup {*}$worst_hold]
