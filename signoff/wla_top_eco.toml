# Top sign-off after the ECO on the routed top
# The same limits and settings as the top's own configuration, on the
# database that make top-eco writes from the routed top.
name = "wla_top_eco"
include = ["signoff/wla_top.limits.toml", "signoff/wla_top_common.toml"]

[files]
synth = "build/wla_top/results/asap7/wla_top/base/1_2_yosys.v"
odb = "build/wla_top/results/asap7/wla_top/eco/6_final.odb"
gds = "build/wla_top/results/asap7/wla_top/eco/6_final.gds"

# The ECO sizes cells and adds buffers and hold cells on signal nets.
# Kept cells are locked while the new ones are legalized, and the clock
# trees, ports, pins and outline stay as routed.
[frozen]
start = "build/wla_top/results/asap7/wla_top/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "slew, capacitance, setup and hold ECO on the routed top"

# The ECO's own targets: setup and hold closed at every corner, and the
# size of the change recorded
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
