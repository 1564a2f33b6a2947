# ------------------------------------------------------------------
# tmu_shift.sdc   scan shift mode constraints of tmu
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set clock_ports [get_ports {clk ring_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Every port takes a quarter of the 40 ns period each way. The scan enable
# is left free here, so its edges into the scan flops and clock gates are
# timed on the core clock.
set core_inputs  [get_ports {rst_n scan_en rx_valid rx_data[*] rx_ts[*] ref_valid ref_data[*] ref_ts[*] res_ready}]
set core_outputs [get_ports {rx_ready ref_ready res_valid res_data[*]}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_input_delay  {*}$core -max 10.0 $core_scan_in
set_input_delay  {*}$core -min 0.0  $core_scan_in
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0  $core_scan_out

# ------------------------------------------------------------------
# Ring clock ports
# ------------------------------------------------------------------

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]

set_input_delay  {*}$ring -max 10.0 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs

# ------------------------------------------------------------------
# Crossings between the clocks
# ------------------------------------------------------------------

# No chain crosses between the clocks, but the handshake's functional
# crossings still exist in shift. They keep their bound of one core period,
# so the held data settle before the synchronized qualifier can be seen.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound for read data, refusal and acknowledge towards the ring.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The scan enable reaches chain 15 across the clocks. It must settle there
# within the 40 ns test period that starts at the core clock edge it is timed
# from. The timer counts the 10 ns input delay in this bound, so the tree
# gets what the test period leaves after the port budget, as on the core clock.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# The clocks have no phase relation, so no hold check applies across them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Likewise from the core clock to the ring clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
