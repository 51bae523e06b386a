# Lane constraints, scan shift
create_clock -name core_clk -period 5000 [get_ports core_clk]

# Every scan flop takes its scan input while shifting, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

source constraints/wla_lane/boundary.tcl
