# Register clock pins left on a long tree net
#
# The tree builder can leave a register that stands apart from the others on a net of an upper
# level of the tree, which drives leaf buffers tens of um away. The lane's
# u_locate.u_slot_memory.merge_late_source[1] hung 60 um below its level-5 buffer and had 101 ps
# of clock transition at TT (lane-signoff-2, limit 60); the block's u_rx_port0.entry[19] had 231
# ps and was 134 ps late against the other port registers (top-final-2). Each such pin is moved
# to the leaf net whose nearest register is closest to it, among the nets below the same clock
# gate or root through buffers only, so that it keeps its clock and gating and shares a leaf's
# arrival. Where no register of those leaves stands within 15 um, the pin gets a repeater
# a quarter of the way along its wire instead.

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
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit_ps} { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "clock_sinks: no database pin for [get_full_name $pin]"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok px py
    set best ""
    set best_distance ""
    foreach leaf [ppk_nets_below [ppk_net_above $net]] {
      if {$leaf eq $net} { continue }
      foreach sink [ppk_register_sinks $leaf] {
        lassign [$sink getAvgXY] ok x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    if {$best ne "" && $best_distance <= 15 * $dbu} {
      $iterm disconnect
      $iterm connect $best
      dict set changed [$net getName] $net
      dict set changed [$best getName] $best
      incr moved
      puts [format "clock_sinks: %s at %.1f ps moved from %s to %s, whose nearest register is %.1f um away" \
        [get_full_name $pin] $slew [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
      continue
    }
    # With no leaf register within 15 um, a repeater between the net's driver and the
    # pin splits the wire, a quarter of the way from the driver
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "clock_sinks: [$net getName] has no driver"
    }
    lassign [$driver getAvgXY] ok dx dy
    set name "clkbuf_sink_$::ppk_sink_count"
    incr ::ppk_sink_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] $name]
    $buffer setLocation [expr {(3 * $dx + $px) / 4}] [expr {(3 * $dy + $py) / 4}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    dict set changed [$net getName] $net
    dict set changed [$out getName] $out
    incr moved
    puts [format "clock_sinks: %s at %.1f ps on %s, nearest leaf register %s um away, given repeater %s" \
      [get_full_name $pin] $slew [$net getName] \
      [expr {$best eq "" ? "-" : [format %.1f [expr {$best_distance / double($dbu)}]]}] $name]
  }
  puts "clock_sinks: $moved register clock pins moved to a leaf or given a repeater"
  return [dict values $changed]
}
