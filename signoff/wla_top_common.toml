# Top sign-off settings for every database of the top
include = ["signoff/wla_top_bumps.toml"]
design = "designs/wla_top.json"
patience = 4
# cfg_clk is core_clk divided by two outside the block, with coinciding rising edges
related_clocks = [["cfg_clk", "core_clk"]]

# Folder of the lane's views. CI synthesizes the top against views of the
# placed lane and points this at them (-D lane_views=...).
[vars]
lane_views = "build/wla_lane/abstract"

[[mode]]
name = "func"
sdc = ["constraints/wla_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wla_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wla_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wla_top/mbist.sdc"]

# Power-virus activity. The SRAM Liberty gives 0.247 mW per fakeram_256x64
# at this activity (top_full_01), against the 1.4 mW that the specification's
# IR budget assumes, so the difference is added to each instance.
[power]
workload = "test=virus_workload"
macro_mw.fakeram_256x64 = 1.15

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "wla_lane"
lef = "$lane_views/wla_lane.lef"
gds = "build/wla_lane/results/asap7/wla_lane/base/6_final.gds"
lib = { slow = "$lane_views/wla_lane_SS.lib", fast = "$lane_views/wla_lane_FF.lib", typical = "$lane_views/wla_lane_TT.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chain segments are stitched in the flow after placement"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "register addresses are word addresses; the byte offset is ignored as the interface specifies"

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the register file answers OKAY (2'b00) or SLVERR (2'b10) only, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["flush_length[0]", "flush_length[1]", "flush_length[2]", "flush_length[3]"]
reason = "a segment holds whole 16-byte units, so its length in bytes is a multiple of 16"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain passes from core_clk to cfg_clk flops through a lockup latch, open while core_clk is low"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.acknowledge", "u_tap.request", "u_tap.status_acknowledge", "u_tap.status_request"]
reason = "the TAP's MBIST start request and acknowledge, and the two toggles of the MBIST result handshake, each cross between tap_tck and core_clk through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.rst_out_n",
      "g_lane_reset[0].u_copy.q", "g_lane_reset[1].u_copy.q", "g_lane_reset[2].u_copy.q", "g_lane_reset[3].u_copy.q",
      "u_flush_port_reset.q", "u_release_port.u_port_reset.q"]
reason = "asserted asynchronously into the core_clk reset synchronizer, the four lane reset copies and the flush and release ports' reset copies, and released through the synchronizer, whose output each copy takes one edge later"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta", "u_cfg_reset_sync.rst_out_n"]
reason = "asserted asynchronously, released through the cfg_clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "the TAP resets its own flops asynchronously, as IEEE 1149.1 allows; it leaves Test-Logic-Reset only on tap_tms, so its release needs no synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.status_held"]
to = ["u_tap.status_copy"]
reason = "the held MBIST result loads on core_clk only while the result handshake is idle and then toggles the request, and the tap_tck copy loads it only on the synchronized toggle, so the held bits stand still whenever they are taken"

# Scan ports in the functional-period modes, 40% of the core period outside
[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.3772]
output_ns = [0.0, 0.3772]

# Scan ports in shift, at 200 MHz
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Test access port, against tck
[[timing.port]]
name = ["tap_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep their budgets in shift
[[timing.port]]
name = ["rec*", "rel_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["flush_*", "ack_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# A broken SRAM model must make the MBIST run fail
[[fault]]
patch = "tests/faults/broken_sram.patch"
fails = "bench:run/test=mbist"
