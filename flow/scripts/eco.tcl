# Timing ECO on the routed database
#
# Reads the routed and filled database with its parasitics, repairs transition, setup and hold
# against the flow's constraints (func_eol with scan_en free, which covers the
# functional and shift paths), then routes only what changed and writes
# PPK_ECO_ODB. Unchanged cells stay where they are: they are locked while the new
# and resized cells are legalized. Nets whose pins were added, moved or resized
# lose their wires and are routed again.
#
# Settings (environment): PPK_ECO_IN and PPK_ECO_SDC (names in RESULTS_DIR), PPK_ECO_SPEF (from
# extract_spef.tcl), PPK_ECO_ODB, PPK_ECO_REPORT,
# PPK_ECO_HOLD_MARGIN (default 15) and PPK_ECO_SETUP_MARGIN (default 5), in the SDC's unit (ps),
# PPK_ECO_ACCESS_PINS (pins that an earlier run's routing found without access, DRT-1231, whose
# neighbours' nets are opened before the first routing), PPK_ECO_ACCESS_HALO (default 3 um),
# PPK_ECO_CHAINS (slack limit in ps for rebuild_chains.tcl; unset, no chain is rebuilt),
# PPK_ECO_CHAIN_SEGMENT (default 60 um), PPK_ECO_CHAIN_CELL (default BUFx6f_ASAP7_75t_L),
# PPK_ECO_CHAIN_MIN (fewest buffers in a chain, default 4), PPK_ECO_HOLD_KEEP_SETUP (1: hold
# repair may not break setup), PPK_ECO_SKEW_PINS and PPK_ECO_SKEW_CELL (clock pins that get a
# delay buffer, and its cell), PPK_ECO_SECOND_PASS (1: setup and hold repaired again after the
# transition repair), PPK_ECO_SLEW_TARGET (share of the transition limit that the transition
# repair works to, default 1.0), PPK_ECO_SLEW_SPAN (widest group of loads, half perimeter, that
# one buffer drives, default 20 um), PPK_ECO_SLEW_VT (threshold voltage of its buffers, default L),
# PPK_ECO_SIZE_CELLS (instance=master pairs sized first), PPK_ECO_SIZE_DRIVERS (pin=master: the
# pin's driver sized), PPK_ECO_SLVT_REPEATERS (pins whose repeaters go to SLVT), PPK_ECO_HOLD_PINS and PPK_ECO_HOLD_CELL
# (data pins that get delay buffers, pin or pin=cell,cell,..., and the default cell),
# PPK_ECO_STOP_BEFORE_ROUTE (1 ends the run after repair and legalization, writing no database),
# PPK_ECO_SIZE_REPEATERS (pin=master:count, the first count buffers before the pin sized),
# PPK_ECO_SLEW_SIZE_ONLY (1: the transition repair only sizes drivers up, adding no buffer),
# PPK_ECO_CLOCK_LEAF_PINS (register clock pins moved to the nearest leaf of their tree,
# clock_sinks.tcl),
# PPK_ECO_REROUTE_ALL (1: every signal net is routed again from its guide, not only the changed
# ones) and DETAILED_ROUTE_END_ITERATION (last router iteration).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PPK_ECO_IN) $::env(PPK_ECO_SDC)

proc ppk_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set hold_margin [ppk_env PPK_ECO_HOLD_MARGIN 15]
set setup_margin [ppk_env PPK_ECO_SETUP_MARGIN 5]
set report $::env(PPK_ECO_REPORT)
set block [ord::get_db_block]

# Annotate both corners with the routed parasitics
# The SPEF comes from extract_spef.tcl, run in a session of its own: extraction rewrites the
# wires' order in the database, and detailed routing in the same session then broke nets that
# the ECO had not changed. The kit has one set of extraction rules for every corner.
proc ppk_read_spef {spef} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc ppk_summary {tag} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set line [format "%s: setup %.1f ps, hold %.1f ps, slew violations %d, capacitance violations %d" \
    $tag $setup $hold $slew $cap]
  puts "ECO $line"
  return $line
}

