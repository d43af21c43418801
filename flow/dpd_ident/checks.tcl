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
