# ============================================================================
# route.tcl : dpd_ident detailed route
# ============================================================================

set clock_tree_built 1
set load_stage 4_1_grt
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/layout_checks.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/dpd_ident/corners.tcl

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# On the stage's pinned thread count, along the guides of the global route
detailed_route -output_drc $reports/4_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures {}
set markers_report $reports/4_route_markers.rpt
lappend failures {*}[check_route_markers $markers_report]
lappend failures {*}[check_signal_wiring]
lappend failures {*}[check_cell_list]

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 4_route $failures 1

# ----------------------------------------------------------------------------
# Timing on extracted wires, all corners
# ----------------------------------------------------------------------------
load_top_corners
set parasitics [routed_parasitics]
read_constraints_with_tree
report_stage_summary 4_route [list parasitics $parasitics markers 0]
