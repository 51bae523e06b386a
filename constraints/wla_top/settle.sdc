# Test enable settling, for the flat check across the hierarchy

# The tester changes scan_en and test_mode at least one shift period (5 ns)
# ahead of the next core_clk or cfg_clk edge that uses them, at the block's
# pins. Each path from the two ports to a scan enable, a clock gate's test
# enable or any other register therefore has 5 ns plus the capture clock's
# insertion delay.
set core_period 943
set cfg_period 1886
source constraints/wla_top/clocks.sdc

# Enables
set_input_delay 0 -clock core_clk [get_ports {scan_en test_mode}]
set_max_delay 5000 -from [get_ports {scan_en test_mode}]
