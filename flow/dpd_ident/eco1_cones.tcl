# ============================================================================
# eco1_cones.tcl : endpoint functions and cones of a synthesized top
# ============================================================================
# Endpoints are compared by value, not by structure, because the patched
# synthesis restructures gates far from the change: every endpoint's logic is
# evaluated over the same random words at leaves of the same names in both
# netlists (NETLIST, one session each, named by ECO_VERSION).

source $::env(FLOW_DIR)/common/setup.tcl

set block   [ord::get_db_block]
set version $::env(ECO_VERSION)
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
# Each logic cell's output function from Liberty, as a Tcl expression over
# words of the random patterns. A cell whose outputs are not functions of its
# inputs alone (registers, clock gates, memories, partitions) is a leaf.
set width 4096
set ::all_ones [expr {(1 << $width) - 1}]

proc cell_function {master} {
  global functions
  if {[info exists functions($master)]} {
    return $functions($master)
  }
  set result {}
  set lib_cell [get_lib_cells -quiet */$master]
  if {$lib_cell ne "" && ![[[ord::get_db] findMaster $master] isBlock]} {
    set inputs {}
    set outputs {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
      switch [get_property $pin direction] {
        input  { lappend inputs [get_name $pin] }
        output { lappend outputs [get_name $pin] [get_property $pin function] }
      }
    }
    set logic 1
    set lambdas {}
    foreach {output function} $outputs {
      foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        if {$name ni $inputs} {
          set logic 0
        }
      }
      if {$function eq "" || !$logic} {
        set logic 0
        break
      }

      # Liberty binds XOR tighter than AND, Tcl the other way round
      if {![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]
          || ([regexp {\^} $function] && [regexp {[*+]} $function])} {
        error "eco1 cones: $master/$output has a function this script cannot read: $function"
      }
      set body [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&}]
      set body [string map {! ~ * & + |} $body]
      set body [regsub -all {\m1\M} $body {$::all_ones}]
      lappend lambdas $output [list $inputs "expr {($body) & \$::all_ones}"]
    }
    if {$logic} {
      set result [list $inputs $lambdas]
    }
  }
  set functions($master) $result
  return $result
}

# ----------------------------------------------------------------------------
# Leaf words
# ----------------------------------------------------------------------------
# A leaf's word follows from its name alone, by splitmix64 seeded from two
# CRCs of the name, so that both netlists see the same patterns.
proc leaf_word {key} {
  set mask64 0xFFFFFFFFFFFFFFFF
  set state [expr {([zlib crc32 $key] << 32) | [zlib crc32 "seed $key"]}]
  set word 0
  for {set index 0} {$index < $::width / 64} {incr index} {
    set state [expr {($state + 0x9E3779B97F4A7C15) & $mask64}]
    set z [expr {(($state ^ ($state >> 30)) * 0xBF58476D1CE4E5B9) & $mask64}]
    set z [expr {(($z ^ ($z >> 27)) * 0x94D049BB133111EB) & $mask64}]
    set word [expr {($word << 64) | ($z ^ ($z >> 31))}]
  }
  return $word
}

# Driver of a net: {cell INST PIN} for a logic cell, {leaf KEY} otherwise
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list leaf [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[llength [cell_function [[$inst getMaster] getName]]]} {
        return [list cell $inst $pin]
      }
      return [list leaf "[$inst getName]/$pin"]
    }
  }
  return [list open [$net getName]]
}

