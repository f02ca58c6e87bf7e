# Route again round the detailed router's last violations
#
# Reads a routed database (PPK_FIX_IN, with PPK_FIX_SDC, names in RESULTS_DIR) and the
# violation report that its routing wrote (PPK_FIX_DRC, the router's -output_drc format).
# Round each violation's box, the nets that the report names and the nets of every cell within
# PPK_FIX_HALO um (default 3) lose their wires, supplies left out, and are routed again, up to
# three times while violations remain. Writes PPK_FIX_ODB with its SDC, its extraction
# (PPK_FIX_SPEF) and a summary (PPK_FIX_REPORT). With no violation in the report, the database
# is written unchanged.
#
# The lane's second ECO round (lane-final-4) routed its 262 changed nets and stopped after
# 20 iterations with 9 violations, spacing between new wires and the supply rails or clock
# wires that it had left in place.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PPK_FIX_IN) $::env(PPK_FIX_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_um [expr {[info exists ::env(PPK_FIX_HALO)] ? $::env(PPK_FIX_HALO) : 3}]

# Boxes (in database units) and net names of a violation report
proc ppk_read_markers {file} {
  set fh [open $file]
  set text [read $fh]
  close $fh
  set boxes [list]
  set nets [list]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach line [split $text "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap v [list $x0 $y0 $x1 $y1] {expr {int(round($v * $dbu))}}]
    } elseif {[string match "*srcs:*" $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    } elseif {[string match "violation type:*" $line] || [string trim $line] eq ""} {
      continue
    } else {
      error "route_fix: line not understood in $file: $line"
    }
  }
  return [list $boxes [lsort -unique $nets]]
}

# Open the named nets and the nets of the cells within halo of each box; returns their count
proc ppk_open_markers {block boxes names halo_um} {
  set halo [expr {int($halo_um * [$block getDbUnitsPerMicron])}]
  set opened [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "route_fix: net $name of the violation report is not in the database"
    }
    if {!([$net getSigType] in {POWER GROUND}) && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set opened [$net getName] $net
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach b $boxes {
      lassign $b x0 y0 x1 y1
      if {[$box xMax] >= $x0 - $halo && [$box xMin] <= $x1 + $halo \
            && [$box yMax] >= $y0 - $halo && [$box yMin] <= $y1 + $halo} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND}) && ![$net isSpecial] \
                && [$net getWire] ne "NULL"} {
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

set drc_file $::env(PPK_FIX_DRC)
if {![file exists $drc_file]} {
  error "route_fix: violation report $drc_file not found"
}
lassign [ppk_read_markers $drc_file] boxes names
set start_count [llength $boxes]
set opened_total 0
set passes 0
set drc_count $start_count
set route_file $::env(REPORTS_DIR)/route_fix_drc.rpt
while {$drc_count > 0 && $passes < 3} {
  set count [ppk_open_markers $block $boxes $names $halo_um]
  incr opened_total $count
  incr passes
  puts "route_fix: pass $passes, $drc_count violations, $count nets within $halo_um um lose their wires"
  set route_args [list -output_drc $route_file -verbose 1]
  if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
  detailed_route {*}$route_args
  set drc_count [detailed_route_num_drvs]
  if {$drc_count > 0} {
    lassign [ppk_read_markers $route_file] boxes names
  }
}
if {$passes > 0} {
  # The opened nets' fill and supply connections are as before; connect the supplies again
  global_connect
}

write_db $::env(PPK_FIX_ODB)
write_sdc -no_timestamp [file rootname $::env(PPK_FIX_ODB)].sdc

# Extract and judge the result, as the ECO does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PPK_FIX_SPEF)
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(PPK_FIX_SPEF)
  }
} else {
  read_spef $::env(PPK_FIX_SPEF)
}
set ::clock_tree_built 1
source $::env(PPK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(PPK_FIX_SPEF)
  }
}
set line [format "after: setup %.1f ps, hold %.1f ps, slew violations %d, capacitance violations %d" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
puts "route_fix $line"

set fh [open $::env(PPK_FIX_REPORT) w]
puts $fh "# Routing again round the violations of $drc_file on $::env(PPK_FIX_IN) (flow/scripts/route_fix.tcl)"
puts $fh "violations before: $start_count; passes: $passes; nets opened: $opened_total; violations after: $drc_count"
puts $fh $line
close $fh
if {$drc_count > 0} {
  error "route_fix: $drc_count violations left after $passes passes"
}
