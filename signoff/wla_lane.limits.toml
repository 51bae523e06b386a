# Nontronite-WLA lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
corner = "SS"

# Functional clock in the functional and at-speed modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.943

# Scan shift at 200 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0

# Uncertainty in every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]
