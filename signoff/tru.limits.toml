kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.2

[[timing.clock]]
name = ["cclk", "lclk_f"]
modes = ["full", "degraded"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lclk"]
modes = ["full"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["lclk_d"]
modes = ["full", "degraded"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["lclk"]
modes = ["degraded"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["pclk"]
modes = ["full", "degraded"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["tclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["core_*"]
modes = ["full", "degraded"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["link_*", "tap_*"]
modes = ["full", "degraded"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["apb_*"]
modes = ["full", "degraded"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["core_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_link_throughput_pct"
min = 95

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_rate_switches"
min = 20

# Outline declared at the RTL freeze: 53% utilization in a rectangle 1.5 times
# as tall as wide, die 150.120 x 225.180 um.
[[goal]]
figure = "die_area_um2"
max = 33805
