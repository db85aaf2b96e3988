# Tuberose-OTR chip top: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10.0

# Functional mode clocks
[[timing.clock]]
name = "CORE_CLK"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "TX_CLK"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ADC_DCLK"
modes = ["func"]
period_ns = 38.147
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "HOST_CLK"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# Scan shift mode clock
[[timing.clock]]
name = "SCAN_CLK"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Drivers at every input, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# ADC lines, west edge
[[timing.port]]
name = ["ADC_D", "ADC_FS"]
modes = ["func"]
input_ns = [2.0, 17.0]
against = "pin"

# Host link, north edge
[[timing.port]]
name = ["HOST_D", "HOST_VLD"]
modes = ["func"]
input_ns = [2.0, 9.0]
against = "pin"

# Output link, east edge
[[timing.port]]
name = ["TX_D", "TX_VLD"]
modes = ["func"]
output_ns = [-1.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "TX_CLK"
load_ff = 10000

# Scan shift on the host and output pins
[[timing.port]]
name = ["HOST_D"]
modes = ["shift"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["TX_D"]
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 10000
against = "pin"

# Throughput: one output instant for all channels every 1024/lanes + 8 cycles
[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "cycles_per_instant_excess"
value = "bench_cycles_per_instant - 1024 / bench_lanes"
max = 8

# Outline at 53% starting utilization of each logic region, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 15500000