ppk_read_spef $::env(PPK_ECO_SPEF)

# Read the constraints against the built tree
# Port budgets count from the mean clock arrival, so the SPEF is read before them and
# again after them (a load set in the SDC is timed wrongly until the SPEF is read again).
set ::clock_tree_built 1
source $::env(PPK_SDC)
set_propagated_clock [all_clocks]
ppk_read_spef $::env(PPK_ECO_SPEF)
set before [ppk_summary before]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Repair with the extracted parasitics
# With the routed wires in place the resizer cannot build its trees from the global routes
# (RSZ-0074), so its moves that rebuild a net's buffering are left out: setup is repaired by
# sizing, hold by the resizer's hold buffers at the loads, and transition by sizing up the
# driving buffer or by a buffer beside the load (ppk_fix_slew).
remove_fillers

# Record every instance's master and place, so that changed cells can be found
set was [dict create]
foreach inst [$block getInsts] {
  set loc [$inst getLocation]
  dict set was [$inst getName] [list [[$inst getMaster] getName] [lindex $loc 0] [lindex $loc 1] [$inst getOrient]]
}
set count_before [dict size $was]

global_route -start_incremental

# Long repeater chains on failing paths are laid again (rebuild_chains.tcl), when
# PPK_ECO_CHAINS gives the slack limit in ps below which a path's chains are rebuilt
set chain_net_names [list]
set chain_limit [ppk_env PPK_ECO_CHAINS ""]
if {$chain_limit ne ""} {
  source $::env(FLOW_SCRIPTS)/rebuild_chains.tcl
  set chain_nets [ppk_rebuild_chains $chain_limit [ppk_env PPK_ECO_CHAIN_SEGMENT 60] \
                    [ppk_env PPK_ECO_CHAIN_CELL BUFx6f_ASAP7_75t_L] [ppk_env PPK_ECO_CHAIN_MIN 4] 5000]
  set chain_net_names [lmap net $chain_nets {$net getName}]
  # The changed nets lost their extracted parasitics: estimate each from its placement, as the
  # resizer leaves them bare in this session. (Setting the estimate's source to placement for the
  # whole session gave 1,292 hold endpoints under the margin on the block, against 5.)
  foreach name $chain_net_names {
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      error "ECO: rebuilt chain's net $name not found by the timer"
    }
    est::estimate_parasitic_net $net
  }
}

# Useful skew at macros: PPK_ECO_SKEW_PINS names clock pins that get a delay buffer
# (pin or pin=cell; PPK_ECO_SKEW_CELL, default BUFx2_ASAP7_75t_R) beside them, for macros whose
# inputs miss setup while their outputs and their inputs' hold have room
foreach entry [ppk_env PPK_ECO_SKEW_PINS ""] {
  lassign [split $entry =] name cell
  if {$cell eq ""} {
    set cell [ppk_env PPK_ECO_SKEW_CELL BUFx2_ASAP7_75t_R]
  }
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "ECO: skew pin $name not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set net [$pin net]
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] \
                -load_pins $pin -location $xy -buffer_name eco_skew -net_name eco_skew_net]
  est::estimate_parasitic_net $net
  est::estimate_parasitic_net [[$buffer find_pin Y] net]
  puts "ECO: [get_full_name $buffer] delays the clock of $name"
}

