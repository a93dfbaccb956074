# Rebinner sign-off limits, from the specification.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram_256x128 = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: setup at SS 0.63 V 100 C, hold at SS and FF; uncertainty [hold, setup].
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.868
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# Port budgets by interface.
[[timing.port]]
name = ["dfill_*", "cfill_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: core cycles per 960-channel, 96-row view at two lanes, from the bench's FIGURE view_cycles.
[[goal]]
figure = "bench_view_cycles"
max = 46080

# Latency: core cycles from issuing an output position to its output beat, from the bench's FIGURE latency_cycles.
[[goal]]
figure = "bench_latency_cycles"
max = 22

# Outline from the specification at RTL freeze: a 1.5:1 core, long side east-west, at 52% starting utilization, die 238.90 x 162.00 um.
[[goal]]
figure = "die_area_um2"
max = 38702
