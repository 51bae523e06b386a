# Lane constraints, timing views for the top
set ::lane_view 1
create_clock -name core_clk -period 943 [get_ports core_clk]

# The views describe the functional mode, so both test enables are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/wla_lane/boundary.tcl
