# Tantalite-CSW chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tx_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tx_clk_out"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [-1.0, 4.0]
load_ff = 10000
against = "pin"

[[goal]]
figure = "bench_throughput_kcps"
min = 7500

# Outline at RTL freeze: core 3:1 at 52% starting utilization, die 2030 x 4532 um
[[goal]]
figure = "die_area_um2"
max = 9200000
