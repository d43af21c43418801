# ============================================================================
# pins.tcl : ports placed in rows along a die edge
# ============================================================================

# Places the ports one after another from start, at an even pitch in microns,
# taking the layers in turn, and returns the position after the last one.
proc place_pin_row {ports edge start pitch layers} {
  lassign [die_box] die_llx die_lly die_urx die_ury
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$start + $index * $pitch}]
    switch $edge {
      west  { set location [list $die_llx $position] }
      east  { set location [list $die_urx $position] }
      south { set location [list $position $die_lly] }
      north { set location [list $position $die_ury] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return [expr {$start + $index * $pitch}]
}

# Spreads groups of ports over a stretch of an edge, in the given order, with
# an even pitch inside each group and a fixed gap between groups.
proc place_pin_groups {groups edge from to gap layers} {
  set count 0
  foreach {name ports} $groups {
    incr count [llength $ports]
  }
  set gaps [expr {[llength $groups] / 2 - 1}]
  set pitch [expr {($to - $from - $gaps * $gap) / double($count)}]
  puts [format "pins %-5s %4d ports from %.2f to %.2f um, pitch %.3f um" \
          $edge $count $from $to $pitch]
  set position [expr {$from + $pitch / 2.0}]
  foreach {name ports} $groups {
    set group_start $position
    set position [place_pin_row $ports $edge $position $pitch $layers]
    puts [format "  %-8s %4d ports at %.2f to %.2f um" $name [llength $ports] \
            $group_start [expr {$position - $pitch}]]
    set position [expr {$position + $gap}]
  }
}

# Every signal port must have found its place
proc check_ports_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "pins: [llength $loose] ports without a place: [lrange $loose 0 9]"
  }
}
