# Block clock balance against the lanes

# Return the mean late arrival over a list of pins
proc ppk_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Put a count of delay buffers between a net's driver and its loads
proc ppk_delay {block net count x y prefix} {
  if {$count <= 0} {
    return
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $master "${prefix}_$stage"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_${stage}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_delay 21.0
estimate_parasitics -placement

# Find the lanes' flop arrival
# A lane's flops arrive about 5 ps before its view's longest clock tree path on average: in
# flat timing of top-final-5 the lanes' mean late clk_core arrival lay 298.6 ps after their
# pins, and the view gives 303.4 ps. With the 25 ps taken here before, the block's own
# registers came out about 20 ps ahead of the lanes'.
set lib [open $::env(PPK_LANE_VIEWS)/ppk_lane_slow.lib]
set text [read $lib]
close $lib
if {![regexp {pin\("clk_core"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  error "clock_balance: no max_clock_tree_path on clk_core in the lane's slow view"
}

# Bring a set of lane clock pins to the latest of them
# The branches give every lane pin the same number of stages, but the stages to lanes 0 and 3
# drive 70 um of wire each and the pads of lanes 1 and 2 none, so lanes 0 and 3 were clocked
# about 30 ps later, and the flat skew of top-final-3 (151.8 ps at SS) ran from lane 3's flops
# to lane 1's. Each earlier lane pin gets delay buffers of its own beside it.
proc ppk_level_pins {block pins prefix stage_delay} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set lane [$iterm getInst]
    # Beside the net's driver, which the branch put in the channel by the pin
    set x ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] x y
      }
    }
    if {$x eq ""} {
      error "clock_balance: the net of [get_full_name $pin] has no driving cell"
    }
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    for {set round 0} {$round < 3} {incr round} {
      set count [expr {int(($latest - [get_property $pin arrival_max_rise]) / $stage_delay + 0.5)}]
      if {$count <= 0} {
        break
      }
      set net [$iterm getNet]
      for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $master "${prefix}_[$lane getName]_${round}_$stage"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${prefix}_[$lane getName]_${round}_${stage}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
      }
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
    }
  }
  foreach pin $pins {
    puts [format "clock_balance: %s at %.1f ps (latest %.1f ps)" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] $latest]
  }
}
set lane_cells [get_cells -filter "ref_name == ppk_lane" *]
set lane_pins [get_pins -of_objects $lane_cells -filter "name == clk_core"]
ppk_level_pins $block $lane_pins clkbuf_lane $stage_delay

set target [expr {[ppk_mean_arrival $lane_pins] + $insertion - 5.0}]
puts [format "clock_balance: lane pins %.1f ps, lane insertion %.1f ps, target %.1f ps" [ppk_mean_arrival $lane_pins] $insertion $target]

# Collect the block's own registers
set registers {}
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_register_clock == 1"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fakeram* $cell] && $cell ne "ppk_lane"} {
    lappend registers $pin
  }
}
# Split off the registers behind clock gates, which are padded at their gates
source $::env(FLOW_SCRIPTS)/clock_sinks.tcl
set gated [dict create]
foreach pin $registers {
  set iterm [sta::sta_to_db_pin $pin]
  set top [ppk_net_above [$iterm getNet]]
  foreach other [$top getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      dict lappend gated [[$other getInst] getName] $pin
    }
  }
}
set behind_gates [dict create]
dict for {name pins} $gated {
  foreach pin $pins {
    dict set behind_gates [get_full_name $pin] 1
  }
}
set ungated {}
foreach pin $registers {
  if {![dict exists $behind_gates [get_full_name $pin]]} {
    lappend ungated $pin
  }
}
puts "clock_balance: [llength $ungated] registers on the tree, [dict size $behind_gates] behind [dict size $gated] clock gates"

