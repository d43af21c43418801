# ============================================================================
# flow.sdc : dpd_lane layout flow, times in ps, loads in fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
# Periods and budgets of the speed grade that GRADE names
source constraints/grades.tcl
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en and test_mode stay free, unlike in the sign-off modes. With scan_en
# held, the timer passes no edge through a clock gate, and the scan links behind
# it would get no hold repair.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they take 10 % either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Views for the top are written with abstract_view set, without drivers: the
# clock driver would otherwise enter every arc of the view.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 4.0 [all_outputs]

# The flow repairs slews to 200 ps, under the Liberty's 320 ps, so that the
# slow corner keeps some margin on slew at sign-off.
set_max_transition 200 [current_design]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set input_max   $partition_input_max
set output_max  $partition_output_max

# Reset, registered at the pin like every input
set_input_delay  {*}$clk_outside -max $input_max [get_ports rst_n]
set_input_delay  {*}$clk_outside -min 0          [get_ports rst_n]

# Sample stream
set_input_delay  {*}$clk_outside -max $input_max [get_ports smp_*]
set_input_delay  {*}$clk_outside -min 0          [get_ports smp_*]

# Window control
set_input_delay  {*}$clk_outside -max $input_max [get_ports ctl_*]
set_input_delay  {*}$clk_outside -min 0          [get_ports ctl_*]

# Reference capture
set_input_delay  {*}$clk_outside -max $input_max [get_ports ref_*]
set_input_delay  {*}$clk_outside -min 0          [get_ports ref_*]

# Tap port
set_input_delay  {*}$clk_outside -max $input_max [get_ports {tap_rd_req tap_rd_group* tap_wr_*}]
set_input_delay  {*}$clk_outside -min 0          [get_ports {tap_rd_req tap_rd_group* tap_wr_*}]
set_output_delay {*}$clk_outside -max $output_max [get_ports {tap_rd_valid tap_rd_data*}]
set_output_delay {*}$clk_outside -min 0           [get_ports {tap_rd_valid tap_rd_data*}]

# Error output
set_output_delay {*}$clk_outside -max $output_max [get_ports err_*]
set_output_delay {*}$clk_outside -min 0           [get_ports err_*]

# Scan controls and chains, timed at the functional clock in the flow
set_input_delay  {*}$clk_outside -max $input_max [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$clk_outside -min 0          [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$clk_outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0           [get_ports scan_out*]
