# ============================================================================
# finish.tcl : dpd_ident fill, supplies and final views
# ============================================================================

set clock_tree_built 1
set load_stage 4_eco
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/layout_checks.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/dpd_ident/corners.tcl
source $::env(FLOW_DIR)/dpd_ident/checks.tcl

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain filler cells close every row, in each cell's own Vt flavour, which the
# filler placement matches to the neighbours. Decap cells are left out because,
# placed after routing, they can break the spacing to the wires above them.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# The soft blockages in the channels between the partitions have served
# their purpose, and the filler placement would leave them empty.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fillers
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/5_final_placement.txt} message]} {
  lappend failures "placement: $message"
}
lappend failures {*}[check_rows_filled]
lappend failures {*}[check_route_markers $reports/5_final_markers.rpt]
lappend failures {*}[check_signal_wiring]
lappend failures {*}[check_macros]
lappend failures {*}[check_supplies $reports/5_final_grid]
lappend failures {*}[check_cell_list]
estimate_parasitics -placement
lappend failures {*}[check_top_constraints $reports/5_final_check_setup.txt]

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches. The netlist
# leaves out taps and fill, which have no signal pins.
save_stage 5_final $failures
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $fillers] $::env(RESULTS_DIR)/5_final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires, all corners
# ----------------------------------------------------------------------------
load_top_corners
set parasitics [routed_parasitics]
read_constraints_with_tree
report_stage_summary 5_final [list parasitics $parasitics]
