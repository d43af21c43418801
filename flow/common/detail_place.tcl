# ============================================================================
# detail_place.tcl : repair, detailed placement and placed timing
# ============================================================================

set load_stage 2_1_gpl
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own at the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/2_place_placement.txt} message]} {
  lappend failures "placement: $message"
}
estimate_parasitics -placement
lappend failures {*}[check_constraints $reports/2_place_check_setup.txt]
lappend failures {*}[check_macros]
lappend failures {*}[check_supplies $reports/2_place_grid]

# ----------------------------------------------------------------------------
# Placed timing, ideal clocks, slow corner
# ----------------------------------------------------------------------------
set timing $reports/2_place_timing.txt
tee -file $timing -quiet [list report_worst_slack -max -digits 1]
tee -file $timing -quiet -append [list report_tns -max -digits 1]
tee -file $timing -quiet -append [list report_worst_slack -min -digits 1]
tee -file $timing -quiet -append [list report_checks -path_delay max -group_path_count 10 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
report_power > $reports/2_place_power.txt

save_stage 2_place $failures 1
