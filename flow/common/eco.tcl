# ============================================================================
# eco.tcl : figures and net bookkeeping of the routed ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------
# Worst setup and hold slack of each scene in ps, and the count of slew and
# capacitance violators, as name value pairs
proc eco_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    lappend figures setup_$name [picoseconds [sta::worst_slack_scene $scene max]]
    lappend figures hold_$name  [picoseconds [sta::worst_slack_scene $scene min]]
  }
  tee -variable limits -quiet [list report_check_types -max_slew -max_capacitance -violators]
  lappend figures limit_violators [regexp -all -line {VIOLATED} $limits]
  return $figures
}

# What the repair must take on: setup at the slow corner, hold at the slow
# and fast ones, and the slew and capacitance limits
proc eco_needs {figures setup_margin hold_margin} {
  set needs {}
  dict for {name value} $figures {
    if {$value eq "none"} {
      continue
    }
    if {$name eq "setup_ss" && $value < $setup_margin} {
      dict set needs setup 1
    }
    if {$name in {hold_ss hold_ff} && $value < $hold_margin} {
      dict set needs hold 1
    }
    if {$name eq "limit_violators" && $value > 0} {
      dict set needs limits 1
    }
  }
  return $needs
}

proc eco_log {label figures} {
  set line "eco $label:"
  dict for {name value} $figures {
    append line " $name $value"
  }
  puts $line
  return $line
}

# ----------------------------------------------------------------------------
# Placement snapshot
# ----------------------------------------------------------------------------
# Master, origin and orientation of every instance by name
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  return $snapshot
}

# Cells that kept their master hold their place while new and resized ones
# are legalized
proc lock_unchanged {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Signal and clock nets of every instance that is new, resized, moved or
# turned since the snapshot, and of every net whose pins changed
proc touched_nets {snapshot pin_counts} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set count [llength [$net getITerms]]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != $count} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

proc net_pin_counts {} {
  set counts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set counts [$net getName] [llength [$net getITerms]]
  }
  return $counts
}

# The wires of the given nets go, so that the router lays them again
proc remove_wires {nets} {
  set removed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}
