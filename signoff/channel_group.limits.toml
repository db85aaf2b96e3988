# Channel group partition, hardened once and placed four times: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode clock
[[timing.clock]]
name = "CORE_CLK"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift mode clock
[[timing.clock]]
name = "SCAN_CLK"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Drivers at every input, the clock included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Outline at 53% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 1840000
