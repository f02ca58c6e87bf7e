# Clock tree preparation

# Detach the SRAM clock pins
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the
# flops. The pins are hung on the register tree after the build (post_cts.tcl).
set ::ppk_detached_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName]/clk is not connected"
  }
  lappend ::ppk_detached_clocks [list $iterm [$net getName]]
  $iterm disconnect
}
puts "pre_cts: detached [llength $::ppk_detached_clocks] SRAM clock pins"

# Build the block's column trunk
# From the north pin, BUFx16f repeaters run down the column to the centroid of the block's own
# registers, which then hang on the trunk's end. The lanes stay on the pin's net, so that the
# tree builder gives them their own branch along the north channel. Without the trunk, the
# builder's root net from the pin to the registers in the strip took eleven small repeaters
# (290 ps) to hold the 60 ps clock transition.
if {[info exists ::env(PPK_CLOCK_TRUNK)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk_core]
  set root [$port getNet]
  set pin [$port getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [$pin yMin]

  # Collect the block's own sinks
  set sinks {}
  set sx 0
  set sy 0
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend sinks $iterm
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  if {[llength $sinks] == 0} {
    error "pre_cts: clk_core has no register sinks for the trunk"
  }
  set cy [expr {$sy / [llength $sinks]}]

  # Place a repeater every 60 um down the column
  set step [expr {60 * $dbu}]
  set stops [list [expr {$py - 2 * $dbu}]]
  while {[lindex $stops end] - $step > $cy} {
    lappend stops [expr {[lindex $stops end] - $step}]
  }
  lappend stops $cy
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set net $root
  set index 0
  foreach y $stops {
    set buffer [odb::dbInst_create $block $master "clkbuf_trunk_$index"]
    $buffer setLocation [expr {$px - 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_trunk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr index
  }

  # Move the block's own sinks to the trunk's end
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  puts "pre_cts: clk_core trunk of $index repeaters, [llength $sinks] sinks at its end"
  detailed_placement
}
