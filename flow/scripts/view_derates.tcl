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
#
# write_timing_model also writes each check as a scalar, timed from an ideal edge at the pin,
# whereas the top drives a lane's pins through its own wires: flat timing of top-final-4 read
# lane 0's tx_ready about 12 ps worse than the view (the lane's input buffer took 53.9 ps
# behind the block's 10.3 fF net, against 30.5 ps from an ideal edge). So each check becomes a
# table over the constrained pin's transition (PPK_VIEW_SLEWS, default 0 20 40 80 ps): the
# derated slack from the port is timed again with each transition set on the inputs, and the
# check grows by what the slack loses against the ideal edge (setup grows with a slower edge,
# hold mostly shrinks).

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

proc ppk_env_list {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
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

# Derated slacks with a set transition at the inputs, one pass for each table index
set slews [ppk_env_list PPK_VIEW_SLEWS {0 20 40 80}]
if {[lindex $slews 0] != 0 || [llength $slews] < 2} {
  error "view_derates: PPK_VIEW_SLEWS must start at 0 and hold more than one value: $slews"
}
set check_ports [get_ports [dict keys $pin_clocks]]
set by_slew [dict create]
foreach slew $slews {
  if {$slew == 0} {
    dict set by_slew $slew $derated
    continue
  }
  set_input_transition $slew $check_ports
  dict set by_slew $slew [ppk_view_slacks $pin_clocks]
}
set_input_transition 0 $check_ports
unset_timing_derate
set nominal [ppk_view_slacks $pin_clocks]

# Each pin's table steps: what the derated setup and hold slack lose at each transition
# against the ideal edge (a slack that reads no path at some transition gets no step)
set steps [dict create]
dict for {pin clock} $pin_clocks {
  lassign [dict get $derated $pin] setup_0 hold_0
  set setup_steps [list]
  set hold_steps [list]
  foreach slew $slews {
    lassign [dict get $by_slew $slew $pin] setup_t hold_t
    lappend setup_steps [expr {$setup_0 ne "" && $setup_t ne "" ? $setup_0 - $setup_t : 0.0}]
    lappend hold_steps [expr {$hold_0 ne "" && $hold_t ne "" ? $hold_0 - $hold_t : 0.0}]
  }
  dict set steps $pin [list $setup_steps $hold_steps]
}

# The correction of each pin, in the SDC's time unit (ps, as the Liberty)
set corrections [dict create]
set report [open $::env(PPK_VIEW_DERATE_REPORT) w]
puts $report "# Setup and hold of each lane input, nominal and derated slack from the port's clock source, ps ($::env(PPK_CORNER) corner)"
puts $report "# pin clock setup_nominal setup_derated setup_added hold_nominal hold_derated hold_added setup_steps hold_steps (at [join $slews {, }] ps)"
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
  lassign [dict get $steps $pin] setup_steps hold_steps
  puts $report [format "%s %s %s %s %.2f %s %s %.2f %s %s" $pin $clock \
    [expr {$setup_n eq "" ? "-" : [format %.2f $setup_n]}] [expr {$setup_d eq "" ? "-" : [format %.2f $setup_d]}] $add_setup \
    [expr {$hold_n eq "" ? "-" : [format %.2f $hold_n]}] [expr {$hold_d eq "" ? "-" : [format %.2f $hold_d]}] $add_hold \
    [join [lmap v $setup_steps {format %.2f $v}] ,] [join [lmap v $hold_steps {format %.2f $v}] ,]]
}
close $report

# Add each pin's correction to its checks in the Liberty, and make each check a table over the
# constrained pin's transition
proc ppk_check_table {line add step_list} {
  if {![regexp {^(\s*values\(")([^",]*)("\);.*)$} $line -> head number tail]} {
    error "view_derates: a check's values line is not one scalar: $line"
  }
  set base [expr {[string trim $number] + $add}]
  set values [lmap step $step_list {format %.5f [expr {$base + $step}]}]
  return "$head[join $values {, }]$tail"
}

set fh [open $view_lib]
set lines [split [read $fh] "\n"]
close $fh
if {[string first "ppk_check_slew" [join $lines "\n"]] >= 0} {
  error "view_derates: $view_lib has been corrected already"
}
set index [join [lmap slew $slews {format %.5f $slew}] {, }]
set out [list]
set pin ""
set check ""
set changed 0
set template_added 0
foreach line $lines {
  if {!$template_added && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
    lappend out "${indent}lu_table_template(ppk_check_slew) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" "${indent}  index_1(\"$index\");" "${indent}\}"
    set template_added 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set check ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set check ""
  } elseif {[regexp {timing_type\s*:\s*(setup|hold)_(rising|falling)} $line -> kind]} {
    set check $kind
  } elseif {[regexp {timing_type\s*:} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(([^)]*)\)(.*)$} $line -> indent edge template rest]} {
    if {$template ne "scalar"} {
      error "view_derates: check of $pin with template $template, not scalar: $line"
    }
    set line "${indent}${edge}_constraint(ppk_check_slew)$rest"
    lappend out $line
    set line "${indent}  index_1(\"$index\");"
  } elseif {$check ne "" && [regexp {^\s*values\(} $line]} {
    if {![dict exists $corrections $pin]} {
      error "view_derates: check of $pin has no correction"
    }
    lassign [dict get $corrections $pin] add_setup add_hold
    lassign [dict get $steps $pin] setup_steps hold_steps
    if {$check eq "setup"} {
      set line [ppk_check_table $line $add_setup $setup_steps]
    } else {
      set line [ppk_check_table $line $add_hold $hold_steps]
    }
    incr changed
  }
  lappend out $line
}
if {!$template_added} {
  error "view_derates: no lu_table_template in $view_lib to put the check template beside"
}
set fh [open $view_lib w]
puts -nonewline $fh [join $out "\n"]
close $fh
puts [format "view_derates: %d pins, %d checks made tables over %s ps; setup up to %.1f ps (%s), hold up to %.1f ps (%s) added by the derates" \
  [dict size $pin_clocks] $changed [join $slews {, }] {*}$worst_setup {*}$worst_hold]
