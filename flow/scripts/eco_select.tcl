# Cells for a timing ECO named by where they sit, not by their generated names
#
# Sourced by eco.tcl. The generated names of repeaters and clock buffers change whenever an
# earlier stage does, so the ECO rules name lane pins instead:
#   ppk_eco_driver PIN            the cell that drives PIN's net
#   ppk_eco_repeaters PIN         the buffers and inverters in a row before PIN, nearest first,
#                                 up to the first cell that is neither
# Both read the database only (odb), so they serve a session without Liberty too.

proc ppk_eco_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    error "ECO: $name is not INSTANCE/PIN"
  }
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  # Hierarchical names keep their brackets escaped in the database
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  # A name with ? for the characters that make and the shell would take ($, brackets) is
  # matched against every instance, and must match exactly one
  if {$inst eq "NULL" && [string first ? $inst_name] >= 0} {
    set matches {}
    foreach candidate [$block getInsts] {
      if {[string match $inst_name [string map {\\[ [ \\] ]} [$candidate getName]]]} {
        lappend matches $candidate
      }
    }
    if {[llength $matches] == 1} {
      set inst [lindex $matches 0]
    }
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $name"
  }
  return $iterm
}

proc ppk_eco_net_driver {net} {
  set drivers [list]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    error "ECO: net [$net getName] has [llength $drivers] cell drivers"
  }
  return [lindex $drivers 0]
}

proc ppk_eco_driver {name} {
  set net [[ppk_eco_iterm $name] getNet]
  if {$net eq "NULL"} {
    error "ECO: $name is not connected"
  }
  return [ppk_eco_net_driver $net]
}

proc ppk_eco_is_repeater {inst} {
  return [regexp {^(BUF|INV)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]
}

proc ppk_eco_repeaters {name} {
  set found [list]
  set inst [ppk_eco_driver $name]
  while {[ppk_eco_is_repeater $inst]} {
    lappend found $inst
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    # A row that reaches a net driven from a port (a clock tree's root) ends there
    if {[llength [[$input getNet] getBTerms]] > 0} {
      break
    }
    set inst [ppk_eco_net_driver [$input getNet]]
    if {[llength $found] > 50} {
      error "ECO: more than 50 repeaters before $name"
    }
  }
  if {[llength $found] == 0} {
    error "ECO: no buffer or inverter drives $name"
  }
  return $found
}