# Named cells sized: PPK_ECO_SIZE_CELLS lists instance=master pairs, for cells that the repair
# leaves alone, such as the buffer before a lane's clock pin (a weaker one delays that lane's
# clock) or the block's input buffers into a lane's pins (RSZ-0062). A sized cell keeps its
# wires and their extracted parasitics. (Estimating its nets here, before any repair_timing,
# stopped openroad with signal 11 in the parasitics estimator, computeAverageCutResistance.)
# PPK_ECO_SIZE_DRIVERS lists pin=master pairs (the cell that drives the pin's net), and
# PPK_ECO_SLVT_REPEATERS lists pins whose buffers and inverters in a row before them go to
# SLVT (eco_select.tcl): both name cells by where they sit, as generated names change with
# any earlier stage.
source $::env(FLOW_SCRIPTS)/eco_select.tcl
set size_pairs [ppk_env PPK_ECO_SIZE_CELLS ""]
foreach pair [ppk_env PPK_ECO_SIZE_DRIVERS ""] {
  lassign [split $pair =] pin master
  lappend size_pairs "[[ppk_eco_driver $pin] getName]=$master"
}
# PPK_ECO_SIZE_REPEATERS lists pin=master:count entries: the first count buffers in the row
# before the pin, nearest first, are sized to master (for a clock pin, its leaf and the tree's
# buffers above it)
foreach entry [ppk_env PPK_ECO_SIZE_REPEATERS ""] {
  lassign [split $entry =] pin rest
  lassign [split $rest :] master count
  set row [ppk_eco_repeaters $pin]
  if {$count eq "" || [llength $row] < $count} {
    error "ECO: $entry asks for $count repeaters before $pin, which has [llength $row]"
  }
  foreach inst [lrange $row 0 [expr {$count - 1}]] {
    lappend size_pairs "[$inst getName]=$master"
  }
}
foreach pin [ppk_env PPK_ECO_SLVT_REPEATERS ""] {
  foreach inst [ppk_eco_repeaters $pin] {
    set old_master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R)$} $old_master _ASAP7_75t_SL new_master]} {
      lappend size_pairs "[$inst getName]=$new_master"
    }
  }
}
foreach pair $size_pairs {
  lassign [split $pair =] name master
  set inst [get_cells -quiet $name]
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {[llength $inst] != 1 || $lib_cell eq ""} {
    error "ECO: cannot size $name to $master"
  }
  set old [get_property [get_lib_cells -of_objects $inst] name]
  replace_cell $inst $lib_cell
  puts "ECO: $name sized from $old to $master"
}

# Hold at named data pins: PPK_ECO_HOLD_PINS lists pins that get delay buffers beside them,
# for hold misses that the resizer's repair leaves (RSZ-0064) on paths with setup room, such as
# a lane's inputs fed by one input buffer from the block's pins. An entry is a pin, which gets
# one PPK_ECO_HOLD_CELL (default BUFx2_ASAP7_75t_R), or pin=cell,cell,... for a chain of those
# cells, the first nearest the driver. The new nets are estimated after repair_timing, once the
# estimator is set up.
set hold_index 0
set hold_nets [list]
foreach entry [ppk_env PPK_ECO_HOLD_PINS ""] {
  set cells [ppk_env PPK_ECO_HOLD_CELL BUFx2_ASAP7_75t_R]
  set name $entry
  if {[string first = $entry] >= 0} {
    lassign [split $entry =] name cell_list
    set cells [split $cell_list ,]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "ECO: hold pin $name not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  foreach cell $cells {
    set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
    if {$lib_cell eq ""} {
      error "ECO: hold cell $cell is not in the libraries read"
    }
    lappend hold_nets [get_full_name [$pin net]]
    set buffer [insert_buffer -buffer_cell $lib_cell -load_pins $pin -location $xy \
                  -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index]
    lappend hold_nets [get_full_name [[$buffer find_pin Y] net]]
    puts "ECO: [get_full_name $buffer] ($cell) delays the data at $name"
    incr hold_index
  }
}

