# Top constraints for implementation

# scan_en and test_mode are left free, so the flow repairs shift and capture paths at the
# functional period as well. Sign-off holds them per mode.
set core_period 943
set cfg_period 1886
source constraints/wla_top/clocks.sdc
source constraints/wla_top/ports.sdc
source constraints/wla_top/exceptions.sdc
