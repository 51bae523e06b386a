# Flat pair check, bad case constraints
# cfg_clk is a divided clock on the same pin, so the launch register and the
# late-clocked copy form paths between the two clocks whose hold fails.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name cfg_clk -period 1886 -add [get_ports core_clk]
set_clock_uncertainty -setup 68 [all_clocks]
set_clock_uncertainty -hold 48 [all_clocks]
set_input_delay -clock core_clk 0 [get_ports in_data]
set_output_delay -clock core_clk 0 [get_ports out_data*]
