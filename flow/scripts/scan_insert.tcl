# Scan insertion

# Swap each plain flop for its scan twin
# The flow's scan_replace fails on ASAP7. DFFHQNx<n> and SDFHx<n> share CLK, D and QN, and SDFH has only QN.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  # Refuse flops without a scan twin
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF|^DHL|^DLL} $master]} {
      error "scan: [$inst getName] ($master) has no scan twin"
    }
  }
  puts "scan: swapped $swapped flops for scan flops"
}

# Follow a clock pin back to its port
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the driver of a net behind buffers
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Stitch the scan flops into chains by location
# Each clock domain gets its own chains. The first free chain port takes clk_ring and the others clk_core.
proc scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Find the chain ports that the RTL leaves tied
  set free {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set source [scan_source [$bterm getNet]]
    if {$source ne "" && [string match TIE* [[$source getMaster] getName]]} {
      lappend free $bit
    }
  }
  set free [lsort -integer $free]
  if {[llength $free] < 2} {
    error "scan: found [llength $free] free chain ports"
  }
  dict set ports clk_ring [lrange $free 0 0]
  dict set ports clk_core [lrange $free 1 end]

  # Group the scan flops by clock
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $ports $root]} {
      error "scan: [$inst getName] is clocked from '$root'"
    }
    lassign [$inst getLocation] x y
    dict lappend groups $root [list $inst $x $y]
  }

  set buffer [$db findMaster BUFx2_ASAP7_75t_[scan_vt $block]]
  set die [$block getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set side 1024
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report [format "%-6s %-9s %-7s %-11s %s" chain clock length inversions last]
  dict for {clock flops} $groups {
    set bits [dict get $ports $clock]

    # Order the flops along a Hilbert curve over the die
    # A snake through rows of the whole die jumps between distant groups of flops, up to 430 um at the block.
    set keyed {}
    foreach flop $flops {
      lassign $flop inst x y
      set index [scan_hilbert $side [expr {$x * ($side - 1) / $span}] [expr {$y * ($side - 1) / $span}]]
      lappend keyed [list $index $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 $keyed] {
      lappend order [lindex $item 1]
    }

    # Cut the order into one piece a chain
    set count [llength $order]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set first [expr {$chain * $count / $chains}]
      set last [expr {($chain + 1) * $count / $chains - 1}]
      set members [lrange $order $first $last]
      set bit [lindex $bits $chain]
      set scan_in [$block findBTerm "scan_in\[$bit\]"]
      set scan_out [$block findBTerm "scan_out\[$bit\]"]

      # Start the chain at the end nearer its scan_in pin
      lassign [scan_pin_location $scan_in] px py
      lassign [[lindex $members 0] getLocation] ax ay
      lassign [[lindex $members end] getLocation] bx by
      if {abs($bx - $px) + abs($by - $py) < abs($ax - $px) + abs($ay - $py)} {
        set members [lreverse $members]
      }

      # Keep a synchronizer's first stage off the chain's end
      set end [expr {[llength $members] - 1}]
      set swap $end
      while {$swap >= 0 && [regexp {(^|\.)meta($|[^A-Za-z0-9_])} [[lindex $members $swap] getName]]} {
        incr swap -1
      }
      if {$swap < 0} {
        error "scan: chain $bit holds only synchronizer first stages"
      }
      set last [lindex $members $swap]
      set members [lreplace $members $swap $swap [lindex $members $end]]
      set members [lreplace $members $end $end $last]

      # Connect each SI to the QN before it
      set net [scan_input_net $scan_in]
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [scan_output_net $block $inst]
      }

      # Drive scan_out from the last QN
      scan_drive_port $block $buffer $scan_out $net [lindex $members end]
      puts $report [format "%-6s %-9s %-7d %-11d %s" $bit $clock [llength $members] [llength $members] [[lindex $members end] getName]]
      puts "scan: chain $bit on $clock holds [llength $members] flops"
    }
  }
  close $report
}

# Give a point of a grid its place along a Hilbert curve
proc scan_hilbert {side x y} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Read the primary threshold flavor from the flops
proc scan_vt {block} {
  foreach inst [$block getInsts] {
    if {[regexp {^SDF\w+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
      return $vt
    }
  }
  return R
}

# Locate a port pin
proc scan_pin_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

# Find the net that a scan_in port feeds, behind its port buffer
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Give a flop's QN a net
proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Replace a port's tie with a buffer from the chain's end
proc scan_drive_port {block buffer bterm net last} {
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set tie_net [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    scan_remove_tie $tie_net
    return
  }
  if {![string match TIE* [[$inst getMaster] getName]]} {
    error "scan: [$bterm getName] is driven by [$inst getName], not by a tie"
  }
  odb::dbInst_destroy $inst
  # Keep brackets out of the name: in lane-signoff-1 the extracted parasitics of the nets at
  # scan_out[N]_scan_buffer were not matched to its pins, and 24 nets were judged unextracted.
  set scan_buffer [odb::dbInst_create $block $buffer "[string map {[ _ ] {}} [$bterm getName]]_scan_buffer"]
  lassign [$last getLocation] x y
  $scan_buffer setLocation $x $y
  $scan_buffer setPlacementStatus PLACED
  [$scan_buffer findITerm A] connect $net
  [$scan_buffer findITerm Y] connect $port_net
}

# Remove a tie cell whose net has no load left
proc scan_remove_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne ""} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
