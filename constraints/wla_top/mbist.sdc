# Top constraints, MBIST mode

# The MBIST controller runs the SRAMs at the functional period, and the ports see no
# difference from the functional mode.
set core_period 943
set cfg_period 1886
source constraints/wla_top/clocks.sdc

# Hold scan and test off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/wla_top/ports.sdc
source constraints/wla_top/exceptions.sdc
