# ============================================================================
# cts.tcl : dpd_lane clock tree and repair behind it
# ============================================================================

set load_stage 3_1_repair
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/layout_checks.tcl
source $::env(FLOW_DIR)/common/summary.tcl

set reports $::env(REPORTS_DIR)
load_corners

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers of the cell list only. Clock wires are estimated on M5 (setup.tcl
# of the block), where the tree is routed. The skew bound keeps the registers
# at the ports within the sign-off window around the mean arrival, and the slew
# aim at the slow corner leaves the typical corner under 60 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root    BUFx12_ASAP7_75t_L
set clock_skew    25
set clock_slew    60

# With MEMORY_CLOCK_GATES on, the memory pins' clock gates take the place of
# the memories' buffers.
set memory_gates [expr {[info exists ::env(MEMORY_CLOCK_GATES)] && $::env(MEMORY_CLOCK_GATES) eq "on"}]

estimate_parasitics -placement
if {$memory_gates} {
  set macro_clocks [detach_memory_gates {fakeram_256x64 fakeregfile_32x46}]
} else {
  set macro_clocks [detach_macro_clocks {fakeram_256x64 fakeregfile_32x46}]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -max_skew $clock_skew -max_slew $clock_slew
if {$memory_gates} {
  attach_memory_gates $macro_clocks BUFx12_ASAP7_75t_L
} else {
  attach_macro_clocks $macro_clocks BUFx12_ASAP7_75t_L
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair with propagated clocks
# ----------------------------------------------------------------------------
# Hold is repaired at all three corners to a margin of 12 ps, which covers the
# difference between estimated and extracted wires. The cell list bars the
# kit's hold cells, which are below x1, so hold takes plain buffers.
set setup_margin 10
set hold_margin  12

estimate_parasitics -placement
read_constraints_with_tree
report_stage_summary 3_cts_tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/3_cts_placement.txt} message]} {
  lappend failures "placement: $message"
}
estimate_parasitics -placement
lappend failures {*}[check_constraints $reports/3_cts_check_setup.txt]
lappend failures {*}[check_cell_list]
lappend failures {*}[check_buffer_tree scan_en 64]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_figures $reports/3_cts_clock.txt
set timing $reports/3_cts_timing.txt
tee -file $timing -quiet [list report_clock_skew -digits 1]
tee -file $timing -quiet -append [list report_checks -path_delay max -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
tee -file $timing -quiet -append [list report_checks -path_delay min -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1]

report_stage_summary 3_cts
save_stage 3_cts $failures 1
