kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tower_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "decision_*"
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_2"
load_ff = 20

[[goal]]
figure = "bench_event_interval_cycles"
max = 48

[[goal]]
figure = "bench_max_latency_cycles"
max = 76

[[goal]]
figure = "bench_fits_per_event"
min = 272

[[goal]]
figure = "die_area_um2"
max = 5322586
