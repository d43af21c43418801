# ============================================================================
# eco2.tcl : ECO2 on spare cells of the routed 140 GBd top
# ============================================================================

# Release 1.3's signed-off database (ECO_START) is the start, and the result
# goes to this ECO's own folder as its final stage
set clock_tree_built 1
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) [file dirname $::env(ECO_START)]
set load_stage [file rootname [file tail $::env(ECO_START)]]
source $::env(FLOW_DIR)/common/setup.tcl
set ::env(RESULTS_DIR) $results
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/layout_checks.tcl
source $::env(FLOW_DIR)/common/eco.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set log     {}

# ----------------------------------------------------------------------------
# Connection list
# ----------------------------------------------------------------------------
set connects  {}
set moves     {}
set registers [dict create]
foreach line [split [read_file $::env(ECO_CONNECTIONS)] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  # Net lines hold expressions, which are not Tcl lists
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    connect  { lappend connects [lrange $words 1 3] }
    move     { lappend moves [lrange $words 1 3] }
    register { dict set registers [lindex $words 1] [lrange $words 2 3] }
    net      { }
    default  { error "eco2: not a connection line: $line" }
  }
}

# ----------------------------------------------------------------------------
# Spare record
# ----------------------------------------------------------------------------
# The insertion record gives each spare's group and clock. A used spare must
# still be as inserted: every input on its group's tie nets, and no load on
# a gate's output.
set spares [dict create]
foreach line [split [read_file $::env(ECO_SPARES)] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name master group site x y orient clock
  dict set spares $name [list $master $group $clock]
}

proc tie_nets {group} {
  return [list spare_g${group}_low spare_g${group}_high]
}

set used [lsort -unique [lmap connection $connects {lindex $connection 0}]]
foreach name $used {
  if {![dict exists $spares $name]} {
    error "eco2: $name is not a spare of the insertion record"
  }
  lassign [dict get $spares $name] master group clock
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "eco2: $name is not the record's $master"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || $pin in {CLK SE SI}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL" || [$net getName] ni [tie_nets $group]} {
        error "eco2: $name/$pin is not tied, so the spare is already used"
      }
    } elseif {$pin ne "QN" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      error "eco2: $name/$pin has a load, so the spare is already used"
    }
  }
}

# A used flop must be on the clock of the register that it becomes
dict for {name register} $registers {
  lassign $register rtl_register rtl_clock
  if {$name ni $used} {
    error "eco2: register $rtl_register names $name, which no connection uses"
  }
  set clock [lindex [dict get $spares $name] 2]
  if {$clock ne $rtl_clock} {
    error "eco2: $name is on $clock, but $rtl_register is on $rtl_clock"
  }
  lappend log "eco2: $name becomes $rtl_register on $clock"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Nets named @INSTANCE/PIN are resolved on the start, before any pin moves.
proc resolve_net {block name} {
  if {[string index $name 0] eq "@"} {
    lassign [split [string range $name 1 end] /] inst_name pin
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco2: $name has no net"
    }
    return $net
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco2_* $name]} {
    error "eco2: net $name is not in the start database"
  }
  return [odb::dbNet_create $block $name]
}

set resolved [dict create]
foreach connection [concat $connects $moves] {
  set name [lindex $connection 2]
  if {![dict exists $resolved $name] && [string index $name 0] eq "@"} {
    dict set resolved $name [resolve_net $block $name]
  }
}

set touched [dict create]
proc touch {net} {
  upvar touched touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

foreach connection [concat $connects $moves] {
  lassign $connection inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $inst_name"
  }
  if {[lsearch -exact $moves $connection] >= 0 && [dict exists $spares $inst_name]} {
    error "eco2: $inst_name is a spare, so it is connected, not moved"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $inst_name/$pin"
  }
  set net [expr {[dict exists $resolved $net_name] ? [dict get $resolved $net_name] : [resolve_net $block $net_name]}]
  # The spares keep their dont_touch mark, lifted only while a pin changes
  set old_net [$iterm getNet]
  set marked [$inst isDoNotTouch]
  set marked_nets [lmap each [list $old_net $net] {expr {$each ne "NULL" && [$each isDoNotTouch] ? $each : [continue]}}]
  $inst setDoNotTouch 0
  foreach each $marked_nets {
    $each setDoNotTouch 0
  }
  touch $old_net
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $marked
  foreach each $marked_nets {
    $each setDoNotTouch 1
  }
}
lappend log "eco2: [llength $used] spare cells connected, [llength $moves] base-cell pins moved"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# No cell moves, so only the touched nets lose their wires. Fill stays in
# place, and no stage that inserts cells runs.
set cell_count [llength [$block getInsts]]
global_route -start_incremental
set wires [remove_wires [dict values $touched]]
lappend log "eco2: [dict size $touched] nets touched, wires of $wires removed for the router"
puts [lindex $log end]
set congestion $reports/eco2_congestion.rpt
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion
detailed_route -output_drc $reports/eco2_drc.rpt -verbose 1
global_connect

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------
set failures {}
if {[llength [$block getInsts]] != $cell_count} {
  lappend failures "cells: [llength [$block getInsts]] after the ECO, $cell_count before"
}
if {[catch {check_placement -verbose -report_file_name $reports/5_final_placement.txt} message]} {
  lappend failures "placement: $message"
}
lappend failures {*}[check_rows_filled]
lappend failures {*}[check_route_markers $reports/5_final_markers.rpt]
lappend failures {*}[check_signal_wiring]
lappend failures {*}[check_cell_list]

# Written before extraction, which drops the router's patches. The netlist
# leaves out taps and fill, which have no signal pins.
save_stage 5_final $failures
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $fillers] $::env(RESULTS_DIR)/5_final.v

lappend log "" "connections as routed"
foreach connection [concat $connects $moves] {
  lassign $connection inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend log [format "  %-40s %-4s %s" $inst_name $pin [[$iterm getNet] getName]]
}
lappend log "" "nets routed again"
foreach name [lsort [dict keys $touched]] {
  lappend log "  $name"
}
write_file $reports/eco2.txt "[join $log \n]\n"

# Cells and nets that the change touched, for the DRC coverage
set changed {}
foreach name [lsort -unique [lmap connection [concat $connects $moves] {lindex $connection 0}]] {
  lappend changed "cell $name"
}
foreach name [lsort [dict keys $touched]] {
  lappend changed "net $name"
}
write_file $reports/eco2_changed.txt "[join $changed \n]\n"
