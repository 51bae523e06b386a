# Nontronite-WLA top: the specification's limits

kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Functional clocks in the functional and at-speed modes
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.943

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "capture", "mbist"]
period_ns = 1.886

# Scan shift at 200 MHz
[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 5.0

# Test access clock in every mode
[[timing.clock]]
name = ["tck", "tap_tck"]
period_ns = 20.0

# Uncertainty in every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# Record input and commit release
[[timing.port]]
name = ["rec*", "rel_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Flush egress and acknowledgments
[[timing.port]]
name = ["flush_*", "ack_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Register access, against cfg_clk
[[timing.port]]
name = ["csr_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained flush rate in the power-virus workload
[[goal]]
figure = "bench_flush_bytes_per_cycle"
min = 60.0

# Grant rate with 32-byte records on every lane
[[goal]]
figure = "bench_grants_per_cycle"
min = 1.9

# Acknowledgment to commit release without contention
[[goal]]
figure = "bench_max_ack_release_cycles"
max = 6.0
