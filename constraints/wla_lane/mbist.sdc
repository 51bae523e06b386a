# Lane constraints, MBIST
create_clock -name core_clk -period 943 [get_ports core_clk]

# MBIST runs through the functional clock gates and flops, so both test enables are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/wla_lane/boundary.tcl
