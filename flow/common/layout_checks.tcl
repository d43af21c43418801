# ============================================================================
# layout_checks.tcl : cell list, buffer trees, fill and wiring
# ============================================================================
# Each check returns a list of failures, as in checks.tcl.

# No instance of a barred cell, clock, hold and repair buffers included
proc check_cell_list {} {
  set barred [dict create]
  foreach name $::dont_use_cells {
    dict set barred $name 1
  }
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $barred $name]} {
      dict incr found $name
    }
  }
  set failures {}
  dict for {name count} $found {
    lappend failures "cell list: $count instances of the barred cell $name"
  }
  return $failures
}

# A port of high fanout reaches its loads through a buffer tree: no net from
# the port through buffers and inverters drives more than the given number of
# pins. Prints the tree's size.
proc check_buffer_tree {port most} {
  set queue [list [get_nets -of_objects [get_ports $port]]]
  set buffers 0
  set sinks 0
  set largest 0
  set failures {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set largest [expr {max($largest, [llength $loads])}]
    if {[llength $loads] > $most} {
      lappend failures "buffer tree: net [get_full_name $net] of $port drives [llength $loads] pins, over $most"
    }
    foreach pin $loads {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        incr buffers
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        incr sinks
      }
    }
  }
  puts "buffer tree: $port reaches $sinks pins through $buffers buffers, largest fanout $largest"
  return $failures
}

# Every row is covered by cells, taps and fill, as the ASAP7 rule deck wants
proc check_rows_filled {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set empty [expr {$row_area - $cell_area}]
  puts [format "fill: rows %.2f um2, cells, taps and fill %.2f um2, empty %.3f um2" $row_area $cell_area $empty]
  if {$empty > 1e-3} {
    return [list [format "fill: %.3f um2 of the rows is not covered" $empty]]
  }
  return {}
}

# Router markers left, by the router's own checker, counted in its report
proc check_route_markers {report} {
  file delete -force $report
  detailed_route -check_only -output_drc $report
  set count 0
  if {[file exists $report]} {
    set count [llength [regexp -all -inline -line {^violation type:} [read_file $report]]]
  }
  puts "routing: $count markers"
  if {$count} {
    return [list "routing: $count markers left, see $report"]
  }
  return {}
}

# Opens and dead ends of signal wiring
proc check_signal_wiring {} {
  set faults [check_wiring]
  if {$faults} {
    return [list "wiring: $faults faults of the signal wires"]
  }
  return {}
}

# Overflow of the last global route, in tracks, from its congestion report,
# which global_route writes only where some gcell edge lacks tracks. A
# report left over from an earlier run must be deleted before routing.
proc global_route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set overflow 0
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} [read_file $report]] {
    incr overflow $tracks
  }
  return $overflow
}
