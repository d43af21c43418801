# ============================================================================
# carry_bit.sdc : self-contained constraints of the SDC read check
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
create_clock -name clk -period 984.6 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------
# clk register nearest the mean clock arrival
set clk_outside [list -clock clk -reference_pin [get_pins {u_b_reg/CLK}]]
set edge_budget 390

set_input_delay  {*}$clk_outside -max $edge_budget [get_ports {a b}]
set_input_delay  {*}$clk_outside -min 0            [get_ports {a b}]
set_output_delay {*}$clk_outside -max $edge_budget [get_ports carry]
set_output_delay {*}$clk_outside -min 0            [get_ports carry]
