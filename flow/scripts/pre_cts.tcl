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

# Buffer clk_ring at its pin (pin_buffer.tcl)
# clk_core is buffered once the tree is built (post_cts.tcl): buffered ahead of it, the tree
# builder balanced its clock-gate and register trees with 34 delay buffers in place of 11,
# which put the lane's last register 85 ps later (lane-final-2). The block's clk_core gets
# its root below instead.
source $::env(FLOW_SCRIPTS)/pin_buffer.tcl
ppk_pin_buffer clk_ring
detailed_placement

# Lay a chain of repeaters from a net, at most step apart, and return each stage's output net
proc ppk_chain {block master net x0 y0 x1 y1 step prefix} {
  set stages [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / double($step))))}]
  set nets {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master "${prefix}_$stage"]
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $stage / $stages}] [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_${stage}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend nets $net
  }
  return $nets
}

# Build the block's clock root, lane branches and column trunk
# A root buffer at the north pin drives repeater chains along the north channel to the lanes'
# clock pins and down the column to the centroid of the block's own registers. Lanes nearer the
# pin get as many stages as the farthest, so that every lane pin sees the same depth. The tree
# builder then clocks only the registers at the trunk's end, and post_cts.tcl pads the trunk to
# the lanes' insertion. Left to the builder, the pin's net took eleven small repeaters (290 ps)
# to reach the strip, and the lanes' branch five levels, which put the lanes' flops near 700 ps.
if {[info exists ::env(PPK_CLOCK_TRUNK)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk_core]
  set root [$port getNet]
  set pin [$port getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {[$pin yMin] - 3 * $dbu}]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set step [expr {70 * $dbu}]

  # Split the sinks into the lanes and the block's own
  set lanes {}
  set sinks {}
  set sy 0
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend lanes $iterm
      continue
    }
    lappend sinks $iterm
    incr sy [lindex [[$iterm getInst] getLocation] 1]
  }
  if {[llength $sinks] == 0 || [llength $lanes] == 0} {
    error "pre_cts: clk_core has [llength $lanes] lane and [llength $sinks] register sinks"
  }
  set cy [expr {$sy / [llength $sinks]}]

  # Place the root at the pin
  set root_buffer [odb::dbInst_create $block $master clkbuf_root]
  $root_buffer setLocation $px $py
  $root_buffer setPlacementStatus PLACED
  [$root_buffer findITerm A] connect $root
  set root_net [odb::dbNet_create $block clknet_root]
  $root_net setSigType CLOCK
  [$root_buffer findITerm Y] connect $root_net

  # Run a chain each way along the north channel to the farthest lane pin
  set depth 0
  foreach side {west east} {
    set far $px
    foreach iterm $lanes {
      set x [[$iterm getBBox] xCenter]
      if {($side eq "west" && $x < $far) || ($side eq "east" && $x > $far)} {
        set far $x
      }
    }
    dict set ends $side $far
    dict set chains $side [ppk_chain $block $master $root_net $px $py $far $py $step "clkbuf_${side}"]
    set depth [expr {max($depth, [llength [dict get $chains $side]])}]
  }

  # The branches' stages also clock the banks beside lanes 0 and 3 (sram_clocks.tcl)
  set ::ppk_branch_nets [concat [dict get $chains west] [dict get $chains east]]

  # Tap each lane from its nearest stage, padded to the common depth
  foreach iterm $lanes {
    set x [[$iterm getBBox] xCenter]
    set side [expr {$x < $px ? "west" : "east"}]
    set nets [dict get $chains $side]
    set stages [llength $nets]
    set stage [expr {int(round(($x - $px) * $stages / double([dict get $ends $side] - $px)))}]
    set stage [expr {max(1, min($stages, $stage))}]
    set net [lindex $nets [expr {$stage - 1}]]
    set name [[$iterm getInst] getName]
    for {set pad 0} {$pad < $depth - $stage} {incr pad} {
      set net [lindex [ppk_chain $block $master $net $x $py $x $py $step "clkbuf_${name}_$pad"] 0]
    }
    $iterm disconnect
    $iterm connect $net
  }

  # Run the column trunk to the registers' centroid and hang them on its end
  set nets [ppk_chain $block $master $root_net $px $py $px $cy $step clkbuf_trunk]
  set ::ppk_trunk_nets $nets
  set ::ppk_trunk_end [lindex $nets end]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $::ppk_trunk_end
  }
  puts "pre_cts: clk_core root, lane branches of depth $depth, trunk of [llength $nets] repeaters to [llength $sinks] sinks"

  # Run clk_ring along the bus strip to the lanes
  # Left to the tree builder, the lanes' clk_ring pins hung on one long net that its clock net
  # repair split into 34 repeaters, and lane 3's ring registers were clocked about 600 ps after
  # lane 0's (top-final-5). A chain along the strip taps each lane's channel and runs up it to
  # the pin, padded so that every lane pin sees the same depth. The block's own ring registers
  # get a tree of their own from the pin, which clock_balance.tcl pads to the lanes.
  set ring_net [$block findNet clk_ring_pin_net]
  set ring_pin [[$block findBTerm clk_ring] getBBox]
  set rx [$ring_pin xCenter]
  set ry [expr {max([$ring_pin yCenter], [[$block getCoreArea] yMin] + 3 * $dbu)}]
  set ring_lanes {}
  set ring_registers {}
  foreach iterm [$ring_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend ring_lanes $iterm
    } else {
      lappend ring_registers $iterm
    }
  }
  if {[llength $ring_lanes] == 0 || [llength $ring_registers] == 0} {
    error "pre_cts: clk_ring has [llength $ring_lanes] lane and [llength $ring_registers] register sinks"
  }

  # Put each branch in the channel beside its lane's pin
  set far $rx
  set branches {}
  foreach iterm $ring_lanes {
    set box [$iterm getBBox]
    set lane_box [[$iterm getInst] getBBox]
    if {abs([$box xCenter] - [$lane_box xMax]) < abs([$box xCenter] - [$lane_box xMin])} {
      set bx [expr {[$lane_box xMax] + 5 * $dbu}]
    } else {
      set bx [expr {[$lane_box xMin] - 5 * $dbu}]
    }
    lappend branches [list $iterm $bx [$box yCenter]]
    set far [expr {max($far, $bx)}]
  }
  set strip [ppk_chain $block $master $ring_net $rx $ry $far $ry $step clkbuf_ring]

  # Tap the strip, run up each channel and pad to the common depth
  set ring_depth 0
  foreach branch $branches {
    lassign $branch iterm bx by
    set stage [expr {int(round(($bx - $rx) * [llength $strip] / double($far - $rx)))}]
    set stage [expr {max(1, min([llength $strip], $stage))}]
    set nets [ppk_chain $block $master [lindex $strip [expr {$stage - 1}]] $bx $ry $bx $by $step \
      "clkbuf_ring_[[$iterm getInst] getName]"]
    dict set ring_ends [[$iterm getInst] getName] [list [lindex $nets end] [expr {$stage + [llength $nets]}]]
    set ring_depth [expr {max($ring_depth, $stage + [llength $nets])}]
  }
  foreach branch $branches {
    lassign $branch iterm bx by
    set name [[$iterm getInst] getName]
    lassign [dict get $ring_ends $name] net depth
    for {set pad 0} {$pad < $ring_depth - $depth} {incr pad} {
      set net [lindex [ppk_chain $block $master $net $bx $by $bx $by $step "clkbuf_ring_${name}_$pad"] 0]
    }
    $iterm disconnect
    $iterm connect $net
  }

  # Give the block's ring registers a root of their own at the pin
  set ring_root [odb::dbInst_create $block $master clkbuf_ring_regs]
  $ring_root setLocation $rx $ry
  $ring_root setPlacementStatus PLACED
  [$ring_root findITerm A] connect $ring_net
  set ::ppk_ring_regs_net [odb::dbNet_create $block clk_ring_regs_net]
  $::ppk_ring_regs_net setSigType CLOCK
  [$ring_root findITerm Y] connect $::ppk_ring_regs_net
  foreach iterm $ring_registers {
    $iterm disconnect
    $iterm connect $::ppk_ring_regs_net
  }
  puts "pre_cts: clk_ring strip of [llength $strip] repeaters, lane branches of depth $ring_depth,\
    [llength $ring_registers] registers on their own root"

  # Give the tree builder the register nets only
  # The builder splits -clk_nets at spaces and looks each name up as written, so the list is joined.
  set clock_nets [list [$::ppk_trunk_end getName] clk_ring_regs_net]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
  detailed_placement
}
