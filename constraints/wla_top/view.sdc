# Top constraints, timing views for the chip

set core_period 943
set cfg_period 1886
source constraints/wla_top/clocks.sdc

# The views describe the functional mode, so both test enables are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Read the port budgets without their driving cell
set ::top_view 1
source constraints/wla_top/ports.sdc
set ::top_view 0

source constraints/wla_top/exceptions.sdc
