kind = "block"
kit = "asap7"
cells = 100000

# clocks by mode: the power layout keeps the clocks of the spare layout
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# port budgets by interface
[[timing.port]]
name = ["trans_in_*", "refl_in_*"]
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["trans_out_*", "refl_out_*"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["fit_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["fit_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2

[power]
macro_mw.fakeram_256x128 = 3.5

# workload figures
[[goal]]
figure = "bench_pixels_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 320

# the power layout on the outline of the compact derivative, 65% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 27250
