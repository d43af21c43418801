# ============================================================================
# checks.tcl : dpd_ident constraint check behind the tree
# ============================================================================

# Input ports whose net has no load (bits that the RTL never reads)
proc unread_inputs {} {
  set names {}
  foreach port [all_inputs] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# As check_constraints, except for one finding of the timer: once the port
# delays take a reference pin on the tree, every input port that drives
# nothing is listed as an unconstrained endpoint. Those ports are the RTL's
# unread bits and are only noted. Any other finding fails.
proc check_top_constraints {report} {
  tee -file $report {check_setup -verbose}
  set unread [unread_inputs]
  set failures {}
  set noted {}
  set kind ""
  foreach line [split [read_file $report] \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
      if {$kind ne "unconstrained endpoints"} {
        lappend failures "constraints: [string trim $line]"
      }
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$kind eq "unconstrained endpoints" && $name in $unread} {
      lappend noted $name
    } else {
      lappend failures "constraints: $kind: $name"
    }
  }
  if {[llength $noted]} {
    puts "constraints: [llength $noted] unread inputs listed as unconstrained endpoints: [join $noted { }]"
  }
  if {[llength $failures]} {
    puts [join $failures \n]
    return [list "constraints: check_setup reports [llength $failures] gaps, see $report"]
  }
  return {}
}

# Setup repair can hang a gate straight on an input port's net beside the
# port's buffer (tex_ready of the 140 GBd top), while sign-off wants a
# buffer at every switching port. Such loads go behind a buffer of their own
# at the port. Returns the number of buffers inserted.
proc buffer_port_loads {} {
  set inserted 0
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set loose {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {[$master isBlock] || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        lappend loose $pin
      }
    }
    if {![llength $loose]} {
      continue
    }
    set name [get_full_name $port]
    set bpin [lindex [[sta::sta_to_db_port $port] getBPins] 0]
    set box [$bpin getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set safe [regsub -all {\W} $name _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loose -location $location \
      -buffer_name port_load_$safe -net_name port_load_$safe
    puts "port buffers: [llength $loose] loads of $name behind a buffer of their own"
    incr inserted
  }
  return $inserted
}