# Pad the trunk until the registers on the tree reach the target
set trunk_driver [lindex [$::ppk_trunk_end getITerms] 0]
foreach iterm [$::ppk_trunk_end getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_driver $iterm
  }
}
lassign [[$trunk_driver getInst] getLocation] tx ty
for {set round 0} {$round < 3} {incr round} {
  set mean [ppk_mean_arrival $ungated]
  set count [expr {int(($target - $mean) / $stage_delay)}]
  puts [format "clock_balance: block registers %.1f ps, %d stages to add" $mean $count]
  if {$count <= 0} {
    break
  }
  ppk_delay $block [$trunk_driver getNet] $count $tx $ty "clkbuf_pad_${round}"
  estimate_parasitics -placement
}

# Pad each clock gate until its registers reach the target
# The tree builder does not balance a gate's branch against the rest of the tree, so the gates
# are measured and padded like the trunk.
dict for {name pins} $gated {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  lassign [$gate getLocation] gx gy
  for {set round 0} {$round < 3} {incr round} {
    set mean [ppk_mean_arrival $pins]
    set count [expr {int(($target - $mean) / $stage_delay)}]
    if {$count <= 0} {
      break
    }
    set net [$clock_pin getNet]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    for {set stage 0} {$stage < $count} {incr stage} {
      set buffer [odb::dbInst_create $block $master "clkbuf_gate_[$gate getId]_${round}_$stage"]
      $buffer setLocation $gx $gy
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "clkbuf_gate_[$gate getId]_${round}_${stage}_net"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
  }
  puts [format "clock_balance: %s, %d registers at %.1f ps" $name [llength $pins] [ppk_mean_arrival $pins]]
}

# Pad each SRAM's own buffer to the target
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set pin [get_pins "[$inst getName]/clk"]
  for {set round 0} {$round < 3} {incr round} {
    set arrival [get_property $pin arrival_max_rise]
    set count [expr {int(($target - $arrival) / $stage_delay)}]
    if {$count <= 0} {
      break
    }
    set driver [lindex [[$iterm getNet] getITerms] 0]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    lassign [[$driver getInst] getLocation] x y
    ppk_delay $block [$iterm getNet] $count $x $y "clkbuf_pad_[$inst getId]_${round}"
    estimate_parasitics -placement
  }
  puts [format "clock_balance: %s/clk at %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
}

# Balance clk_ring
# The lanes' ring pins are levelled as their clk_core pins are, and the block's own ring
# registers, on their root at the pin (pre_cts.tcl), are padded to the lanes' ring registers:
# with the lanes clocked late, the flat design's mean clk_ring arrival, which the ring and scan
# port budgets count from, lay 330 ps after the block's own ring registers (top-final-5).
if {![regexp {pin\("clk_ring"\).*?min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> ring_min ring_max]} {
  error "clock_balance: no clock tree paths on clk_ring in the lane's slow view"
}
set ring_pins [get_pins -of_objects $lane_cells -filter "name == clk_ring"]
ppk_level_pins $block $ring_pins clkbuf_ring_lane $stage_delay
set ring_target [expr {[ppk_mean_arrival $ring_pins] + ($ring_min + $ring_max) / 2.0}]
set ring_registers {}
foreach pin [get_pins -of_objects [all_registers -clock clk_ring -edge_triggered] -filter "is_register_clock == 1"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "ppk_lane"} {
    lappend ring_registers $pin
  }
}
set ring_driver [lindex [$::ppk_ring_regs_net getITerms] 0]
foreach iterm [$::ppk_ring_regs_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set ring_driver $iterm
  }
}
lassign [[$ring_driver getInst] getLocation] rx ry
# A pad stage on this root takes about 25 ps (top-final-6's first tree: 16 stages for 393 ps)
for {set round 0} {$round < 3} {incr round} {
  set mean [ppk_mean_arrival $ring_registers]
  set count [expr {int(($ring_target - $mean) / 25.0)}]
  puts [format "clock_balance: %d ring registers %.1f ps, target %.1f ps, %d stages to add" \
    [llength $ring_registers] $mean $ring_target $count]
  if {$count <= 0} {
    break
  }
  ppk_delay $block [$ring_driver getNet] $count $rx $ry "clkbuf_ring_pad_${round}"
  estimate_parasitics -placement
}
detailed_placement
