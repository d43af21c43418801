# Top dpd_ident at the 140 GBd grade with ECO1, ECO2 and gated memory clocks, over four dpd_lane_140gbd_lp partitions: the same limits as dpd_ident_140gbd
kind = "block"
kit = "asap7"
cells = 32000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9142
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.8284
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["clk", "axi_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["lpb_*", "ref_*", "tex_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.080]
output_ns = [0.0, 1.080]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Memory power scaled with the access rate, 140/130 of the 1.0156 GHz figure
[power]
macro_mw.fakeram_256x64 = 6.5

[[goal]]
figure = "bench_cycles_per_update"
max = 44

# Drop-in outline: the released top's 158.76 x 317.52 um
[[goal]]
figure = "die_area_um2"
min = 50409
max = 50410
