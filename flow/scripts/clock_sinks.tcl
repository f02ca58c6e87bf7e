# Register clock pins left on a long tree net
#
# The tree builder can leave a register that stands apart from the others on a net of an upper
# level of the tree, which drives leaf buffers tens of um away. The lane's
# u_locate.u_slot_memory.merge_late_source[1] hung 60 um below its level-5 buffer and had 101 ps
# of clock transition at TT (lane-signoff-2, limit 60); the block's u_rx_port0.entry[19] had 231
# ps and was 134 ps late against the other port registers (top-final-2). Each such pin is moved
# to the leaf net whose buffer is closest to it, among the nets below the same clock gate or root
# through buffers only, so that it keeps its clock and gating and shares a leaf's arrival. The
# pins of a net that have no such buffer within 15 um share a chain of repeaters instead.

# The output net of each buffer below a net, through buffers only
proc ppk_nets_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} { continue }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found $out
        lappend pending $out
      }
    }
  }
  return $found
}

# The highest net above a net through buffers only: the clock gate's output, the clock port's
# net or the tree's root
proc ppk_net_above {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# Register clock pins on each net, with their places
proc ppk_register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set name [[[$iterm getInst] getMaster] getName]
    if {([string match *DF* $name] || [string match fakeram* $name]) && [$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set ::ppk_sink_count 0

# Move register clock pins over limit_ps of transition to the nearest leaf below their net
# Returns the nets whose pins changed. Stops with an error where a pin has no leaf below it.
proc ppk_rehang_far_clock_pins {limit_ps} {
  set block [ord::get_db_block]
  set changed [dict create]
  set moved 0
  set dbu [$block getDbUnitsPerMicron]

  # Collect the pins over the limit and the nets that carry them
  set over {}
  set hot [dict create]
  set apart [dict create]
  set apart_nets [dict create]
  set arrival_of [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    dict set arrival_of [get_full_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit_ps} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "clock_sinks: no database pin for [get_full_name $pin]"
    }
    lappend over [list $pin $iterm $slew]
    dict set hot [[$iterm getNet] getName] 1
  }

  # Take the leaf whose driver is nearest, leaving out nets that carry a slow pin
  # Judged by the nearest register alone, the block's first tree of top-final-3 moved ring
  # registers onto a leaf whose buffer stood 45 um away, and 38 of its pins then had 110 ps.
  foreach item $over {
    lassign $item pin iterm slew
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_distance ""
    foreach leaf [ppk_nets_below [ppk_net_above $net]] {
      if {$leaf eq $net || [dict exists $hot [$leaf getName]] || [llength [ppk_register_sinks $leaf]] == 0} {
        continue
      }
      foreach other [$leaf getITerms] {
        if {![$other isOutputSignal]} { continue }
        lassign [[$other getInst] getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best ne "" && $best_distance <= 15 * $dbu} {
      $iterm disconnect
      $iterm connect $best
      dict set changed [$net getName] $net
      dict set changed [$best getName] $best
      incr moved
      puts [format "clock_sinks: %s at %.1f ps moved from %s to %s, whose buffer is %.1f um away" \
        [get_full_name $pin] $slew [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
      continue
    }
    dict lappend apart [$net getName] $iterm
    dict set apart_nets [$net getName] $net
  }

  # Give the pins of each net that have no leaf buffer within 15 um one chain of repeaters, one
  # each 25 um, to their centre from the buffer of their tree whose output, with the chain's
  # stages at about 30 ps each, gives the arrival nearest to that of the net's other registers
  # (or of its driver's output). Chained from their own net's driver, as before, the lane's
  # u_locate.u_slot_memory.merge_late_source[1] got four stages below its leaf and was clocked
  # 416.7 ps after the pin against 271 ps at the flops it launches to, the lane's worst setup
  # path at global routing (-4.9 ps).
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
  set stage_ps 30.0
  dict for {name iterms} $apart {
    set net [dict get $apart_nets $name]
    set cx 0
    set cy 0
    set names {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] ok x y
      incr cx $x
      incr cy $y
      lappend names [[$iterm getInst] getName]
    }
    set cx [expr {$cx / [llength $iterms]}]
    set cy [expr {$cy / [llength $iterms]}]
    # The arrival to match
    set total 0.0
    set count 0
    foreach other [ppk_register_sinks $net] {
      set other_name [[$other getInst] getName]
      if {[lsearch -exact $names $other_name] < 0 && [dict exists $arrival_of $other_name]} {
        set total [expr {$total + [dict get $arrival_of $other_name]}]
        incr count
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "clock_sinks: [$net getName] has no driver"
    }
    if {$count > 0} {
      set target [expr {$total / $count}]
    } else {
      set out [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {[llength $out] != 1} {
        error "clock_sinks: [$net getName] has no other register and its driver's pin is not found"
      }
      set target [get_property $out arrival_max_rise]
    }
    # The tap: a buffer output of the same tree (the pins' own net among them)
    set best ""
    set best_error ""
    foreach candidate [concat [list [ppk_net_above $net]] [ppk_nets_below [ppk_net_above $net]]] {
      foreach other [$candidate getITerms] {
        if {![$other isOutputSignal]} { continue }
        set inst [$other getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { continue }
        set out [get_pins -quiet [$inst getName]/Y]
        if {[llength $out] != 1} { continue }
        lassign [$other getAvgXY] ok ox oy
        set candidate_stages [expr {max(1, int(ceil((abs($cx - $ox) + abs($cy - $oy)) / (25.0 * $dbu))))}]
        set estimate [expr {[get_property $out arrival_max_rise] + $candidate_stages * $stage_ps}]
        set error [expr {abs($estimate - $target)}]
        if {$best_error eq "" || $error < $best_error} {
          set best [list $candidate $other $estimate]
          set best_error $error
        }
      }
    }
    if {$best ne ""} {
      lassign $best tap driver estimate
      puts [format "clock_sinks: pins of %s tapped from %s, about %.1f ps against %.1f ps" \
        $name [$tap getName] $estimate $target]
    } else {
      set tap $net
    }
    lassign [$driver getAvgXY] ok dx dy
    set stages [expr {max(1, int(ceil((abs($cx - $dx) + abs($cy - $dy)) / (25.0 * $dbu))))}]
    set input $tap
    dict set changed [$tap getName] $tap
    for {set stage 1} {$stage <= $stages} {incr stage} {
      # Skip the names that an earlier stage gave
      while {[$block findInst "clkbuf_sink_$::ppk_sink_count"] ne "NULL"} {
        incr ::ppk_sink_count
      }
      set buffer_name "clkbuf_sink_$::ppk_sink_count"
      incr ::ppk_sink_count
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation [expr {$dx + ($cx - $dx) * $stage / $stages}] [expr {$dy + ($cy - $dy) * $stage / $stages}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${buffer_name}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      dict set changed [$output getName] $output
      set input $output
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $input
      incr moved
    }
    dict set changed [$net getName] $net
    puts [format "clock_sinks: %d pins of %s given %d repeaters toward their centre" [llength $iterms] $name $stages]
  }
  puts "clock_sinks: $moved register clock pins moved to a leaf or given a repeater"
  return [dict values $changed]
}

# Move named register clock pins to the nearest leaf of their tree
# PPK_ECO_CLOCK_LEAF_PINS in eco.tcl names register clock pins (eco_select.tcl names, ? for
# the characters that make and the shell would take) that hang on repeaters of their own beyond
# a leaf, such as a pin that the chains above gave repeaters or a net that a transition repair
# split: each is moved to the leaf net, among the nets below the same clock gate or root through
# buffers only and other than its own, that carries registers and whose buffer is nearest to it.
# Returns the nets whose pins changed. Stops with an error where a name or a leaf is not found.
proc ppk_move_clock_pins {names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed [dict create]
  foreach name $names {
    set iterm [ppk_eco_iterm $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      error "clock_sinks: $name is not on a clock net"
    }
    set pin ""
    foreach candidate [get_pins -of_objects [sta::find_net [$net getName]]] {
      if {[sta::sta_to_db_pin $candidate] eq $iterm} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      error "clock_sinks: the timer has no pin for $name"
    }
    set before [get_property $pin arrival_max_rise]
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_distance ""
    foreach leaf [ppk_nets_below [ppk_net_above $net]] {
      if {$leaf eq $net || [llength [ppk_register_sinks $leaf]] == 0} {
        continue
      }
      foreach other [$leaf getITerms] {
        if {![$other isOutputSignal]} { continue }
        lassign [[$other getInst] getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "clock_sinks: no leaf with registers below the tree of $name"
    }
    $iterm disconnect
    $iterm connect $best
    dict set changed [$net getName] $net
    dict set changed [$best getName] $best
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    est::estimate_parasitic_net [sta::find_net [$best getName]]
    puts [format "clock_sinks: %s at %.1f ps moved from %s to %s, whose buffer is %.1f um away; now %.1f ps" \
      $name $before [$net getName] [$best getName] [expr {$best_distance / double($dbu)}] \
      [get_property $pin arrival_max_rise]]
  }
  return [dict values $changed]
}
