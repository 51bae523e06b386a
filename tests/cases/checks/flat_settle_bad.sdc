# Flat settle check, bad case constraints
# in_data stands for an enable that must settle within 10 ps, which no path meets.
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_input_delay -clock core_clk 0 [get_ports in_data]
set_max_delay 10 -from [get_ports in_data]
