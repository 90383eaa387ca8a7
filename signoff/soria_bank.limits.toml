# Soria-FH lookup bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 16000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# outline at RTL freeze: 114.48 x 126.63 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 14500