repair_timing -setup -setup_margin $setup_margin -sequence "sizeup" -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_size_down
if {[ppk_env PPK_ECO_DEBUG 0]} {
  report_checks -path_delay min -group_path_count 30 -format end
  report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout}
}
# PPK_ECO_HOLD_KEEP_SETUP = 1 lets hold repair add no delay that breaks setup: on the block, with
# the repeater chains rebuilt, hold repair at a 15 ps margin laid 1,300 buffers, and setup fell
# from -23.3 to -73.4 ps at the ECO's parasitics
set hold_args [list -hold_margin $hold_margin]
if {![ppk_env PPK_ECO_HOLD_KEEP_SETUP 0]} {
  lappend hold_args -allow_setup_violations
}
repair_timing -hold {*}$hold_args
foreach name [lsort -unique $hold_nets] {
  est::estimate_parasitic_net [get_nets $name]
}
# New nets carry estimated parasitics from here on, the others the routed ones
set repaired [ppk_summary "after repair (new nets estimated)"]

# Register clock pins far out on a tree net (clock_sinks.tcl): the lane's
# merge_late_source[1] had 107.8 ps of clock transition at SS in lane-signoff-2
source $::env(FLOW_SCRIPTS)/clock_sinks.tcl
set clock_sink_nets [ppk_rehang_far_clock_pins 60]
# Named register clock pins moved to the nearest leaf of their tree (PPK_ECO_CLOCK_LEAF_PINS)
lappend clock_sink_nets {*}[ppk_move_clock_pins [ppk_env PPK_ECO_CLOCK_LEAF_PINS ""]]

# Pins over their transition limit, as report_check_types lists them
proc ppk_slew_violators {} {
  set file [file join $::env(REPORTS_DIR) eco_slew.txt]
  report_check_types -max_slew -violators > $file
  set fh [open $file]
  set pins [list]
  foreach line [split [read $fh] "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $fh
  return [lsort -unique $pins]
}

# The next larger cell of the same function and threshold voltage, by area, that the flow may
# use (DONT_USE_CELLS), or "". Cells of one function share the name before the drive
# (NAND2x1, NAND2x1p5, NAND2x2). (sta::find_equiv_cells crashed here on the example design.)
proc ppk_larger_cell {master} {
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} $master -> function vt]} {
    return ""
  }
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$lib_cell eq ""} {
    return ""
  }
  set area [get_property $lib_cell area]
  set best ""
  set best_area ""
  foreach other [get_lib_cells -quiet */${function}x*_$vt] {
    set name [get_property $other name]
    if {![regexp "^${function}x\[0-9p\]+f?_${vt}\$" $name]} { continue }
    set usable 1
    foreach pattern [ppk_env DONT_USE_CELLS ""] {
      if {[string match $pattern $name]} { set usable 0 }
    }
    if {!$usable} { continue }
    set other_area [get_property $other area]
    if {$other_area > $area && ($best eq "" || $other_area < $best_area)} {
      set best $name
      set best_area $other_area
    }
  }
  return $best
}

# A pin's place in microns, or "" (ports and pins without a database twin)
proc ppk_pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Split loads {pin x y} into groups by halving the longer side of their bounding box, until a
# group spans at most span_um (half perimeter) and has at most count loads
proc ppk_split_loads {loads span_um count} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ($width + $height <= $span_um && [llength $loads] <= $count)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [ppk_split_loads [lrange $sorted 0 [expr {$half - 1}]] $span_um $count] \
                 [ppk_split_loads [lrange $sorted $half end] $span_um $count]]
}

