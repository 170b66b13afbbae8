kind = "block"
kit = "asap7"
cells = 90000                       # ceiling, twice the planned 45,000 instances of one chain

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# PORTS
[[timing.port]]
name = ["pilot_*", "est_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_rs_latency_cycles"
max = 17000

[[goal]]
figure = "bench_est_bubble_cycles"
max = 0

# Outline fixed at the first full pass: die 194.40 x 129.60 um around a 190.08 x 125.28 um core (3:2, 63% utilization)
[[goal]]
figure = "die_area_um2"
max = 25195
