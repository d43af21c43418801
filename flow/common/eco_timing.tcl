# ============================================================================
# eco_timing.tcl : one mode and corner of a routed stage
# ============================================================================

# One corner a session, as sign-off times it, on the stage's SPEF. The mode
# comes in as SDC_FILE. A macro view with a copy for the corner (NAME_ff.lib
# beside NAME.lib) takes that copy.
source $::env(FLOW_DIR)/common/corners.tcl
set corner [string tolower $::env(TIMING_CORNER)]
use_corner $corner
set views {}
foreach lib $::env(ADDITIONAL_LIBS) {
  set copy [file rootname $lib]_$corner.lib
  lappend views [expr {[file exists $copy] ? $copy : $lib}]
}
set ::env(ADDITIONAL_LIBS) $views

set clock_tree_built 1
set load_stage $::env(ECO_TIMING_STAGE)
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/summary.tcl

read_spef $::env(RESULTS_DIR)/$load_stage.spef
read_constraints_with_tree

set mode [file rootname [file tail $::env(SDC_FILE)]]
set name ${load_stage}_timing_${mode}_$corner
tee -file $::env(REPORTS_DIR)/$name.txt -quiet [list report_checks -path_delay max -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1]
tee -file $::env(REPORTS_DIR)/$name.txt -quiet -append [list report_checks -path_delay min -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1]
report_stage_summary $name [list mode $mode corner $corner]
