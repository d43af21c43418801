# ============================================================================
# clock_figures.tcl : dpd_ident clock latencies and partition balance
# ============================================================================

# Clock pins of the top's own registers on one clock, macros left out
proc top_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean rising latency in ps at the top's registers of a clock in one scene
proc mean_register_latency {clock scene} {
  set latencies {}
  foreach pin [top_register_clock_pins $clock] {
    set latency [clock_pin_latency $pin $scene]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {[llength $latencies] == 0} {
    error "clock figures: no propagated latency at the registers of $clock in scene $scene"
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# ----------------------------------------------------------------------------
# Partition insertion from its timing view
# ----------------------------------------------------------------------------
# The view's clock pin carries min_clock_tree_path and max_clock_tree_path
# tables against the pin's slew: the earliest and latest clock arrival at the
# partition's registers. Returns both, rising, at the given slew in ps.
proc partition_insertion {view slew} {
  set text [read_file $view]
  if {![regexp {pin\("clk"\)\s*\{(.*?)\n    \}} $text -> clock_pin]} {
    error "clock figures: no clock pin in $view"
  }
  set arc_pattern      {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
  set template_pattern {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]*)"\)}
  set result {}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $arc_pattern] $clock_pin -> template values]} {
      error "clock figures: no ${kind}_clock_tree_path on the clock pin of $view"
    }
    if {![regexp [string map [list NAME $template] $template_pattern] $text -> index]} {
      error "clock figures: no template $template in $view"
    }
    lappend result [interpolate [split $index ,] [split $values ,] $slew]
  }
  return $result
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $xs [expr {$i + 1}]] || $i == $last - 1} {
      break
    }
  }
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  set y0 [lindex $ys $i]
  set y1 [lindex $ys [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# For each scene: latency of both clocks at the top's registers, and for each
# partition its pin latency, the view's insertion and the arrival at its
# registers that follows, against the mean of clk at the top's registers.
# Scenes are given as pairs of scene and corner.
proc report_top_clocks {report {scenes {ss ss tt tt ff ff}}} {
  set view_dir [file dirname [lindex [lsearch -all -inline $::env(ADDITIONAL_LIBS) */dpd_lane*.lib] 0]]
  set lines {}
  foreach {scene corner} $scenes {
    foreach clock {clk axi_clk} {
      set latencies [lmap pin [top_register_clock_pins $clock] {clock_pin_latency $pin $scene}]
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      lappend lines [format "%-3s %-8s registers %5d  latency mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
                       $corner $clock [llength $latencies] $mean [tcl::mathfunc::min {*}$latencies] \
                       [tcl::mathfunc::max {*}$latencies] \
                       [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
      set means($clock) $mean
    }
    set view [expr {$corner eq "ss" ? "$view_dir/dpd_lane.lib" : "$view_dir/dpd_lane_$corner.lib"}]
    foreach lane [get_cells u_lane_*] {
      set pin [get_pins [get_full_name $lane]/clk]
      set latency [clock_pin_latency $pin $scene]
      set slew [get_property $pin slew_max]
      lassign [partition_insertion $view $slew] early late
      set arrival [expr {$latency + ($early + $late) / 2.0}]
      lappend lines [format "    %-10s pin %6.1f  slew %5.1f  insertion %6.1f to %6.1f  registers %6.1f, %+6.1f against clk" \
                       [get_full_name $lane] $latency $slew $early $late $arrival [expr {$arrival - $means(clk)}]]
    }
  }
  set text [join $lines \n]
  puts $text
  write_file $report "$text\n"
}
