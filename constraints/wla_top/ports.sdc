# Top port budgets

# Set drive and load
# The timing views leave the inputs undriven, because write_timing_model
# counts a driving cell into every arc and the chip's own driver stands at
# each pin.
if {![info exists ::top_view] || !$::top_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set tck_outside [at_mean_arrival tck]

# Record input
set record_in [get_ports {rec*_tvalid rec*_tdata* rec*_tkeep* rec*_tlast rec*_tag* rec*_commit}]
set_input_delay {*}$core_outside -max 380 $record_in
set_input_delay {*}$core_outside -min 0 $record_in
set_output_delay {*}$core_outside -max 380 [get_ports rec*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports rec*_tready]

# Commit release
set_input_delay {*}$core_outside -max 380 [get_ports rel_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rel_ready]
set_output_delay {*}$core_outside -max 380 [get_ports {rel_valid* rel_tag*}]
set_output_delay {*}$core_outside -min 0 [get_ports {rel_valid* rel_tag*}]

# Flush egress
set flush_out [get_ports {flush_tvalid flush_tdata* flush_tkeep* flush_tlast flush_seg_id* flush_start_lsn* flush_length*}]
set_input_delay {*}$core_outside -max 425 [get_ports flush_tready]
set_input_delay {*}$core_outside -min 0 [get_ports flush_tready]
set_output_delay {*}$core_outside -max 425 $flush_out
set_output_delay {*}$core_outside -min 0 $flush_out

# Flush acknowledgment
set_input_delay {*}$core_outside -max 425 [get_ports {ack_valid ack_seg_id*}]
set_input_delay {*}$core_outside -min 0 [get_ports {ack_valid ack_seg_id*}]

# Register access on cfg_clk
set csr_in [get_ports {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready csr_arvalid csr_araddr* csr_rready}]
set csr_out [get_ports {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp* csr_irq}]
set_input_delay {*}$cfg_outside -max 940 $csr_in
set_input_delay {*}$cfg_outside -min 0 $csr_in
set_output_delay {*}$cfg_outside -max 940 $csr_out
set_output_delay {*}$cfg_outside -min 0 $csr_out

# Scan access
# The tester gets 40% of the core period on each side of the chip, which is 2 ns in shift
# and leaves the chains' first and last flops 3 ns.
set scan_budget [expr {0.4 * $core_period}]
set scan_in_ports [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -max $scan_budget $scan_in_ports
set_input_delay {*}$core_outside -min 0 $scan_in_ports
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Test access on tck
# TMS and TDI change on the falling edge of tck and TDO is taken on the rising edge, as
# IEEE 1149.1 has it. The board gets 2 ns, so each side keeps 8 ns of the half period.
set_input_delay {*}$tck_outside -clock_fall -max 2000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_outside -clock_fall -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_outside -max 2000 [get_ports tap_tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tap_tdo]
