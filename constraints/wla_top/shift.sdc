# Top constraints, scan shift

# The tester drives core_clk and cfg_clk at 200 MHz from one source in shift.
set core_period 5000
set cfg_period 5000
source constraints/wla_top/clocks.sdc

# Hold the shift state
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/wla_top/ports.sdc
source constraints/wla_top/exceptions.sdc
