kind = "block"
kit = "asap7"
cells = 108000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk_eng"
modes = ["func", "bypass"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_wfm"
modes = ["func", "bypass"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_eng"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_wfm"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "in_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "out_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "pwr_*"
modes = ["func", "bypass"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_kcycle"
min = 750.0

[[goal]]
figure = "die_area_um2"
min = 37490.0
max = 37566.0

[[goal]]
figure = "power_mw"
max = 120.0

[[goal]]
figure = "placed_cells"
max = 75000

[[goal]]
figure = "cell_area_um2"
max = 13000

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "port_skew_ns"
max = 0.020
