# Relay slices beside their lanes

# Collect a relay's registers, clock gates and the logic that feeds only them or a lane
proc ppk_relay_cells {block prefix} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      dict set cells [$inst getName] $inst
    }
  }
  if {[dict size $cells] == 0} {
    error "relay_place: no instance named $prefix*"
  }

  # Take in a driver once every load of its output is in the set
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict values $cells] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {[$driver getIoType] ne "OUTPUT"} {
            continue
          }
          set candidate [$driver getInst]
          set master [$candidate getMaster]
          if {[dict exists $cells [$candidate getName]] || [$master isBlock] ||
              [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
            continue
          }
          set inside 1
          foreach output [$candidate getITerms] {
            if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]] > 0} {
              set inside 0
            }
            foreach load [[$output getNet] getITerms] {
              set load_inst [$load getInst]
              if {[$load getIoType] eq "INPUT" && ![[$load_inst getMaster] isBlock] &&
                  ![dict exists $cells [$load_inst getName]]} {
                set inside 0
              }
            }
          }
          if {$inside} {
            dict set cells [$candidate getName] $candidate
            set changed 1
          }
        }
      }

      # Take in a gate that reads only the set and drives some of it, whatever else it drives
      # In top-place-10 the inverter of lane 3's relay out_valid, read by the relay and by the
      # column's slice, stayed at the column, so the relay's own loop crossed the strip twice.
      foreach output [$inst getITerms] {
        if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set candidate [$load getInst]
          set master [$candidate getMaster]
          if {[$load getIoType] ne "INPUT" || [dict exists $cells [$candidate getName]] || [$master isBlock] ||
              [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} {
            continue
          }
          set reads_set 1
          set drives_set 0
          foreach iterm [$candidate getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
              continue
            }
            if {[$iterm getIoType] eq "INPUT"} {
              foreach driver [$net getITerms] {
                if {[$driver getIoType] eq "OUTPUT" && ![dict exists $cells [[$driver getInst] getName]]} {
                  set reads_set 0
                }
              }
              if {[llength [$net getBTerms]] > 0} {
                set reads_set 0
              }
            } elseif {[$iterm getIoType] eq "OUTPUT"} {
              foreach next [$net getITerms] {
                if {[$next getIoType] eq "INPUT" && [dict exists $cells [[$next getInst] getName]]} {
                  set drives_set 1
                }
              }
            }
          }
          if {$reads_set && $drives_set} {
            dict set cells [$candidate getName] $candidate
            set changed 1
          }
        }
      }
    }
  }
  return [dict values $cells]
}

# Move a relay's cells below its lane's tx pins, keeping their arrangement
# The placer left the relays of top-place runs beside the column's slices, about 300 um
# from the lanes, since their data pins pull both ways equally.
proc ppk_place_relay {lane_name prefix half_width half_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lane [$block findInst $lane_name]
  if {$lane eq "NULL"} {
    error "relay_place: no instance $lane_name"
  }

  # Find the tx pins and the strip below the lane
  set xs {}
  foreach name {tx_valid tx_ready} {
    set iterm [$lane findITerm $name]
    if {$iterm eq "NULL"} {
      error "relay_place: $lane_name has no pin $name"
    }
    lappend xs [[$iterm getBBox] xCenter]
  }
  set target_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set target_y [expr {[[$lane getBBox] yMin] - ($half_height + 4) * $dbu}]

  # Take in the inverters and buffers between the relay's ready flop and the lane's pin
  set cells [ppk_relay_cells $block $prefix]
  set net [[$lane findITerm tx_ready] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $cells $driver] >= 0 ||
        ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }

  # Scale the cells' offsets from their centre into the box round the target
  set sx 0
  set sy 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $cells]}]
  set cy [expr {$sy / [llength $cells]}]
  set spread_x 1
  set spread_y 1
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set spread_x [expr {max($spread_x, abs($x - $cx))}]
    set spread_y [expr {max($spread_y, abs($y - $cy))}]
  }
  set scale_x [expr {min(1.0, $half_width * $dbu / double($spread_x))}]
  set scale_y [expr {min(1.0, $half_height * $dbu / double($spread_y))}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {int($target_x + ($x - $cx) * $scale_x)}] [expr {int($target_y + ($y - $cy) * $scale_y)}]
    $inst setPlacementStatus PLACED
  }
  puts [format "relay_place: %d cells of %s moved %.1f um to (%.1f, %.1f) beside %s" [llength $cells] $prefix \
    [expr {hypot($target_x - $cx, $target_y - $cy) / $dbu}] [expr {$target_x / double($dbu)}] \
    [expr {$target_y / double($dbu)}] $lane_name]
}
