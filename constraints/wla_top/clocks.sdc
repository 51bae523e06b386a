# Top clocks

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Register clock
# cfg_clk is core_clk divided by two outside the block, with rising edges on every other
# core edge, so it is defined from the same origin and timed as related to core_clk.
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2.0}]] [get_ports cfg_clk]

# Test clock
create_clock -name tck -period 20000 [get_ports tap_tck]

# Uncertainty in every mode
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew between cfg_clk and core_clk at the block's pins
# The chip balances the two pins within 40 ps either way, as the integration
# notes ask, so the paths between them carry that skew as uncertainty beside
# the common margins. Every register command crosses on the cfg phase
# toggle, whose hold check at the coinciding edge this keeps.
set pin_skew 40
set_clock_uncertainty -setup [expr {28 + $pin_skew}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup [expr {28 + $pin_skew}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the commit FIFO SRAMs further
# The kit gives fakeram_256x64 a typical view only, so its delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
