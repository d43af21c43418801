# ============================================================================
# eco1.tcl : ECO1 logic patch on the released routed top
# ============================================================================

# Release 1.0's signed-off database (ECO_START) is the start, and the result
# goes to this ECO's own folder as its routed stage
set clock_tree_built 1
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) [file dirname $::env(ECO_START)]
set load_stage [file rootname [file tail $::env(ECO_START)]]
source $::env(FLOW_DIR)/common/setup.tcl
set ::env(RESULTS_DIR) $results
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/layout_checks.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/common/eco.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set log     {}

# Cones of the changed endpoints in the patched netlist, with their leaves
source $::env(ECO_CONES)

# ----------------------------------------------------------------------------
# Routed cone of the changed endpoints
# ----------------------------------------------------------------------------
# Registers, clock gates and macros, which have a clock pin or are blocks,
# end a cone.
proc is_leaf_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc routed_cone {nets} {
  set cells [dict create]
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [is_leaf_cell $inst] || [dict exists $cells [$inst getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $cells
}

# The next scan input or the scan output from a net, through buffers and
# inverters, which may also lead into logic: breadth first
proc next_scan_pin {net index} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [llength $seen] < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    lassign [next_scan_pin $net $index] kind object
    switch -- $kind {
      port    { return $flops }
      flop    {
        lappend flops [$object getName]
        set net [[$object findITerm QN] getNet]
      }
      default { error "eco1: scan chain $index breaks after [llength $flops] flops" }
    }
    if {[llength $flops] > [llength [$block getInsts]]} {
      error "eco1: scan chain $index runs in a loop"
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains and new registers
# ----------------------------------------------------------------------------
# The chains of the start, as its report gives them, traced here so that new
# registers can be put into them
set released_chains [read_file [file dirname [file dirname $::env(ECO_START)]]/reports/scan_chains.txt]
set chain_flops [dict create]
foreach line [split [string trim $released_chains] \n] {
  regexp {^chain\s+(\d+)\s+(\S+)} $line -> index clock
  set flops [trace_chain $block $index]
  set traced [format "chain %2d  %-8s %5d flops  %s ... %s" $index $clock [llength $flops] \
                [lindex $flops 0] [lindex $flops end]]
  if {$traced ne $line} {
    error "eco1: chain $index of the start differs from its report: $traced"
  }
  dict set chain_flops $index $flops
}

# A register that only the patched netlist has is made as the scan twin of
# its master once the placement is taken, with a new net on its output, so
# that the cones can reach it as a leaf. Its clock, scan enable and scan
# input follow once it is placed.
# A register endpoint that only the released netlist has would leave a
# register behind, which this stage does not take out: it stops and names it.
set gone_registers [lsearch -all -inline -not -glob $cone_gone {port *}]
if {[llength $gone_registers]} {
  error "eco1: [llength $gone_registers] register pins of the released netlist are gone in the patched one,\
    which this stage does not take out: [join $gone_registers {, }]"
}
set register_masters [dict create]
dict for {name register} $cone_registers {
  lassign $register master_name pins siblings
  if {[$block findInst $name] ne "NULL"} {
    error "eco1: the new register $name is already in the routed database"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    error "eco1: the new register $name is a $master_name, which has no scan twin here"
  }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "eco1: no scan twin of $master_name for $name"
  }
  dict set register_masters $name $master
}

# Every endpoint and leaf must exist here, or be a new register
set missing {}
set endpoint_pins {}
foreach endpoint $cone_endpoints {
  lassign $endpoint kind inst_name pin_name
  if {$kind ne "pin"} {
    error "eco1: output port [lindex $endpoint 1] changed, which this stage does not patch"
  }
  if {[dict exists $cone_registers $inst_name]} {
    lappend endpoint_pins [list new $inst_name $pin_name]
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    lappend missing $inst_name
    continue
  }
  lappend endpoint_pins [$inst findITerm $pin_name]
}
dict for {net leaf} $cone_leaves {
  if {[lindex $leaf 0] eq "pin" && [$block findInst [lindex $leaf 1]] eq "NULL"
      && ![dict exists $cone_registers [lindex $leaf 1]]} {
    lappend missing [lindex $leaf 1]
  }
}
if {[llength $missing]} {
  error "eco1: [llength $missing] registers of the patched netlist are not in the routed database,\
    so they have no place in a scan chain: [join [lsort -unique $missing] {, }]"
}

set old_nets {}
foreach iterm $endpoint_pins {
  if {[lindex $iterm 0] ne "new"} {
    lappend old_nets [$iterm getNet]
  }
}
set old_cone [routed_cone $old_nets]
lappend log [format "eco1: %d endpoints, patched cone %d cells and %d leaves, routed cone %d cells, %d new registers" \
               [llength $cone_endpoints] [dict size $cone_cells] [dict size $cone_leaves] [dict size $old_cone] \
               [dict size $cone_registers]]
puts [lindex $log end]

# ----------------------------------------------------------------------------
# Fill out
# ----------------------------------------------------------------------------
# The start is filled, so no site is free for the new cells. All fill is
# taken out here and the finish stage fills the rows again. Fill has no
# signal pins, so no wire changes with it.
remove_fillers
global_route -start_incremental
set snapshot [placement_snapshot]
set pin_counts [net_pin_counts]

# New registers, after the snapshot so that they are placed as new cells,
# each with a new net on its output for the cones to reach
set new_registers {}
dict for {name master} $register_masters {
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm QN] connect [odb::dbNet_create $block eco1_reg_q_[expr {[llength $new_registers] + 1}]]
  lappend new_registers $inst
}
set endpoint_pins [lmap iterm $endpoint_pins {
  if {[lindex $iterm 0] eq "new"} {
    [$block findInst [lindex $iterm 1]] findITerm [lindex $iterm 2]
  } else {
    set iterm
  }
}]

# ----------------------------------------------------------------------------
# Patched cone
# ----------------------------------------------------------------------------
# Leaves map to the routed nets of the same register pins and ports, every
# other net of the cone is new, and the cone's cells are copied with their
# masters. Names follow the cone's order.
set net_map [dict create]
dict for {net leaf} $cone_leaves {
  lassign $leaf kind name pin
  if {$kind eq "port"} {
    set routed [[$block findBTerm $name] getNet]
  } else {
    set routed [[[$block findInst $name] findITerm $pin] getNet]
  }
  if {$routed eq "NULL"} {
    error "eco1: the leaf [join [lrange $leaf 1 end] /] has no net in the routed database"
  }
  dict set net_map $net $routed
}

set index 0
set new_cells {}
foreach name [lsort -dictionary [dict keys $cone_cells]] {
  lassign [dict get $cone_cells $name] master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name for $name"
  }
  incr index
  set inst [odb::dbInst_create $block $master eco1_cell_$index]
  foreach {pin net} $pins {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [odb::dbNet_create $block eco1_net_[expr {[dict size $net_map] + 1}]]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net]
  }
  lappend new_cells $inst
}