proc ppk_centroid {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc ppk_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Whether an STA net is a clock net in the database
proc ppk_clock_net {net} {
  set db_net [sta::sta_to_db_net $net]
  return [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
}

# A buffer driving the given load pins, at xy, named for the round
proc ppk_slew_buffer {net loads xy round index} {
  set vt [ppk_env PPK_ECO_SLEW_VT L]
  set cell [expr {[llength $loads] > 6 ? "BUFx6f_ASAP7_75t_$vt" : "BUFx4f_ASAP7_75t_$vt"}]
  # Clock nets take the tree's own SLVT buffers: top-final-5's BUFx4f_L repeaters put up to
  # 130 ps into the clock of g_codeword_skid[0]'s gate
  set clock [ppk_clock_net $net]
  if {$clock} {
    set cell [expr {[llength $loads] > 6 ? "BUFx12_ASAP7_75t_SL" : "BUFx8_ASAP7_75t_SL"}]
  }
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq ""} {
    error "ECO: buffer cell $cell is not in the libraries read"
  }
  set buffer [insert_buffer -buffer_cell $lib_cell \
    -load_pins [lmap load $loads {lindex $load 0}] -location $xy -buffer_name "eco_slew_${round}_$index" \
    -net_name "eco_slew_net_${round}_$index"]
  set new_net [[$buffer find_pin Y] net]
  if {$clock} {
    [sta::sta_to_db_net $new_net] setSigType CLOCK
  }
  est::estimate_parasitic_net $new_net
  # The round's list of violators was taken before this net existed: its loads are judged again
  # in the next round, on the new net's estimate
  dict set ::ppk_slew_done [get_full_name $new_net] 1
  return $buffer
}

# Transition repair of one round
# A net over its limit is mended by where its loads lie. Loads spread over more than 20 um
# (PPK_ECO_SLEW_SPAN) or more than 12 loads are split into groups, and each group more than
# 8 um from the driver gets a buffer at its centre (a lone load, halfway to it). A net whose
# loads lie together far from the driver (25 um or more) gets a repeater halfway. Otherwise the
# driver is sized up (the next larger cell of its function and threshold voltage), or gets a
# strong buffer beside it. In lane-eco-4 the repair only sized up or added buffers at the
# driver: a BUFx12f at the driver of a 23-load net left its far loads at up to 116.8 ps after
# routing.
# The driver's net is estimated from its placement once changed (with its extracted long wire
# left on, the next round buffered it again).
set ::ppk_slew_split 0
set ::ppk_slew_repeaters 0
set ::ppk_slew_size_only [ppk_env PPK_ECO_SLEW_SIZE_ONLY 0]
proc ppk_fix_slew {round} {
  set sized 0
  set buffered 0
  set left 0
  set ::ppk_slew_done [dict create]
  foreach name [ppk_slew_violators] {
    # Take a port's net by its name, since get_nets -of_objects accepts no port (STA-0100)
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net ""
    }
    if {$net eq ""} {
      incr left
      continue
    }
    if {[dict exists $::ppk_slew_done [get_full_name $net]]} {
      continue
    }
    dict set ::ppk_slew_done [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set driver_xy ""
    if {[llength $driver] == 1} {
      set driver_xy [ppk_pin_xy $driver]
    }
    set loads [list]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set xy [ppk_pin_xy $load]
      if {$xy ne ""} {
        lappend loads [list $load {*}$xy]
      }
    }
    if {[llength $loads] == 0} {
      # A net that drives output ports only (their loads come from the constraints): its
      # driving buffer is sized up. In lane-final-4 the repair had left ring_out_data[0] at
      # 102 ps, since it looked for cell pins among the loads only.
      set larger ""
      if {[llength $driver] == 1} {
        set inst [get_cells -of_objects $driver]
        set larger [ppk_larger_cell [get_property [get_lib_cells -of_objects $inst] name]]
      }
      if {$larger ne ""} {
        replace_cell $inst [lindex [get_lib_cells */$larger] 0]
        incr sized
      } else {
        incr left
      }
      continue
    }
    if {$driver_xy eq ""} {
      set driver_xy [ppk_centroid $loads]
    }
    # Size a clock net's driver first, which adds the least delay to its sinks; with
    # PPK_ECO_SLEW_SIZE_ONLY = 1 every net's driver is only sized, and a net whose driver is
    # the largest of its kind is left
    if {([ppk_clock_net $net] || $::ppk_slew_size_only) && [llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
      set larger [ppk_larger_cell [get_property [get_lib_cells -of_objects $inst] name]]
      if {$larger ne ""} {
        replace_cell $inst [lindex [get_lib_cells */$larger] 0]
        incr sized
        est::estimate_parasitic_net $net
        continue
      }
    }
    if {$::ppk_slew_size_only} {
      incr left
      continue
    }
    set groups [ppk_split_loads $loads [ppk_env PPK_ECO_SLEW_SPAN 20.0] 12]
    set far_groups [list]
    foreach group $groups {
      if {[ppk_distance [ppk_centroid $group] $driver_xy] > 8.0} {
        lappend far_groups $group
      }
    }
    set changed 0
    if {[llength $groups] > 1 && [llength $far_groups] > 0} {
      foreach group $far_groups {
        # A lone load gets its buffer halfway to it: beside the load it would only add a delay
        set xy [ppk_centroid $group]
        if {[llength $group] == 1} {
          set xy [list [expr {([lindex $xy 0] + [lindex $driver_xy 0]) / 2.0}] \
                       [expr {([lindex $xy 1] + [lindex $driver_xy 1]) / 2.0}]]
        }
        ppk_slew_buffer $net $group $xy $round $buffered
        incr buffered
        incr ::ppk_slew_split
        set changed 1
      }
    } elseif {[llength $groups] == 1 && [ppk_distance [ppk_centroid $loads] $driver_xy] >= 25.0} {
      set centre [ppk_centroid $loads]
      set half [list [expr {([lindex $centre 0] + [lindex $driver_xy 0]) / 2.0}] \
                     [expr {([lindex $centre 1] + [lindex $driver_xy 1]) / 2.0}]]
      ppk_slew_buffer $net $loads $half $round $buffered
      incr buffered
      incr ::ppk_slew_repeaters
      set changed 1
    } else {
      set larger ""
      if {[llength $driver] == 1} {
        set inst [get_cells -of_objects $driver]
        set larger [ppk_larger_cell [get_property [get_lib_cells -of_objects $inst] name]]
      }
      if {$larger ne ""} {
        replace_cell $inst [lindex [get_lib_cells */$larger] 0]
        incr sized
        set changed 1
      } elseif {[llength $loads] == 1 && [string match "eco_slew_*" \
                  [get_full_name [get_cells -of_objects [lindex $loads 0 0]]]]} {
        # The driver's own output is over the target with one of these buffers beside it: another
        # buffer would only lengthen the chain
        incr left
      } else {
        ppk_slew_buffer $net $loads $driver_xy $round $buffered
        incr buffered
        set changed 1
      }
    }
    if {$changed} {
      est::estimate_parasitic_net $net
    }
  }
  puts "ECO transition round $round: $sized cells sized up, $buffered buffers added, $left pins not mended\
    (so far $::ppk_slew_split buffers among split loads, $::ppk_slew_repeaters halfway repeaters)"
  return [expr {$sized + $buffered}]
}

# PPK_ECO_SLEW_TARGET (default 1.0) scales the design's transition limit during this repair:
# the repair works on estimated wires, which routing lengthens (lane-eco-4: 9 misses at its
# estimates, 32 after extraction). The limit is read from PPK_SDC and set back afterwards, so
# the written SDC keeps it.
set slew_target [ppk_env PPK_ECO_SLEW_TARGET 1.0]
set slew_limit ""
if {$slew_target != 1.0} {
  set fh [open $::env(PPK_SDC)]
  set sdc_text [read $fh]
  close $fh
  if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> slew_limit]} {
    error "ECO: PPK_ECO_SLEW_TARGET is set, but $::env(PPK_SDC) sets no transition limit on the design"
  }
  set_max_transition [expr {$slew_limit * $slew_target}] [current_design]
  puts "ECO transition repair to [expr {$slew_limit * $slew_target}] (limit $slew_limit)"
}
for {set round 0} {$round < 6} {incr round} {
  if {[ppk_fix_slew $round] == 0} {
    break
  }
}
if {$slew_limit ne ""} {
  set_max_transition $slew_limit [current_design]
}

