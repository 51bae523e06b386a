# Top timing exceptions

# Bound the asynchronous resets
# Each reset is asserted asynchronously into its own reset synchronizer, and core_rst_n
# also into the lanes' reset copies, so it has no input delay. The bound keeps the
# assertion within one period of the clock it resets, and the ports that the reset
# closes through a gate low at the neighbour's first edge one period after the fall,
# since the bound counts their output delay.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 20000 -from [get_ports tap_trst_n]

# Drop hold on the asynchronous resets
# Release is synchronized on the clock side, so no hold relation to the port exists.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n tap_trst_n}]

# Bound the crossings between tck and core_clk
# tck is asynchronous to the core. The MBIST start request goes through a two-flop
# synchronizer and the MBIST result is held stable while the TAP captures it, so each
# path needs only a bound of one core period without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]

# Drop hold on the tck crossings
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
