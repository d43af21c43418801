# ============================================================================
# global_place.tcl : global placement, scan chains and stage checks
# ============================================================================

# A level with spare cells starts from the stage that inserted them
set load_stage [expr {[info exists ::env(SPARE_PITCH)] ? "1_2_spares" : "1_floorplan"}]
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

# ----------------------------------------------------------------------------
# Scan chains, by the placed locations
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common/scan_stitch.tcl
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The cells are not legal yet, so the grid is checked as at the floorplan.
estimate_parasitics -placement
set failures [concat \
  [check_constraints $::env(REPORTS_DIR)/2_1_gpl_check_setup.txt] \
  [check_macros] \
  [check_supplies $::env(REPORTS_DIR)/2_1_gpl_grid 1]]

report_worst_slack -max
report_tns
save_stage 2_1_gpl $failures 1
