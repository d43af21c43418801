# ============================================================================
# global_route.tcl : dpd_ident global route and repair on its wires
# ============================================================================

set clock_tree_built 1
set load_stage 3_cts
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/layout_checks.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/dpd_ident/corners.tcl
source $::env(FLOW_DIR)/dpd_ident/checks.tcl
source $::env(FLOW_DIR)/dpd_ident/clock_figures.tcl

set reports $::env(REPORTS_DIR)
load_top_corners

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals on M2 to M7 and clocks from M4 up, as setup.tcl of the block sets;
# M8 and M9 carry the grid alone. Overflow is allowed here only so that it
# can be counted and reported; any overflow fails the stage below.
set congestion $reports/4_1_grt_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
puts "global route: overflow after the first route [global_route_overflow $congestion] tracks"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules, so there is nothing to
# repair. The rules are looked up rather than assumed.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers} {
  repair_antennas -ratio_margin 10
} else {
  puts "antennas: the technology LEF has no antenna rules, repair_antennas is not run"
}

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# Hold keeps more in hand than in the partition. On extracted wires the
# register port's pin registers at the fast corner came out up to 13 ps
# below their estimate on the global routes.
set setup_margin 10
set hold_margin  20

estimate_parasitics -global_routing
read_constraints_with_tree
report_stage_summary 4_1_grt_routed

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_port_loads
detailed_placement
file delete -force $congestion
global_route -end_incremental -congestion_report_file $congestion

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/4_1_grt_placement.txt} message]} {
  lappend failures "placement: $message"
}
set overflow [global_route_overflow $congestion]
puts "global route: overflow $overflow tracks"
if {$overflow != 0} {
  lappend failures "global route: overflow of $overflow tracks, see $congestion"
}
set antennas [check_antennas -report_file $reports/4_1_grt_antennas.txt]
if {$antennas} {
  lappend failures "antennas: $antennas nets break the rules"
}
estimate_parasitics -global_routing
lappend failures {*}[check_top_constraints $reports/4_1_grt_check_setup.txt]
lappend failures {*}[check_cell_list]
lappend failures {*}[check_buffer_tree scan_en 64]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_figures $reports/4_1_grt_clock.txt
report_top_clocks $reports/4_1_grt_top_clock.txt
set timing $reports/4_1_grt_timing.txt
tee -file $timing -quiet [list report_checks -path_delay max -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
tee -file $timing -quiet -append [list report_checks -path_delay min -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1]

report_stage_summary 4_1_grt [list overflow $overflow antenna_nets $antennas]
save_stage 4_1_grt $failures 1
