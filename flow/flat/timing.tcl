# ============================================================================
# timing.tcl : top and partitions timed flat, one mode and corner
# ============================================================================

source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/corners.tcl
set_thread_count $::env(NUM_CORES)

set mode    $::env(FLAT_MODE)
set corner  [string toupper $::env(FLAT_CORNER)]
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------
# Only the kit and the memories are read from Liberty. The partition's own
# Liberty view must stay out, or it would stand in for the partition's netlist.
foreach lib [concat [corner_libs $corner] $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}

read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(DESIGN_NAME)

set partitions [lmap cell [get_cells -quiet -filter "ref_name == $::env(FLAT_PARTITION)" *] {get_full_name $cell}]
if {[llength $partitions] != $::env(FLAT_PARTITION_COUNT)} {
  error "flat timing: [llength $partitions] instances of $::env(FLAT_PARTITION), expected $::env(FLAT_PARTITION_COUNT)"
}
foreach instance $partitions {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    error "flat timing: $instance has no cells, so it was not linked to its netlist"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# A driver without parasitics would be timed with no wire at all. Sign-off's
# extraction leaves out the nets of unread inputs, which reach no pin, so
# those are passed by.
proc load_count {name} {
  set driver [get_ports -quiet $name]
  if {![llength $driver]} {
    set driver [get_pins -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}
}

set annotation_report $reports/annotation.txt
tee -file $annotation_report -quiet [list report_parasitic_annotation -report_unannotated]
set annotation [read_file $annotation_report]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} \
      $annotation -> unannotated names partial]} {
  error "flat timing: parasitic annotation could not be read"
}
set unloaded {}
foreach line [split [string trim $names] \n] {
  set name [string trim $line]
  if {$name ne "" && [load_count $name] == 0} {
    lappend unloaded $name
  }
}
set missing [expr {$unannotated - [llength $unloaded]}]
if {$missing || $partial} {
  error "flat timing: $missing loaded drivers without parasitics and $partial with part of them"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's sign-off SDC of the mode, read once the wires are known, with the
# clocks propagated. As in the flow, any warning but the kit's XOR views
# (STA-1122) stops the run. Note that the port delays then count from the mean
# clock arrival of every register here, the partitions' included, while the
# top's sign-off averages the top's own registers only. At FF the two means
# were about 9 ps apart.
set ::clock_tree_built 1
tee -variable messages [list read_sdc $::env(FLAT_SDC)]
set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]
set warnings [lsearch -all -inline -not $warnings {*STA-1122*}]
if {[llength $warnings]} {
  error "flat timing: [llength $warnings] warnings while reading $::env(FLAT_SDC)"
}
set_propagated_clock [all_clocks]

# The top's SDC derates only its own memories. The partitions' register files
# also have a typical view only, so they get the 10 % of the partition's SDC.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
proc failing_endpoints {side} {
  llength [find_timing_paths -path_delay $side -slack_max -1e-3 -group_path_count 1000000 -endpoint_path_count 1]
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
set setup_failing [failing_endpoints max]
set hold_failing  [failing_endpoints min]

tee -file $reports/worst.txt -quiet [list report_checks -path_delay max -group_path_count 5 \
  -endpoint_path_count 1 -format end -digits 1]
tee -file $reports/worst.txt -quiet -append [list report_checks -path_delay min -group_path_count 5 \
  -endpoint_path_count 1 -format end -digits 1]
tee -file $reports/worst.txt -quiet -append [list report_checks -path_delay max -digits 1 \
  -fields {slew capacitance fanout}]
tee -file $reports/worst.txt -quiet -append [list report_checks -path_delay min -digits 1]

# ----------------------------------------------------------------------------
# Paths across a partition boundary
# ----------------------------------------------------------------------------
# Level of a leaf pin: the partition it sits in, or top
proc level_of {pin} {
  foreach instance $::partitions {
    if {[string first $instance/ $pin] == 0} {
      return $instance
    }
  }
  return top
}

# Boundaries a path crosses, in order, as from>to
proc crossings {end} {
  set found {}
  set previous ""
  foreach point [get_property $end points] {
    set level [level_of [get_full_name [get_property $point pin]]]
    if {$previous ne "" && $level ne $previous} {
      lappend found "$previous>$level"
    }
    set previous $level
  }
  return [join $found ,]
}

# The worst paths through any partition pin, one per endpoint, as a table and
# in full
set boundary [get_pins -quiet [lmap instance $partitions {string cat $instance /*}]]
set path_count $::env(FLAT_PATH_COUNT)
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $ends] 0 [expr {$path_count - 1}]]
  set ${check}_boundary [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]

  set lines [list "# Generated by flow/flat/timing.tcl: worst $check paths across a partition boundary, $mode at $corner"]
  lappend lines [format "%-10s %-28s %-s" "slack ps" "crossing" "startpoint -> endpoint"]
  foreach end $ends {
    lappend lines [format "%-10.1f %-28s %s -> %s" [get_property $end slack] [crossings $end] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set report $reports/boundary_$check.txt
  write_file $report "[join $lines \n]\n\n"
  if {[llength $ends]} {
    tee -file $report -quiet -append [list sta::report_path_ends $ends]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
proc figure {value} {
  if {$value eq "none"} {
    return $value
  }
  return [format "%.1f" $value]
}

set lines [list "# Generated by flow/flat/timing.tcl: flat timing of $mode at $corner"]
foreach {name value unit} [list \
    mode              $mode                           "" \
    corner            $corner                         "" \
    setup_wns         [figure $setup_wns]             ps \
    setup_tns         [figure $setup_tns]             ps \
    setup_failing     $setup_failing                  endpoints \
    hold_wns          [figure $hold_wns]              ps \
    hold_tns          [figure $hold_tns]              ps \
    hold_failing      $hold_failing                   endpoints \
    boundary_setup    [figure $setup_boundary]        ps \
    boundary_hold     [figure $hold_boundary]         ps \
    partitions        [llength $partitions]           "" \
    unloaded_drivers  [llength $unloaded]             "" \
    instances         [llength [get_cells -hierarchical *]] "" \
    sdc               $::env(FLAT_SDC)                "" \
    top_netlist       $::env(FLAT_TOP_NETLIST)        "" \
    top_spef          $::env(FLAT_TOP_SPEF)           "" \
    partition_netlist $::env(FLAT_PARTITION_NETLIST)  "" \
    partition_spef    $::env(FLAT_PARTITION_SPEF)     ""] {
  lappend lines [string trimright [format "%-18s %-12s %s" $name $value $unit]]
}
set text [join $lines \n]
puts $text
write_file $reports/summary.txt "$text\n"

if {$setup_wns < 0 || $hold_wns < 0} {
  error "flat timing: negative slack in $mode at $corner (setup [figure $setup_wns] ps, hold [figure $hold_wns] ps)"
}