# Setup and hold once more, since the transition repair and the moved clock pins change delays
# (on the block, bank 1's address went from +5.2 to -19.1 ps between the first repair and here)
if {[ppk_env PPK_ECO_SECOND_PASS 0]} {
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup" -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -skip_size_down
  repair_timing -hold {*}$hold_args
  set repaired [ppk_summary "after the second repair (new nets estimated)"]
}

# Legalize the new and resized cells only
set changed [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $was $name] || [lindex [dict get $was $name] 0] ne $master} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set locked_legalization [expr {![catch {detailed_placement} message]}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $was [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
# Where the new cells find no room among locked ones, the old cells may move too; their nets
# are then routed again as well.
if {!$locked_legalization} {
  puts "ECO: legalization with the old cells locked failed ($message); legalizing all cells"
  detailed_placement
}
check_placement -verbose

# Find every net with a pin on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set loc [$inst getLocation]
  set moved 1
  if {[dict exists $was $name]} {
    lassign [dict get $was $name] master x y orient
    if {$master eq [[$inst getMaster] getName] && $x == [lindex $loc 0] && $y == [lindex $loc 1] \
          && $orient eq [$inst getOrient]} {
      set moved 0
    }
  }
  if {$moved} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND})} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# Clock nets whose register pins moved are touched too
