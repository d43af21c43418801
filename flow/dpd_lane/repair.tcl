# ============================================================================
# repair.tcl : dpd_lane timing repair on the placement
# ============================================================================

set load_stage 2_place
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/layout_checks.tcl
source $::env(FLOW_DIR)/common/summary.tcl

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Repair, ideal clocks, slow corner
# ----------------------------------------------------------------------------
# The placement met the clock, so this mostly keeps slews and the margin that
# the tree and the wires will take. Hold waits for the tree.
set setup_margin 10

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/3_1_repair_placement.txt} message]} {
  lappend failures "placement: $message"
}
estimate_parasitics -placement
lappend failures {*}[check_constraints $reports/3_1_repair_check_setup.txt]
lappend failures {*}[check_cell_list]
lappend failures {*}[check_buffer_tree scan_en 64]

report_stage_summary 3_1_repair
save_stage 3_1_repair $failures 1