# ----------------------------------------------------------------------------
# Net values
# ----------------------------------------------------------------------------
# Depth first without recursion, since adder chains run deep
proc net_value {net} {
  global values
  set stack [list $net]
  while {[llength $stack]} {
    set current [lindex $stack end]
    set name [$current getName]
    if {[info exists values($name)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    set driver [net_driver $current]
    switch [lindex $driver 0] {
      leaf {
        set values($name) [leaf_word [lindex $driver 1]]
      }
      open {
        set values($name) 0
      }
      cell {
        lassign $driver kind inst output
        lassign [cell_function [[$inst getMaster] getName]] inputs lambdas
        set arguments {}
        set waiting {}
        foreach pin $inputs {
          set input [[$inst findITerm $pin] getNet]
          if {$input eq "NULL"} {
            error "eco1 cones: [$inst getName]/$pin is open"
          }
          if {[info exists values([$input getName])]} {
            lappend arguments $values([$input getName])
          } else {
            lappend waiting $input
          }
        }
        if {[llength $waiting]} {
          lappend stack {*}$waiting
          continue
        }
        set values($name) [apply [dict get $lambdas $output] {*}$arguments]
      }
    }
    set stack [lrange $stack 0 end-1]
  }
  return $values($name)
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# Data inputs of every leaf cell, clock pins aside, and the output ports
set endpoints [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[llength [cell_function $master]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set lib_pin [get_lib_pins -quiet */$master/$pin]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      continue
    }
    dict set endpoints "[$inst getName]/$pin" $net
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    dict set endpoints "port [$bterm getName]" [$bterm getNet]
  }
}

set signatures {}
dict for {endpoint net} $endpoints {
  lappend signatures [list $endpoint [format %llx [net_value $net]]]
}
set file [open $results/eco1_${version}_values.txt w]
puts $file "# Endpoint values of $::env(NETLIST) over $width random patterns, written by flow/dpd_ident/eco1_cones.tcl"
foreach entry [lsort -index 0 $signatures] {
  puts $file $entry
}
close $file
puts "eco1 cones: $version has [dict size $endpoints] endpoints"

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------
# Against the other netlist's values (ECO_COMPARE), written to ECO_CHANGED,
# or read from ECO_CHANGED. A value that differs is a proven change, and one
# that agrees is taken as unchanged, which the equivalence of the final
# netlist with the patched synthesis confirms.
if {[info exists ::env(ECO_COMPARE)] && $::env(ECO_COMPARE) ne ""} {
  set other [dict create]
  foreach line [split [read_file $::env(ECO_COMPARE)] \n] {
    if {$line ne "" && ![string match #* $line]} {
      dict set other {*}$line
    }
  }
  set changed {}
  set new_endpoints {}
  set gone_endpoints {}
  set lines {}
  foreach entry [lsort -index 0 $signatures] {
    lassign $entry endpoint value
    if {![dict exists $other $endpoint]} {
      lappend changed $endpoint
      lappend new_endpoints $endpoint
      lappend lines [list new $endpoint]
    } elseif {[dict get $other $endpoint] ne $value} {
      lappend changed $endpoint
      lappend lines [list changed $endpoint]
    }
  }
  dict for {endpoint value} $other {
    if {![dict exists $endpoints $endpoint]} {
      lappend gone_endpoints $endpoint
      lappend lines [list gone $endpoint]
    }
  }
  write_file $::env(ECO_CHANGED) "# Endpoints of $version against [file tail $::env(ECO_COMPARE)],\
    written by flow/dpd_ident/eco1_cones.tcl\n[join $lines \n]\n"
  puts "eco1 cones: [llength $lines] endpoints differ\n[join $lines \n]"
} elseif {[info exists ::env(ECO_CHANGED)] && $::env(ECO_CHANGED) ne ""} {
  set changed {}
  set new_endpoints {}
  set gone_endpoints {}
  foreach line [split [read_file $::env(ECO_CHANGED)] \n] {
    switch -- [lindex $line 0] {
      new     { lappend changed [lindex $line 1]; lappend new_endpoints [lindex $line 1] }
      changed { lappend changed [lindex $line 1] }
      gone    { lappend gone_endpoints [lindex $line 1] }
    }
  }
} else {
  puts "eco1 cones: no endpoint list given, values only"
  exit
}

# ----------------------------------------------------------------------------
# Cones of the changed endpoints
# ----------------------------------------------------------------------------
# Logic cells back to the leaves. Leaves are named by instance and pin, or by
# port, as the routed database names them.
set cone_endpoints {}
set cone_cells [dict create]
set cone_leaves [dict create]
foreach endpoint $changed {
  if {![dict exists $endpoints $endpoint]} {
    continue
  }
  set net [dict get $endpoints $endpoint]
  if {[lindex $endpoint 0] eq "port"} {
    lappend cone_endpoints [list port [lindex $endpoint 1] [$net getName]]
  } else {
    set split [string last / $endpoint]
    lappend cone_endpoints [list pin [string range $endpoint 0 [expr {$split - 1}]] \
                              [string range $endpoint [expr {$split + 1}] end] [$net getName]]
  }
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [net_driver $net]
    switch [lindex $driver 0] {
      leaf {
        set key [lindex $driver 1]
        if {[$block findBTerm $key] ne "NULL"} {
          dict set cone_leaves [$net getName] [list port $key]
        } else {
          set split [string last / $key]
          dict set cone_leaves [$net getName] [list pin [string range $key 0 [expr {$split - 1}]] \
                                                 [string range $key [expr {$split + 1}] end]]
        }
      }
      open {
        error "eco1 cones: net [$net getName] in the cone of $endpoint has no driver"
      }
      cell {
        set inst [lindex $driver 1]
        if {[dict exists $cone_cells [$inst getName]]} {
          continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
            if {[$iterm isInputSignal]} {
              lappend queue [$iterm getNet]
            }
          }
        }
        dict set cone_cells [$inst getName] [list [[$inst getMaster] getName] $pins]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# A register with an endpoint that the other netlist lacks is new. Each is
# given with its master, its nets by pin (clock aside) and its clock siblings:
# the registers on the same clock net whose endpoints both netlists have,
# so that the routed database can give it a clock net and a place in the scan
# chain of its clock gate group.
set cone_registers [dict create]
foreach endpoint $new_endpoints {
  if {[lindex $endpoint 0] eq "port"} {
    continue
  }
  set inst_name [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [dict exists $cone_registers $inst_name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set pins {}
  set clock_net ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set lib_pin [get_lib_pins -quiet */$master/$pin]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      set clock_net $net
    } else {
      lappend pins $pin [$net getName]
    }
  }
  if {$clock_net eq ""} {
    error "eco1 cones: the new register $inst_name has no clock net"
  }
  set siblings {}
  foreach iterm [$clock_net getITerms] {
    set other [[$iterm getInst] getName]
    if {$other ne $inst_name && ![$iterm isOutputSignal] && [dict exists $endpoints "$other/D"]
        && "$other/D" ni $new_endpoints} {
      lappend siblings $other
    }
  }
  dict set cone_registers $inst_name [list $master $pins [lsort $siblings]]
}

set file [open $results/eco1_${version}_cones.tcl w]
puts $file "# Cones of the changed endpoints in $::env(NETLIST), written by flow/dpd_ident/eco1_cones.tcl"
puts $file [list set cone_endpoints $cone_endpoints]
puts $file [list set cone_cells $cone_cells]
puts $file [list set cone_leaves $cone_leaves]
puts $file [list set cone_registers $cone_registers]
puts $file [list set cone_gone [lsort $gone_endpoints]]
close $file

# Report: endpoints, then the cone's cells by master
set masters [dict create]
dict for {name cell} $cone_cells {
  dict incr masters [lindex $cell 0]
}
set lines [list "ECO1 cones in $::env(NETLIST)" ""]
foreach endpoint $cone_endpoints {
  lappend lines [format "endpoint  %s" [join [lrange $endpoint 1 end-1] /]]
}
lappend lines "" [format "%-28s %6d" "cells" [dict size $cone_cells]] \
  [format "%-28s %6d" "leaves" [dict size $cone_leaves]] \
  [format "%-28s %6d" "new registers" [dict size $cone_registers]] \
  [format "%-28s %6d" "endpoints gone" [llength $gone_endpoints]] ""
foreach master [lsort [dict keys $masters]] {
  lappend lines [format "%-28s %6d" $master [dict get $masters $master]]
}
write_file $::env(REPORTS_DIR)/eco1_${version}_cones.txt "[join $lines \n]\n"
puts [join $lines \n]
