# SRAM clock pins on the register tree

# Return the ungated root net of a leaf clock buffer, or "" behind a gate or inverter
proc ppk_leaf_root {inst} {
  while {1} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst $driver
  }
}

# Collect the ungated leaves that clock flops
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set root [ppk_leaf_root $inst]
  set flops 0
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match *DF* [[[$sink getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$root ne "" && $flops > 0} {
    lassign [$inst getLocation] x y
    dict lappend leaves $root [list $inst $x $y]
  }
}

# Whether a run across from (x, y) to px passes over a hardened block
# Bank 0's pin lies nearer the column trunk than the north channel, but a trunk stage reaches it
# only across lane 1.
proc ppk_run_crosses_lane {x y px} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {$y > [$box yMin] && $y < [$box yMax] && [$box xMax] > min($x, $px) && [$box xMin] < max($x, $px)} {
      return 1
    }
  }
  return 0
}

# Give each SRAM a buffer of its own beside its clock pin, driven from the parent of the
# nearest ungated leaf. A leaf net stretched to a bank 170 um away gave that bank 2 ns.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set chain_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set count 0
foreach item $::ppk_detached_clocks {
  lassign $item iterm root
  if {![dict exists $leaves $root]} {
    error "post_cts: no ungated leaf buffer on $root for [[$iterm getInst] getName]"
  }
  set px [[$iterm getBBox] xCenter]
  set py [[$iterm getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf inst x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  # Take the nearest stage of the block's trunk or of the lanes' branches instead, where there
  # are any. The banks beside lanes 0 and 3 stand between two lanes: hung on the column trunk,
  # their clock nets crossed lane 1 or 2, were moved round it into the strip
  # (lane_crossings.tcl) and reached 519.8 ps of transition (top-final-2). A branch stage in
  # the north channel reaches them down the channel beside the bank.
  set stages {}
  foreach name {ppk_trunk_nets ppk_branch_nets} {
    if {[info exists ::$name]} {
      lappend stages {*}[set ::$name]
    }
  }
  set stage_x ""
  set stage_y ""
  if {[llength $stages] > 0} {
    set best_distance ""
    foreach net $stages {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] x y
          if {[ppk_run_crosses_lane $x $y $px]} {
            continue
          }
          set distance [expr {abs($x - $px) + abs($y - $py)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set parent $net
            set best_distance $distance
            set stage_x $x
            set stage_y $y
          }
        }
      }
    }
  }

  # Place the buffer outside the SRAM's pin edge
  set box [[$iterm getInst] getBBox]
  if {2 * $px < [$box xMin] + [$box xMax]} {
    set x [expr {[$box xMin] - 4 * $dbu}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }

  # Repeat a far stage down the bank's side, one repeater each 70 um (ppk_chain, pre_cts.tcl)
  if {$stage_y ne "" && abs($stage_y - $py) > 70 * $dbu} {
    set chain [ppk_chain $block $chain_buffer $parent $x $stage_y $x $py [expr {70 * $dbu}] \
      "clkbuf_sram_${count}_chain"]
    puts [format "post_cts: %d repeaters from %s down to %s" [llength $chain] [$parent getName] \
      [[$iterm getInst] getName]]
    set parent [lindex $chain end]
  }

  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$count"]
  $buffer setLocation $x $py
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "post_cts: %s/clk on %s through %s, parent %s, leaf %.1f um away" [[$iterm getInst] getName] \
    [$net getName] [$buffer getName] [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
detailed_placement
