# Nets whose pins lie on both sides of a hardened lane

# Whether a net from (x0, y0) to (x1, y1) must go round the box
# Both ends lie beside the box, within its height, on either side of it, so that no
# Manhattan route between them stays outside it.
proc ppk_segment_crosses {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  # A lane's own pins stand on its edge, so the edge is drawn 1 um inside.
  set inset [[ord::get_db_block] micronsToDbu 1.0]
  set bx0 [expr {$bx0 + $inset}]
  set bx1 [expr {$bx1 - $inset}]
  return [expr {min($x0, $x1) < $bx0 && max($x0, $x1) > $bx1
                && $y0 > $by0 && $y0 < $by1 && $y1 > $by0 && $y1 < $by1}]
}

# Nets between two cells outside the lanes that must go round a lane
# Global routing can only take such a net round the lane, since the lane's abstract blocks
# M1 to M6 and M7 runs north-south. Returns {net driver sink lane} lists.
proc ppk_lane_crossings {} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_lane* [$inst getName]]} {
      set box [$inst getBBox]
      lappend lanes [list [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] == 0 || [llength [$net getBTerms]] > 0} { continue }
    lassign [$driver getAvgXY] ok x0 y0
    foreach sink $sinks {
      lassign [$sink getAvgXY] ok x1 y1
      foreach lane $lanes {
        if {[ppk_segment_crosses $x0 $y0 $x1 $y1 [lindex $lane 1]]} {
          lappend found [list [$net getName] [[$driver getInst] getName] [[$sink getInst] getName] [lindex $lane 0]]
          break
        }
      }
    }
  }
  return $found
}

# Move one end of each net that must go round a lane into the strip under it
# Repair places long-wire and clone buffers on the straight line between a net's pins, and the
# legalizer moves those that land on a lane into the channels beside it. A net between two
# such buffers has no route but round the lane, and global routing in top-route-3 left six of
# them across lanes 1 and 2 after 15 iterations. The sink buffer (or the driver, where the sink
# is a lane pin) goes to the strip below it, from where both its nets route round the lane.
proc ppk_move_crossings {} {
  set block [ord::get_db_block]
  set lane_bottom {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_lane* [$inst getName]]} {
      lappend lane_bottom [[$inst getBBox] yMin]
    }
  }
  set strip_top [expr {[tcl::mathfunc::min {*}$lane_bottom] - [$block micronsToDbu 4.0]}]
  set moved {}
  foreach item [ppk_lane_crossings] {
    lassign $item net driver sink lane
    set inst [$block findInst $sink]
    if {[[$inst getMaster] isBlock]} {
      set inst [$block findInst $driver]
    }
    if {[[$inst getMaster] isBlock] || [$inst getName] in $moved} { continue }
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {min($y, $strip_top)}]
    lappend moved [$inst getName]
    puts "lane_crossings: $net crosses $lane, [$inst getName] moved to the strip"
  }
  return [llength $moved]
}
