# Partition dpd_lane: one butterfly row, hardened and placed four times
kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9846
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

[power]
macro_mw.fakeram_256x64 = 6.0
macro_mw.fakeregfile_32x46 = 3.0

# Outline at RTL freeze: near square at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 4778
