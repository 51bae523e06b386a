# Top sign-off configuration
include = ["signoff/wla_top.limits.toml", "signoff/wla_top_common.toml"]

[files]
synth = "build/wla_top/results/asap7/wla_top/base/1_2_yosys.v"
odb = "build/wla_top/results/asap7/wla_top/base/6_final.odb"
gds = "build/wla_top/results/asap7/wla_top/base/6_final.gds"