foreach net $clock_sink_nets {
  dict set touched [$net getName] $net
}
# Nets of rebuilt chains are touched too
foreach name $chain_net_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
# Nets that lost a removed cell's pin are touched too
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set touched [$net getName] $net
  }
}
set removed 0
dict for {name net} $was {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
if {[dict size $touched] <= 60} {
  puts "ECO nets to route again: [dict keys $touched]"
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "ECO cells: %d before, %d after, %d new or resized, %d removed, %d nets to route again" \
  $count_before [llength [$block getInsts]] [llength $changed] $removed [dict size $touched]]

# PPK_ECO_STOP_BEFORE_ROUTE = 1 ends the run here, to judge the repair without routing
if {[ppk_env PPK_ECO_STOP_BEFORE_ROUTE 0]} {
  set fh [open $report w]
  puts $fh "# Timing ECO on $::env(PPK_ECO_IN) (flow/scripts/eco.tcl), stopped before routing"
  puts $fh $before
  puts $fh $repaired
  close $fh
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 4 -fields {cap slew fanout}
  exit 0
}

# Route what changed
# Congestion that incremental global routing leaves (GRT-0115 in the log; it writes no
# congestion report) is handed to the detailed router, whose violations are then counted,
# and the route fix routes round what is left: on lane-final-6's second round, 271 nets on the
# routed lane ended in GRT-0116 without -allow_congestion, which stopped the round.
# A round that changed no cell and opened no net is not routed: on lane-final-6's fourth round,
# the router run over the unchanged routed lane found 389 violations at its first iteration,
# kept them and then stopped with DRT-1231, where the third round's own routing had ended
# with 0. Its violation report is then written empty (the route fix after it has nothing to
# do), and its summary says that it was not routed.
set route_round [expr {[dict size $touched] > 0 || [llength $changed] > 0 || [llength [ppk_env PPK_ECO_ACCESS_PINS ""]] > 0}]
if {$route_round} {
  global_route -end_incremental -allow_congestion
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Where the router finds a pin without access (DRT-1231), the nets of that cell and of its
# neighbours lose their wires too, and routing runs again, up to four times.
# On the lane the ECO's routing stopped in its third iteration with DRT-1231 on the scan enable
# pin of a flop that it had not changed (lane-final-3). Routing every signal net again from its
# guide (the first fallback) had not ended its first iteration after 8 minutes at 23 GB, so only
# the cells within PPK_ECO_ACCESS_HALO (default 3 um) of the named pins are opened.
proc ppk_access_pins {text} {
  set pins [list]
  foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc ppk_open_around {block pins halo_um} {
  set halo [expr {int($halo_um * [$block getDbUnitsPerMicron])}]
  set boxes [list]
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    # The router prints the database's name, brackets escaped
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    # A glob pattern names the cell where the shell or make would mangle its name
    if {$inst eq "NULL"} {
      foreach other [$block getInsts] {
        if {[string match $inst_name [string map {\\ ""} [$other getName]]]} {
          set inst $other
          break
        }
      }
    }
    if {$inst eq "NULL"} {
      error "ECO: DRT-1231 names $pin, whose cell $inst_name is not in the database"
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set opened [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach b $boxes {
      lassign $b x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND}) && [$net getWire] ne "NULL"} {
            dict set opened [$net getName] $net
          }
        }
        break
      }
    }
  }
  dict for {name net} $opened {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $opened]
}

