# Lane constraints, at-speed capture
create_clock -name core_clk -period 943 [get_ports core_clk]

# Capture takes the functional inputs of the scan flops, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# The tester keeps test_mode high for the whole test, which opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

source constraints/wla_lane/boundary.tcl
