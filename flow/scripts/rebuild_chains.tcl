# Rebuild long repeater chains on failing setup paths
#
# repair_design lays repeaters before global routing, at placement parasitics. On the block,
# lanes 0 and 3's tx_data reach the codeword slices through up to 18 BUFx2 and BUFx3 cells a
# path, about 13 um apart (711 ps from the lane's pin to the slice's flop at SS in func_eol,
# top-final-3 sign-off), while the tree's repair sized them only. The routed database's resizer
# cannot rebuffer a routed net (RSZ-0074), so this does it by hand, in the ECO:
#
# - every path with setup slack below the limit is walked from its start; a chain is a run of at
#   least min_count buffers on it whose outputs each drive one load;
# - the chain's buffers are deleted (its load moves to the driver's net), and new buffers of the
#   given cell are laid every seg_um along the straight line from the chain's driver pin to its
#   load pin, named ppk_chain_N_I (insert_buffer appends a number);
# - the nets of the chain's driver and of the new buffers are returned, so that the ECO routes
#   them again.
#
# Hold on these paths is repaired afterwards by the ECO's hold repair, as for any other path.
#
# Before global routing (pre_global_route.tcl, PPK_GRT_CHAINS), the same is done at placement
# parasitics, with reestimate = 1.

proc ppk_chain_is_buffer {inst} {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return 0
  }
  return [string match BUFx* [$cell name]]
}

proc ppk_chain_pin_xy {pin} {
  # Location of a pin in microns: a cell pin's shapes, else its cell's origin
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ppk_chain_fanout {pin} {
  # Number of loads on the net that an output pin drives
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set count 0
  set iter [$net pin_iterator]
  while {[$iter has_next]} {
    set other [$iter next]
    if {[$other is_load]} { incr count }
  }
  $iter finish
  return $count
}

proc ppk_rebuild_chains {slack_limit seg_um cell min_count max_paths {reestimate 0}} {
  # Collect the chains first, since removing buffers changes the paths
  set chains [dict create]
  set path_ends [find_timing_paths -path_delay max -group_path_count $max_paths \
                   -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
  foreach path_end $path_ends {
    # The path's pins run from its end back through the launching clock: keep the data
    # part, from its start forward
    set pins [list]
    foreach pin [[$path_end path] pins] {
      if {[sta::is_clock $pin]} { break }
      set pins [linsert $pins 0 $pin]
    }
    set run [list]
    set driver ""
    set count [llength $pins]
    for {set i 0} {$i < $count} {incr i} {
      set pin [lindex $pins $i]
      set inst [$pin instance]
      # A buffer's input followed by its output
      set next ""
      if {$i + 1 < $count} {
        set next [lindex $pins [expr {$i + 1}]]
      }
      set is_buffer_arc 0
      if {$next ne "" && [$pin is_load] && [$next is_driver] && [$next instance] eq $inst \
            && ![$pin is_top_level_port] && [ppk_chain_is_buffer $inst] \
            && [ppk_chain_fanout $next] == 1} {
        set is_buffer_arc 1
      }
      if {$is_buffer_arc} {
        if {[llength $run] == 0} {
          set driver [lindex $pins [expr {$i - 1}]]
        }
        lappend run $inst
        incr i
        continue
      }
      if {[llength $run] > 0 && [$pin is_load]} {
        # The chain ends at this load
        if {[llength $run] >= $min_count && $driver ne "" && [$driver is_driver]} {
          set key [get_full_name [lindex $run 0]]
          if {![dict exists $chains $key]} {
            dict set chains $key [list $driver $pin $run]
          }
        }
      }
      set run [list]
      set driver ""
    }
  }

  set block [ord::get_db_block]
  set touched [list]
  set removed 0
  set added 0
  set index 0
  dict for {key chain} $chains {
    lassign $chain driver load run
    set from [ppk_chain_pin_xy $driver]
    set to [ppk_chain_pin_xy $load]
    if {[llength $from] != 2 || [llength $to] != 2} {
      puts "rebuild_chains: $key skipped, a pin without a place"
      continue
    }
    # Every buffer of the run must still be there (chains of two paths may share cells)
    set present 1
    foreach inst $run {
      if {[$block findInst [get_full_name $inst]] eq "NULL"} { set present 0 }
    }
    if {!$present || [llength $run] == 0} {
      continue
    }
    set names [lmap inst $run {get_full_name $inst}]
    # The load moves to the driver's net and the chain's cells and nets are deleted. The
    # resizer's remove_buffers stops here in the global router's incremental mode (GRT-0703).
    set db_load [sta::sta_to_db_pin $load]
    set driver_net [sta::sta_to_db_net [$driver net]]
    if {$db_load eq "NULL" || $driver_net eq "NULL"} {
      error "rebuild_chains: $key: no database pin or net for its load or driver"
    }
    $db_load disconnect
    $db_load connect $driver_net
    foreach name $names {
      set inst [$block findInst $name]
      set nets [list]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $driver_net && !([$net getSigType] in {POWER GROUND})} {
          lappend nets $net
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    foreach name $names {
      if {[$block findInst $name] ne "NULL"} {
        error "rebuild_chains: $name was not removed"
      }
    }
    incr removed [llength $names]
    # With estimated parasitics, the resizer refuses to insert buffers while the deleted cells'
    # nets are left unestimated (EST-0104), so reestimate = 1 estimates the placement again
    if {$reestimate} {
      estimate_parasitics -placement
    }
    set load_net [$load net]
    if {$load_net eq "NULL"} {
      error "rebuild_chains: [get_full_name $load] lost its net"
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(0, int(ceil($length / $seg_um)) - 1)}]
    lappend touched [sta::sta_to_db_net $load_net]
    set target $load
    for {set k $count} {$k >= 1} {incr k -1} {
      set f [expr {double($k) / ($count + 1)}]
      set x [expr {$x0 + ($x1 - $x0) * $f}]
      set y [expr {$y0 + ($y1 - $y0) * $f}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $target] -location [list $x $y] \
                    -buffer_name ppk_chain_${index}_$k -net_name ppk_chain_${index}_$k]
      # insert_buffer appends a number to the names that it is given
      set db_inst [$block findInst [get_full_name $buffer]]
      if {$db_inst eq "NULL"} {
        error "rebuild_chains: buffer ppk_chain_${index}_$k not found after insert_buffer"
      }
      incr added
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND})} {
          lappend touched $net
        }
      }
      set target [$buffer find_pin A]
    }
    puts [format "rebuild_chains: %s: %d buffers over %.0f um replaced by %d %s" \
      [get_full_name $load] [llength $names] $length $count $cell]
    incr index
  }
  puts "rebuild_chains: $index chains, $removed buffers removed, $added added"
  return [lsort -unique $touched]
}
