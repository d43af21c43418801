# ============================================================================
# procs.tcl : small helpers shared by the stages
# ============================================================================

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Port names in bus order: base name, then bit index
proc compare_ports {a b} {
  set key_a [list $a -1]
  set key_b [list $b -1]
  regexp {^(.*)\[(\d+)\]$} $a -> base_a index_a
  regexp {^(.*)\[(\d+)\]$} $b -> base_b index_b
  if {[info exists base_a]} { set key_a [list $base_a $index_a] }
  if {[info exists base_b]} { set key_b [list $base_b $index_b] }
  set order [string compare [lindex $key_a 0] [lindex $key_b 0]]
  if {$order != 0} {
    return $order
  }
  return [expr {[lindex $key_a 1] - [lindex $key_b 1]}]
}

# Signal ports whose names match any of the glob patterns, in bus order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -command compare_ports $names]
}

# Instances of a master whose names match a glob pattern, by name
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}

proc find_macro {master_name pattern} {
  set found [find_macros $master_name $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round down or up to a multiple of a grid, in microns
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Spare flops, which the spare stage marks against repair
proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g*_sdf* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc mark_instances {insts marked} {
  foreach inst $insts {
    $inst setDoNotTouch $marked
  }
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
# Warnings among the messages of read_sdc. Once the tree is built the mean
# arrival times the design, and the kit's fast RVT XOR and XNOR views then
# report an extra non-unate arc that the timer passes by (STA-1122): that
# warning is the library's and is not counted. Nor is the note that a case
# value reaches a partition's pin, which its timing model cannot follow inside
# (STA-3793): the sign-off modes hold scan_en so, and each partition is timed
# in both modes at its own level.
proc constraint_warnings {messages} {
  set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]
  set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
  return [lsearch -all -inline -not $warnings {*STA-3793*}]
}

# ----------------------------------------------------------------------------
# A stage that failed a check still writes its database, under .failed names,
# so that the cause can be looked at, and then stops with an error.
proc save_stage {name failures {netlist 0}} {
  set base $::env(RESULTS_DIR)/$name
  foreach suffix {odb def v} {
    file delete -force $base.$suffix $base.failed.$suffix
  }
  write_db $base.odb
  write_def $base.def
  if {$netlist} {
    write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $base.v
  }
  if {[llength $failures] == 0} {
    puts "stage $name: all checks passed"
    return
  }
  foreach suffix {odb def v} {
    if {[file exists $base.$suffix]} {
      file rename -force $base.$suffix $base.failed.$suffix
    }
  }
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "stage $name: [llength $failures] checks failed, database in $base.failed.odb"
}
