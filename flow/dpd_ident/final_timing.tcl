# ============================================================================
# final_timing.tcl : dpd_ident routed timing of one corner
# ============================================================================

# The partition's view of the session's corner replaces its slow view, then
# the common routed timing runs. The top's clock figures follow, with the
# partitions' insertion from that view.
set corner [string tolower $::env(TIMING_CORNER)]
if {$corner ne "ss"} {
  set ::env(ADDITIONAL_LIBS) [string map [list dpd_lane.lib dpd_lane_$corner.lib] $::env(ADDITIONAL_LIBS)]
}
source $::env(FLOW_DIR)/common/final_timing.tcl
source $::env(FLOW_DIR)/dpd_ident/clock_figures.tcl

report_top_clocks $reports/5_final_top_clock_$corner.txt [list [[lindex [sta::scenes] 0] name] $corner]
