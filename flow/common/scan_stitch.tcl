# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================
# SCAN_CHAINS lists each clock with its number of chains, in chain order
# ("clk 3 axi_clk 1" makes chains 0 to 2 on clk and chain 3 on axi_clk).
# Flops under one clock gate follow each other in a chain, so that a shift
# between them sees the skew of one gate group only.

set block [ord::get_db_block]

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

# Clock port and nearest clock gate of a clock net, through buffers
proc clock_source {net} {
  global clock_sources
  set key [$net getName]
  if {[info exists clock_sources($key)]} {
    return $clock_sources($key)
  }
  set result {"" ""}
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    set result [list $driver $driver]
  } elseif {$kind eq "inst"} {
    set master [[$driver getMaster] getName]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* $master]} {
      set upstream [lindex [clock_source [[$driver findITerm CLK] getNet]] 0]
      set result [list $upstream [$driver getName]]
    } elseif {[llength $inputs] == 1} {
      set result [clock_source [[lindex $inputs 0] getNet]]
    }
  }
  set clock_sources($key) $result
  return $result
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Flops of one group in bands across their spread, alternating direction,
# starting at the band nearest the entry point
proc serpentine {flops entry} {
  set points {}
  foreach flop $flops {
    lappend points [concat [centre $flop] [list $flop]]
  }
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set spread_x [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set spread_y [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set band [expr {max(1, int(2.0 * sqrt(double($spread_x) * $spread_y / [llength $points])))}]
  set bottom [lindex $ys 0]
  set bands {}
  foreach point $points {
    dict lappend bands [expr {([lindex $point 1] - $bottom) / $band}] $point
  }
  set order [lsort -integer [dict keys $bands]]
  if {abs([lindex $entry 1] - [lindex $ys end]) < abs([lindex $entry 1] - $bottom)} {
    set order [lreverse $order]
  }
  set result {}
  set ascending [expr {abs([lindex $entry 0] - [lindex $xs 0]) <= abs([lindex $entry 0] - [lindex $xs end])}]
  foreach key $order {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$ascending} {
      set row [lreverse $row]
    }
    foreach point $row {
      lappend result [lindex $point 2]
    }
    set ascending [expr {!$ascending}]
  }
  return $result
}

# Flops whose data comes straight from an asynchronous synchronizer stage
proc follows_synchronizer {flop} {
  set net [[$flop findITerm D] getNet]
  set frontier [list $net]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      lassign [net_driver $net] kind driver
      if {$kind ne "inst"} {
        continue
      }
      if {[regexp {^DFFASRHQN} [[$driver getMaster] getName]]} {
        return 1
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Takes out a net that drives nothing, its drivers, and so on upstream
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

proc port_location {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock and clock gate
# ----------------------------------------------------------------------------
set gates {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [clock_source $clock_net] clock gate
  if {$clock eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  if {![info exists members($clock,$gate)]} {
    dict lappend gates $clock $gate
  }
  lappend members($clock,$gate) $inst
}
if {[llength $unclocked]} {
  error "scan stitch: [llength $unclocked] scan flops with no clock port: [lrange $unclocked 0 9]"
}

set chain_plan $::env(SCAN_CHAINS)
foreach clock [dict keys $gates] {
  if {![dict exists $chain_plan $clock]} {
    error "scan stitch: scan flops on clock $clock, which SCAN_CHAINS leaves out"
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set report {}
set chain 0
dict for {clock count} $chain_plan {
  set entry [port_location $block "scan_in\[$chain\]"]

  # Gate groups in nearest-next order from the first scan input
  set remaining {}
  foreach gate [dict get $gates $clock] {
    set flops $members($clock,$gate)
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend remaining [list $gate [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  }
  set sequence {}
  set position $entry
  while {[llength $remaining]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      set d [distance $position [lrange [lindex $remaining $index] 1 2]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    set gate [lindex $remaining $best 0]
    set remaining [lreplace $remaining $best $best]
    set ordered [serpentine $members($clock,$gate) $position]
    lappend sequence {*}$ordered
    set position [centre [lindex $ordered end]]
  }

  # Equal lengths, cut in sequence order
  set total [llength $sequence]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set flops [lrange $sequence $first $last]
    if {[llength $flops] == 0} {
      error "scan stitch: chain $chain on $clock would be empty"
    }

    # No chain ends on a flop behind a reset synchronizer
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [follows_synchronizer [lindex $flops $end]]} {
      incr end -1
    }
    if {$end < [llength $flops] - 1} {
      set moved [lrange $flops [expr {$end + 1}] end]
      set flops [concat [lrange $flops 0 [expr {$end - 1}]] $moved [list [lindex $flops $end]]]
    }

    # Scan input, flop to flop through QN, scan output. Spare flops are marked
    # against repair, and the mark is lifted only while their links are made.
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
      set marked [$flop isDoNotTouch]
      $flop setDoNotTouch 0
      [$flop findITerm SI] connect $previous
      set output [[$flop findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $output
      }
      $flop setDoNotTouch $marked
      set previous $output
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port eq "NULL"} {
      error "scan stitch: no port scan_out\[$chain\]"
    }
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_dead_logic $old_net
    }
    $out_port connect $previous

    lappend report [format "chain %2d  %-8s %5d flops  %s ... %s" $chain $clock [llength $flops] \
                      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
  }
}

write_file $::env(REPORTS_DIR)/scan_chains.txt "[join $report \n]\n"
puts [join $report \n]