# Endpoints onto the new cones
foreach endpoint $cone_endpoints iterm $endpoint_pins {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [dict get $net_map [lindex $endpoint 3]]
}

# ----------------------------------------------------------------------------
# Dead logic of the old cones
# ----------------------------------------------------------------------------
# A net that drives nothing goes with its driver, and so on upstream, up to
# registers, clock gates and macros, which stay.
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength $drivers] != 1 || [is_leaf_cell [lindex $drivers 0]]} {
    continue
  }
  set driver [lindex $drivers 0]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
lappend log "eco1: [llength $new_cells] cells added, [llength $removed] cells of the old cones removed"
puts [lindex $log end]

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells on its nets. Cells
# inside the cone wait for their neighbours, and one more round then draws
# every new cell towards the others. Only the new cells are legalized.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

proc place_at_mean {inst points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  $inst setPlacementStatus PLACED
}

set new_cells [concat $new_registers $new_cells]
set waiting $new_cells
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set points [placed_neighbours $inst]
    if {[llength $points]} {
      place_at_mean $inst $points
    } else {
      lappend still $inst
    }
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco1: no placed neighbour for [join [lmap inst $still {$inst getName}] {, }]"
  }
  set waiting $still
}
foreach inst $new_cells {
  place_at_mean $inst [placed_neighbours $inst]
}

# ----------------------------------------------------------------------------
# Clock and scan chain of each new register
# ----------------------------------------------------------------------------
# The nearest clock sibling that the routed database has gives the clock net
# (a leaf of the built clock tree) and the scan enable net. The register goes
# into that sibling's chain next to it, after it, or before it where the
# sibling ends its chain, so that each clock gate group stays together and no
# chain changes its ends. Buffers left without a load on the old hop go.
proc scan_hop_into {block chain_flops index position} {
  # Net that feeds position POSITION of chain INDEX, and the pin it feeds
  set flops [dict get $chain_flops $index]
  if {$position == 0} {
    set from [[$block findBTerm "scan_in\[$index\]"] getNet]
  } else {
    set from [[[$block findInst [lindex $flops [expr {$position - 1}]]] findITerm QN] getNet]
  }
  if {$position == [llength $flops]} {
    set to [list port [$block findBTerm "scan_out\[$index\]"]]
  } else {
    set to [list pin [[$block findInst [lindex $flops $position]] findITerm SI]]
  }
  return [list $from $to]
}

