# ============================================================================
# clock_tree.tcl : memory clock pins and clock tree figures
# ============================================================================

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the memories a tree of their own, balanced apart
# from the registers, which clocks them well before the flops that feed them.
# Their clock pins therefore leave the clock net while the tree is built and
# are joined to the register tree afterwards. Returns pin and net pairs.
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if {![get_property $pin is_clock]} {
        continue
      }
      lappend detached $iterm [$net getName]
      $iterm disconnect
    }
  }
  if {[llength $detached] == 0} {
    error "clock tree: no clock pin found on the macros $masters"
  }
  return $detached
}

# Nets under a clock net, through buffers only, that drive register clock pins
proc register_leaf_nets {root} {
  set leaves {}
  set queue [list [get_nets $root]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        incr registers
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each memory gets a clock buffer of its own beside its pins, fed from the net
# above the leaf whose driver stands nearest, so that the memory is clocked
# about when the leaf's registers are and its pins load no leaf net.
proc attach_macro_clocks {detached buffer} {
  set pins [dict create]
  set roots [dict create]
  foreach {iterm root} $detached {
    set inst [$iterm getInst]
    dict lappend pins $inst $iterm
    dict set roots $inst $root
  }
  dict for {inst iterms} $pins {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [register_leaf_nets [dict get $roots $inst]] {
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock tree: no register leaf under [dict get $roots $inst] for [$inst getName]"
    }

    # Above the leaf buffer, or the leaf net itself where the port drives it
    set source [$best getNet]
    foreach iterm [[$best getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
      }
    }
    foreach iterm $iterms {
      $iterm connect $source
    }
    set name [string map {. _ / _ \\ {} [ _ ] _} [$inst getName]]
    insert_buffer -buffer_cell $buffer -load_pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}] \
      -location [list [microns $pin_x] [microns $pin_y]] -buffer_name clkbuf_$name -net_name clknet_$name
    puts [format "clock tree: %-24s from %-24s (leaf driver %.1f um away)" [$inst getName] [$source getName] [microns $best_distance]]
  }
}

# ----------------------------------------------------------------------------
# Gated memory clock pins
# ----------------------------------------------------------------------------
# In the low-power derivative each memory clock pin is driven by a clock gate
# of its own. The gate's clock input leaves the clock net while the tree is
# built, as the memory pin does in the released levels, so that the builder
# neither balances the gate as a sink nor builds a tree below it. Returns
# gate clock pin, net and memory pin triples.
proc detach_memory_gates {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set gated 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [net_driver [sta::db_to_sta_net $net]]
      if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set gate_clock [[$driver getInst] findITerm CLK]
      lappend detached $gate_clock [[$gate_clock getNet] getName] $iterm
      $gate_clock disconnect
      incr gated
    }
    if {$gated == 0} {
      error "clock tree: no clock gate drives a clock pin of [$inst getName]"
    }
  }
  return $detached
}

# Each gate's clock input hangs where the released levels hang the memory's
# buffer, on the net above the register leaf whose driver stands nearest to
# the memory pin. A BUFx12 at the pin then drives the pin from the gate,
# because a gate alone cannot drive the pin's load with a sharp edge.
proc attach_memory_gates {detached buffer} {
  foreach {gate_clock root pin} $detached {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [register_leaf_nets $root] {
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set gate [$gate_clock getInst]
    if {$best eq ""} {
      error "clock tree: no register leaf under $root for [$gate getName]"
    }

    set source [$best getNet]
    foreach iterm [[$best getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
      }
    }
    $gate_clock connect $source
    set name [string map {. _ / _ \\ {} [ _ ] _} "[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
    insert_buffer -buffer_cell $buffer -load_pins [sta::db_to_sta_pin $pin] \
      -location [list [microns $pin_x] [microns $pin_y]] -buffer_name clkbuf_$name -net_name clknet_$name
    puts [format "clock tree: %-32s gate %-32s from %-24s (leaf driver %.1f um away)" \
            "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [$gate getName] [$source getName] [microns $best_distance]]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Latency at every register clock pin, as the timer sees it in each scene:
# mean, spread, the largest slew of all scenes, and the memory pins against
# the mean
proc report_clock_figures {report} {
  set lines {}
  set macro_pins {}
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend macro_pins $pin
    } else {
      lappend register_pins $pin
    }
  }

  # A register file's write clock launches nothing, so it is no register
  # clock pin to the timer
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::db_to_sta_pin $iterm]
      if {[get_property $pin is_clock] && [get_full_name $pin] ni [lmap listed $macro_pins {get_full_name $listed}]} {
        lappend macro_pins $pin
      }
    }
  }
  foreach scene [sta::scenes] {
    set name [$scene name]
    set latencies {}
    set slews {}
    foreach pin $register_pins {
      set arrival [clock_pin_latency $pin $name]
      if {$arrival ne ""} {
        lappend latencies $arrival
      }
      lappend slews [get_property $pin slew_max]
    }
    if {[llength $latencies] == 0} {
      lappend lines "scene $name: no propagated clock at the registers"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    lappend lines [format "scene %-3s registers %5d  latency mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps  largest slew %5.1f ps" \
                     $name [llength $latencies] $mean $low $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
    foreach pin $macro_pins {
      set arrival [clock_pin_latency $pin $name]
      if {$arrival ne ""} {
        lappend lines [format "  macro %-36s latency %6.1f ps, %+6.1f against the mean" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
      }
    }
  }
  set text [join $lines \n]
  puts $text
  write_file $report "$text\n"
}

# Rising clock arrival at a pin in ps, midway between early and late
proc clock_pin_latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
