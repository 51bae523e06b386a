# Lane clock and port constraints

# Clock margins
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derate cells and nets by 5%
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its own arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load every port. The timing views leave the inputs undriven,
# because write_timing_model counts a driving cell into every arc and the
# top's own driver stands at each pin.
if {![info exists ::lane_view] || !$::lane_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Limit slew and fanout
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# Find the port groups
set record_inputs [get_ports -filter "direction == input" rec_*]
set record_outputs [get_ports -filter "direction == output" rec_*]
set band_inputs [get_ports -filter "direction == input" {res_* xbo_* xbi_* flr_* mbist_* scan_* test_mode}]
set band_outputs [get_ports -filter "direction == output" {res_* xbo_* xbi_* flr_* mbist_* scan_*}]

# Budget the ports against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set period [get_property [get_clocks core_clk] period]

# Record stream, straight to the top's record ports with their 380 ps outside the block
set_input_delay {*}$outside -max 380 $record_inputs
set_input_delay {*}$outside -min 0 $record_inputs
set_output_delay {*}$outside -max 380 $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# Band ports, registered next to the pin on both sides of the boundary.
# The top's side holds its flop, up to 70 um of band wire and repeaters
# (about 250 ps at SS), the lane's side only its flop and pin buffer
# (about 150 ps), so the outside gets 60% of the period and the lane 40%.
set band_share [expr {0.6 * $period}]
set_input_delay {*}$outside -max $band_share $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_output_delay {*}$outside -max $band_share $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# Reset input, from the top's reset copy under the lane's south pins
# It feeds the lane's reset register and clears the record port's reset
# copy beside the north pins, whose release is timed as recovery.
set reset_share [expr {0.3 * $period}]
set_input_delay {*}$outside -max $reset_share [get_ports rst_sync_n]
set_input_delay {*}$outside -min 0 [get_ports rst_sync_n]

# Crossbar inputs, on plain flops right at the lane's pins
# Their path starts at a holding entry below the source lane and crosses up
# to 820 um of the band, while the lane adds only a pin buffer and its flop,
# so the outside gets 75% of the period. The lane keeps 25% because 5% OCV
# on about 470 ps of insertion takes some 47 ps from setup and as much from
# hold, and the hold buffers on these inputs need setup slack to stand in
# (lane_route_06 missed hold by 120 ps at 85%).
set crossbar_share [expr {0.75 * $period}]
set_input_delay {*}$outside -max $crossbar_share [get_ports -filter "direction == input" xbi_*]

# The top's side of the crossbar inputs is never shorter than 4.5% (42 ps)
# The crossbar bus starts at a holding FIFO's head register and passes the
# destination's two-level select, about 45 ps at FF before any wire. The
# lane's register tree runs about 100 ps behind the mean at FF but only 8 ps
# at SS, because its wire stages do not shrink with the cells, so with no
# outside delay at all the input flops missed hold by 67 ps at FF with their
# setup window too narrow for pads (lane_route_09). The top's timing against
# the lane's views holds its side to this share.
set_input_delay {*}$outside -min [expr {0.045 * $period}] [get_ports -filter "direction == input" xbi_*]
