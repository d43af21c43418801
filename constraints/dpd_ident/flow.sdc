# ============================================================================
# flow.sdc : dpd_ident layout flow, times in ps, loads in fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# axi_clk is clk divided by two outside the block, its rising edges aligned
# with those of clk. Both are port clocks timed as one synchronous pair. The
# periods are those of the speed grade that GRADE names.
source constraints/grades.tcl
create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $clk_period] [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk axi_clk}]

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

# The loopback memories have a typical view only, so they take 10 % either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Views are written with abstract_view set, without drivers: the clock driver
# would otherwise enter every arc of the view.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 4.0  [get_ports {tex_valid tex_data*}]
set_load 10.0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_load 10.0 [get_ports scan_out*]

# The flow repairs slews to 200 ps, under the Liberty's 320 ps, so that the
# slow corner keeps some margin on slew at sign-off.
set_max_transition 200 [current_design]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set edge_budget 390

# Loopback and reference capture
set_input_delay  {*}$clk_outside -max $edge_budget [get_ports {lpb_* ref_*}]
set_input_delay  {*}$clk_outside -min 0            [get_ports {lpb_* ref_*}]

# Tap export
set_input_delay  {*}$clk_outside -max $edge_budget [get_ports tex_ready]
set_input_delay  {*}$clk_outside -min 0            [get_ports tex_ready]
set_output_delay {*}$clk_outside -max $edge_budget [get_ports {tex_valid tex_data*}]
set_output_delay {*}$clk_outside -min 0            [get_ports {tex_valid tex_data*}]

# Scan controls, timed at the functional clock in the flow
set_input_delay  {*}$clk_outside -max $edge_budget [get_ports {scan_en test_mode}]
set_input_delay  {*}$clk_outside -min 0            [get_ports {scan_en test_mode}]

# Scan chains on clk (top chains 0 to 2, partition chains 4 to 19)
set clk_chains   {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set clk_scan_in  [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$clk_outside -max $edge_budget $clk_scan_in
set_input_delay  {*}$clk_outside -min 0            $clk_scan_in
set_output_delay {*}$clk_outside -max $edge_budget $clk_scan_out
set_output_delay {*}$clk_outside -min 0            $clk_scan_out

# ----------------------------------------------------------------------------
# Ports on axi_clk
# ----------------------------------------------------------------------------
set axi_outside [at_mean_arrival axi_clk]
set fabric_budget 1080

# AXI4-Lite requests and responses, and the interrupt
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay  {*}$axi_outside -max $fabric_budget $axi_inputs
set_input_delay  {*}$axi_outside -min 0              $axi_inputs
set_output_delay {*}$axi_outside -max $fabric_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0              $axi_outputs

# Scan chain 3
set_input_delay  {*}$axi_outside -max $fabric_budget [get_ports {scan_in[3]}]
set_input_delay  {*}$axi_outside -min 0              [get_ports {scan_in[3]}]
set_output_delay {*}$axi_outside -max $fabric_budget [get_ports {scan_out[3]}]
set_output_delay {*}$axi_outside -min 0              [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and axi_rst_n reach only the reset synchronizers: their clears, and
# through test_mode their bypass.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]

# An asynchronous assertion cannot be timed against a clock edge, so its delay to
# the synchronizers is bounded to one clk period instead, well inside the
# 16-cycle minimum reset.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Hold and removal at the clears go unchecked: the two synchronizer stages take
# the release to a clock edge.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
