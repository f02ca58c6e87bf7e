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

# Give each SRAM a buffer of its own beside its clock pin, driven from the parent of the
# nearest ungated leaf. A leaf net stretched to a bank 170 um away gave that bank 2 ns.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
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

  # Take the nearest stage of the block's trunk instead, where there is one
  if {[info exists ::ppk_trunk_nets]} {
    set best_distance ""
    foreach net $::ppk_trunk_nets {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lassign [[$other getInst] getLocation] x y
          set distance [expr {abs($x - $px) + abs($y - $py)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set parent $net
            set best_distance $distance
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