proc remove_unloaded {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength $drivers] != 1 || [is_leaf_cell [lindex $drivers 0]]} {
      continue
    }
    set driver [lindex $drivers 0]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    lappend ::removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

set inserted [dict create]
set register_log {}
foreach inst $new_registers {
  set siblings [lindex [dict get $cone_registers [$inst getName]] 2]
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance -1
  foreach name $siblings {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} {
      continue
    }
    lassign [$sibling getLocation] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$nearest_distance < 0 || $d < $nearest_distance} {
      set nearest $sibling
      set nearest_distance $d
    }
  }
  if {$nearest eq ""} {
    error "eco1: the new register [$inst getName] has no clock sibling in the routed database"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]

  set chain ""
  dict for {index flops} $chain_flops {
    set position [lsearch -exact $flops [$nearest getName]]
    if {$position >= 0} {
      set chain $index
      break
    }
  }
  if {$chain eq ""} {
    error "eco1: the clock sibling [$nearest getName] of [$inst getName] is on no scan chain"
  }
  set flops [dict get $chain_flops $chain]
  if {$position < [llength $flops] - 1 || [llength $flops] == 1} {
    incr position
  }
  lassign [scan_hop_into $block $chain_flops $chain $position] from to
  lassign $to kind object
  set old [$object getNet]
  $object disconnect
  [$inst findITerm SI] connect $from
  $object connect [[$inst findITerm QN] getNet]
  if {$old ne $from} {
    remove_unloaded $old
  }
  dict set chain_flops $chain [linsert $flops $position [$inst getName]]
  dict incr inserted $chain
  lappend register_log [format "  %-40s %-22s chain %d position %d, clock from %s" [$inst getName] \
                          [[$inst getMaster] getName] $chain $position [$nearest getName]]
}
if {[llength $new_registers]} {
  lappend log "eco1: [llength $new_registers] new registers put into their chains"
  puts [lindex $log end]
}

set locked [lock_unchanged $snapshot]
detailed_placement
unlock $locked
global_connect

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set touched [touched_nets $snapshot $pin_counts]
set wires [remove_wires $touched]
lappend log "eco1: [llength $touched] nets touched, wires of $wires removed for the router"
puts [lindex $log end]
set congestion $reports/4_route_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/4_route_placement.txt} message]} {
  lappend failures "placement: $message"
}
lappend failures {*}[check_route_markers $reports/4_route_markers.rpt]
lappend failures {*}[check_signal_wiring]
lappend failures {*}[check_cell_list]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Every chain must run as the start's, with the new registers where they were
# put, from scan_in through SI and QN, and through any buffers, to scan_out.
# The traced chains are written as this stage's report.
set chain_report {}
foreach line [split [string trim $released_chains] \n] {
  regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops} $line -> index clock count
  set flops [trace_chain $block $index]
  lappend chain_report [format "chain %2d  %-8s %5d flops  %s ... %s" $index $clock [llength $flops] \
                          [lindex $flops 0] [lindex $flops end]]
  set planned [dict get $chain_flops $index]
  if {$flops ne $planned} {
    lappend failures "scan chains: chain $index is not the start's with the new registers put in:\
      [lindex $chain_report end]"
  }
  if {[llength $flops] != $count + [expr {[dict exists $inserted $index] ? [dict get $inserted $index] : 0}]} {
    lappend failures "scan chains: chain $index has [llength $flops] flops, the start's $count and\
      [expr {[dict exists $inserted $index] ? [dict get $inserted $index] : 0}] new"
  }
}
write_file $reports/scan_chains.txt "[join $chain_report \n]\n"

# Written before any extraction, which drops the router's patches
save_stage 4_route $failures 1

# Report: figures, endpoints, and the cells added and removed
lappend log "" "endpoints"
foreach endpoint $cone_endpoints {
  lappend log "  [lindex $endpoint 1]/[lindex $endpoint 2]"
}
lappend log "" "cells added"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend log [format "  %-16s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
if {[llength $register_log]} {
  lappend log "" "new registers" {*}$register_log
}
lappend log "" "cells removed"
foreach cell [lsort -index 0 $removed] {
  lappend log [format "  %-40s %s" {*}$cell]
}
lappend log "" "nets routed again"
foreach net [lsort [lmap net $touched {$net getName}]] {
  lappend log "  $net"
}
write_file $reports/eco1.txt "[join $log \n]\n"
