# Macro and pin placement by query

# Convert microns to database units on a grid
proc to_dbu {microns {step 0.001}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {round($microns / $step)}]
  return [expr {round($steps * $step * $dbu)}]
}

# Find the SRAM macros whose names match a pattern
proc find_srams {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Fix a macro at a lower-left corner in database units
proc fix_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "floorplan: [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}

# Snap an SRAM's y origin so that its M4 pins lie on M4 tracks
# The pins sit 0.012 um past the 48 nm grid from the SRAM's bottom edge, so an SRAM flipped
# about the x axis starts 0.024 um past a multiple of 2.16 um.
proc sram_y {y orient} {
  set y [to_dbu $y 2.16]
  if {$orient in {MX R180}} {
    set y [expr {$y + [to_dbu 0.024]}]
  }
  return $y
}

# Place one SRAM by name at a lower-left corner
proc place_sram {pattern x y orient} {
  set found [find_srams $pattern]
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] SRAMs, not 1"
  }
  fix_macro [lindex $found 0] [to_dbu $x 0.054] [sram_y $y $orient] $orient
}

# Place two SRAMs back to back, the first by name with its pins west and the second east
# Flipped, their address and enable pins lie at the bottom instead of the top.
proc place_sram_pair {patterns x y {flipped 0}} {
  set pair {}
  foreach pattern $patterns {
    lappend pair {*}[find_srams $pattern]
  }
  if {[llength $pair] != 2} {
    error "floorplan: $patterns match [llength $pair] SRAMs, not 2"
  }
  set west [lindex $pair 0]
  set orients [expr {$flipped ? {MX R180} : {R0 MY}}]
  set x [to_dbu $x 0.054]
  set y [sram_y $y [lindex $orients 0]]
  fix_macro $west $x $y [lindex $orients 0]
  fix_macro [lindex $pair 1] [expr {$x + [[$west getMaster] getWidth]}] $y [lindex $orients 1]
}

# Order port names by bus and bit
proc compare_ports {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

# Find the signal ports that match patterns, in pattern order
proc find_ports {patterns} {
  set found {}
  set taken {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [dict exists $taken $name]} {
        continue
      }
      if {[string match $pattern $name]} {
        lappend group $name
        dict set taken $name 1
      }
    }
    lappend found {*}[lsort -command compare_ports $group]
  }
  return $found
}

# Snap a coordinate to a layer's tracks
proc on_track {microns layer} {
  set offset [dict get {M4 0.012 M5 0.012 M6 0.016 M7 0.016} $layer]
  set pitch [dict get {M4 0.048 M5 0.048 M6 0.064 M7 0.064} $layer]
  return [expr {$offset + round(($microns - $offset) / $pitch) * $pitch}]
}

# Spread ports along one edge
# Layers alternate from pin to pin. With a pitch the ports start at from; without, they fill from..to evenly.
proc spread_pins {patterns edge layers from to coord {pitch 0}} {
  set names [find_ports $patterns]
  set count [llength $names]
  if {$count == 0} {
    error "floorplan: no port matches $patterns"
  }
  if {$pitch == 0} {
    set pitch [expr {($to - $from) / $count}]
  }
  if {$from + $pitch * ($count - 1) > $to} {
    error "floorplan: $count ports of $patterns do not fit between $from and $to"
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track [expr {$from + $pitch * ($index + 0.5)}] $layer]
    set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
    if {$edge in {north south}} {
      place_pin -pin_name $name -layer $layer -location [list $along $coord] -pin_size [list $width 0.24] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $coord $along] -pin_size [list 0.24 $width] -force_to_die_boundary
    }
    incr index
  }
  puts "floorplan: $count ports of $patterns on the $edge edge"
}

# Place a lane's buffer-fabric ports straight above the lane's own pins
proc place_over_lane {lane prefix height} {
  set inst [[ord::get_db_block] findInst $lane]
  set count 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match bf_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port "$prefix[string range $pin 2 end]"
    place_pin -pin_name $port -layer M5 -location [list $x $height] -pin_size {0.024 0.24} -force_to_die_boundary
    incr count
  }
  puts "floorplan: $count ports of $prefix over $lane"
}
