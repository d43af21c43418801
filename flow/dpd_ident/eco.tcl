# ============================================================================
# eco.tcl : dpd_ident timing ECO on the routed database
# ============================================================================

set clock_tree_built 1
set load_stage 4_route
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/layout_checks.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/dpd_ident/corners.tcl

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# All three corners on the routed stage's SPEF, with scan_en free as in the
# flow's constraints, so that functional and shift paths are timed together
load_top_corners
read_spef $results/4_route.spef
read_constraints_with_tree

# Hold keeps 15 ps, as in the partitions, because flat timing reads the
# paths across a partition's edge a few ps worse than its views do. Setup
# keeps 10 ps for the difference between the repair's wire estimates and the
# new extraction.
set setup_margin 10
set hold_margin  15

set before [eco_figures]
set log [list [eco_log before $before]]
set needs [eco_needs $before $setup_margin $hold_margin]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {[dict size $needs] == 0} {
  lappend log "eco: nothing to fix with $setup_margin ps setup and $hold_margin ps hold margin, the routed database is taken unchanged"
  puts [lindex $log end]
  foreach suffix {odb def v} {
    file copy -force $results/4_route.$suffix $results/4_eco.$suffix
  }
} else {
  lappend log "eco: repairs [dict keys $needs]"
  puts [lindex $log end]
  set snapshot [placement_snapshot]
  set pin_counts [net_pin_counts]

  global_route -start_incremental
  if {[dict exists $needs limits]} {
    repair_design
  }
  if {[dict exists $needs setup]} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[dict exists $needs hold]} {
    repair_timing -hold -hold_margin $hold_margin
  }

  set locked [lock_unchanged $snapshot]
  detailed_placement
  unlock $locked

  set touched [touched_nets $snapshot $pin_counts]
  set removed [remove_wires $touched]
  lappend log "eco: [llength $touched] nets touched, wires of $removed removed for the router"
  puts [lindex $log end]
  set congestion $reports/4_eco_congestion.rpt
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
  detailed_route -output_drc $reports/4_eco_drc.rpt -verbose 1

  # Checks
  set failures {}
  if {[catch {check_placement -verbose -report_file_name $reports/4_eco_placement.txt} message]} {
    lappend failures "placement: $message"
  }
  lappend failures {*}[check_route_markers $reports/4_eco_markers.rpt]
  lappend failures {*}[check_signal_wiring]
  lappend failures {*}[check_cell_list]

  # Written before extraction, which drops the router's patches
  save_stage 4_eco $failures 1

  set parasitics [routed_parasitics]
  read_constraints_with_tree
  set after [eco_figures]
  lappend log [eco_log after $after]
}

write_file $reports/4_eco.txt "[join $log \n]\n"
report_stage_summary 4_eco
