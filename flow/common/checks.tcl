# ============================================================================
# checks.tcl : constraint, macro and supply checks of a stage
# ============================================================================
# Each check returns a list of failures; save_stage fails the stage on any.

# Every register clocked, every endpoint and port constrained, no loop
proc check_constraints {report} {
  tee -file $report {check_setup -verbose}
  set text [string trim [read_file $report]]
  if {$text eq ""} {
    return {}
  }
  puts $text
  return [list "constraints: check_setup reports gaps, see $report"]
}

# Macros placed, fixed, on the grid, inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set failures {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name: not placed and fixed ([$inst getPlacementStatus])"
      continue
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend failures "macro $name: origin off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name: outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[string compare [$first getName] [$second getName]] >= 0} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend failures "macros: none found"
  }
  return $failures
}

# Every supply pin on a net of its kind, and each supply grid joined up
proc check_supplies {report {floorplanning 0}} {
  set block [ord::get_db_block]
  set failures {}
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open} {
    lappend failures "supplies: $open supply pins not on a net of their kind"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set options [list -net $name -error_file $report.$name]
    if {$floorplanning} {
      lappend options -floorplanning
    }
    if {[catch {check_power_grid {*}$options} message]} {
      lappend failures "supplies: grid of $name is not joined up ($message)"
    }
  }
  return $failures
}
