kind = "block"
kit = "asap7"
cells = 168000                      # ceiling, twice the planned 84,000 instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at 1.6 GHz: the 1.41 GHz figures scaled with the access rate
[power.macro_mw]
fakeram_256x64 = 3.4
fakeram_256x128 = 5.7

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625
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

# Outline of release 1.0, kept for a drop-in grade: die 250.56 x 168.48 um around a 246.24 x 164.16 um core
[[goal]]
figure = "die_area_um2"
max = 42215
