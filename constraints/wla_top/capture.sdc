# Top constraints, at-speed capture

set core_period 943
set cfg_period 1886
source constraints/wla_top/clocks.sdc

# Hold the capture state
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/wla_top/ports.sdc
source constraints/wla_top/exceptions.sdc
