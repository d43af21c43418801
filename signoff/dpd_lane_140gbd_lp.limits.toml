# Partition dpd_lane at the 140 GBd grade with gated memory clocks: the same limits as dpd_lane_140gbd
kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9142
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Memory power scaled with the access rate, 140/130 of the 1.0156 GHz figures
[power]
macro_mw.fakeram_256x64 = 6.5
macro_mw.fakeregfile_32x46 = 3.25

# Drop-in outline: the released partition's 69.12 x 69.12 um
[[goal]]
figure = "die_area_um2"
min = 4777
max = 4778
