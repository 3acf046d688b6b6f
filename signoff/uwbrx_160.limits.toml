kind = "block"
kit = "ihp-sg13g2"

# ceiling, twice the 32,000 estimate
cells = 64000

[limits]
# judged at the workload's own power, so that 2% holds at 1.25 times it
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks, uncertainty 3% of the period for setup and 50 ps for hold
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 10.016
uncertainty_ns = [0.05, 0.3005]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample bus, against its forwarded clock
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

# host port, outputs valid 12 ns after the clock into 10 pF
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]
load_ff = 10000.0
against = "pin"

# sustained sample rate of the peak workload
[[goal]]
figure = "bench_sample_msps"
min = 499.2

# outline at RTL freeze: the pad-limited die, 2500 um square
[[goal]]
figure = "die_area_um2"
max = 6250000
