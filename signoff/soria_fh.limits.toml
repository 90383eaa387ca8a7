# Soria-FH top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "ev*"
modes = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# sustained workload: lookups per 1,000 core cycles
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 2000

# uncontended lookup latency, worst bank
[[goal]]
figure = "bench_latency_cycles"
max = 18

# uncontended latency, worst bank minus best bank
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# outline at RTL freeze: 557.28 x 348.30 um, 1.6 to 1
[[goal]]
figure = "die_area_um2"
max = 194200
