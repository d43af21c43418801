# ============================================================================
# final_timing.tcl : routed timing of one corner, extracted wires
# ============================================================================

# One corner a session (TIMING_CORNER), as sign-off times it
source $::env(FLOW_DIR)/common/corners.tcl
set corner [string tolower $::env(TIMING_CORNER)]
use_corner $corner

set clock_tree_built 1
set load_stage 5_final
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/summary.tcl

set reports $::env(REPORTS_DIR)
set parasitics [routed_parasitics]
read_constraints_with_tree

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing $reports/5_final_timing_$corner.txt
tee -file $timing -quiet [list report_clock_skew -digits 1]
tee -file $timing -quiet -append [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
tee -file $timing -quiet -append [list report_checks -path_delay max -group_path_count 10 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
tee -file $timing -quiet -append [list report_checks -path_delay min -group_path_count 10 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1]
report_clock_figures $reports/5_final_clock_$corner.txt

# Memory clock gate enables of the low-power derivative, each against its
# gate's own clock arrival
if {[info exists ::env(MEMORY_CLOCK_GATES)] && $::env(MEMORY_CLOCK_GATES) eq "on"} {
  set gate_enables [get_pins -of_objects [get_cells {u_*mem*.u_*gate.u_icg}] -filter "lib_pin_name == ENA"]
  tee -file $reports/5_final_gates_$corner.txt -quiet [list report_checks -path_delay min_max -to $gate_enables \
    -group_path_count 100 -endpoint_path_count 1 -format end -digits 1]
}
report_stage_summary 5_final_timing_$corner [list parasitics $parasitics]

# Parasitics for the hand-off, from the slow corner's session
if {$corner eq "ss"} {
  write_routed_spef $::env(RESULTS_DIR)/5_final.spef
}
