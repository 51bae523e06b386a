# Lane partition sign-off configuration
name = "wla_lane"
# The IR feed points come from flow/wla_lane/ir_sources.py (make lane-ir-sources)
include = ["signoff/wla_lane.limits.toml", "build/wla_lane/ir/power_sources.toml"]
design = "designs/wla_lane.json"
patience = 3

[files]
synth = "build/wla_lane/results/asap7/wla_lane/base/1_2_yosys.v"
odb = "build/wla_lane/results/asap7/wla_lane/base/6_final.odb"
gds = "build/wla_lane/results/asap7/wla_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wla_lane/func.sdc"]
# The typical corner serves power and the clock-slew check
corners = ["SS", "FF", "TT"]

[[mode]]
name = "shift"
sdc = ["constraints/wla_lane/shift.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "capture"
sdc = ["constraints/wla_lane/capture.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "mbist"
sdc = ["constraints/wla_lane/mbist.sdc"]
corners = ["SS", "FF"]

# Power-virus activity. The SRAM Liberty gives less than the 2.4 mW per
# fakeram_256x128 that the specification's IR budget assumes, so the
# difference is added to each instance.
[power]
workload = "test=virus_workload"
macro_mw.fakeram_256x128 = 1.6

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Record stream, straight to the top's record ports
[[timing.port]]
name = ["rec_*"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Crossbar inputs, on plain flops at the lane's pins: the crossing path
# keeps 75% of the period outside, and the outside is never shorter than
# 4.5% (constraints/wla_lane/boundary.tcl)
[[timing.port]]
name = ["xbi_*"]
input_pct = [4.5, 75.0]

# Reset input, 30% of the period outside the lane: it feeds the lane's
# reset register and clears the record port's reset copy
# (constraints/wla_lane/boundary.tcl)
[[timing.port]]
name = ["rst_sync_n"]
input_pct = [0.0, 30.0]

# Band ports, 60% of the period outside the lane
[[timing.port]]
name = ["res_*", "xbo_*", "xbi_*", "flr_*", "mbist_*", "scan_*", "test_mode"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement; the RTL ties scan_out low"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The lane alone, driven at its own ports: grants in any cycle, acknowledgments
# out of order across destinations, MBIST compares that fail on purpose
[[extra_bench]]
top = "wla_lane_tb"
files = ["tb/wla_lane_check.sv", "tb/wla_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=traffic", "+test=mbist"]