set halo_um [ppk_env PPK_ECO_ACCESS_HALO 3]
set access_pins [ppk_env PPK_ECO_ACCESS_PINS ""]
# PPK_ECO_REROUTE_ALL = 1: every signal net loses its wires and is routed again from its
# guide. On the lane, routing only the changed nets (lane-eco-2: 4,906 nets and 397 round an
# access pin) took 3.3 hours to reach one violation that stayed for 20 more iterations; the
# lane's first routing, of every net, took 1.5 hours and ended clean.
# A round that changed nothing opens no net.
set reroute_all [expr {[ppk_env PPK_ECO_REROUTE_ALL 0] && [dict size $touched] > 0}]
if {$reroute_all} {
  set opened 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr opened
    }
  }
  puts "ECO: every signal net ($opened) loses its wires and is routed again from its guide"
} elseif {[llength $access_pins] > 0} {
  set count [ppk_open_around $block $access_pins $halo_um]
  puts "ECO: $count nets within $halo_um um of $access_pins lose their wires before routing"
}
for {set attempt 0} {$route_round} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt >= 4} {
    error "ECO: detailed routing stopped: $message"
  }
  set pins [ppk_access_pins $text]
  if {[llength $pins] == 0} {
    error "ECO: DRT-1231 without a pin name in the router's output"
  }
  lappend access_pins {*}$pins
  set count [ppk_open_around $block $pins $halo_um]
  puts "ECO: detailed routing stopped with DRT-1231 on $pins; $count nets within $halo_um um lose their wires"
}
if {$route_round} {
  set drc_count [detailed_route_num_drvs]
} else {
  close [open $::env(REPORTS_DIR)/eco_route_drc.rpt w]
  set drc_count "not routed, the round changed nothing"
  puts "ECO: nothing changed, so nothing is routed"
}

set count_after [llength [$block getInsts]]

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(PPK_ECO_ODB)
write_sdc -no_timestamp [file rootname $::env(PPK_ECO_ODB)].sdc

# Judge the result on fresh parasitics, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(PPK_ECO_SPEF)]_after.spef
ppk_read_spef [file rootname $::env(PPK_ECO_SPEF)]_after.spef
set after [ppk_summary after]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set fh [open $report w]
puts $fh "# Timing ECO on $::env(PPK_ECO_IN) (flow/scripts/eco.tcl)"
puts $fh "hold margin $hold_margin ps, setup margin $setup_margin ps"
puts $fh $before
puts $fh $repaired
puts $fh $after
puts $fh [format "cells (fill left out): %d before, %d after, %d new or resized, %d removed; %d nets routed again" \
  $count_before $count_after [llength $changed] $removed [dict size $touched]]
puts $fh "detailed routing violations after the ECO: $drc_count (every signal net routed again: $reroute_all)"
puts $fh "pins without access point (DRT-1231), routed again with their neighbours' nets: [llength $access_pins] [join $access_pins { }]"
close $fh
