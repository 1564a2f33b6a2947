# ------------------------------------------------------------------
# tmu_shift_wrapper.sdc   scan shift budgets at the tmu macro's pins
# ------------------------------------------------------------------

# clock_early_clk, clock_late_clk and their ring_clk twins hold the early
# and late clock arrival, at the corner being timed, of the block register
# that the block's own port budgets count from.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation. The chip derates its own cells and wires, while the
# timing model carries the block's derates in its arcs, so the macro itself
# takes none.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 1.0 [get_cells u_tmu]
set_timing_derate -late  -cell_delay 1.0 [get_cells u_tmu]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------
# Core clock ports
# ------------------------------------------------------------------

# Every port takes a quarter of the 40 ns test period each way, counted from
# the reference register's arrivals as in the functional wrapper. The scan
# enable is a core clock input like the others.
set core_inputs  [get_ports {rst_n scan_en rx_valid rx_data[*] rx_ts[*] ref_valid ref_data[*] ref_ts[*] res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {rx_ready ref_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  -clock clk -max [expr {10.0 + $clock_late_clk}]  $core_inputs
set_input_delay  -clock clk -min [expr {0.0 + $clock_early_clk}]  $core_inputs
set_output_delay -clock clk -max [expr {10.0 - $clock_early_clk}] $core_outputs
set_output_delay -clock clk -min [expr {0.0 - $clock_late_clk}]   $core_outputs

# ------------------------------------------------------------------
# Ring clock ports
# ------------------------------------------------------------------

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]

set_input_delay  -clock ring_clk -max [expr {10.0 + $clock_late_ring_clk}]  $ring_inputs
set_input_delay  -clock ring_clk -min [expr {0.0 + $clock_early_ring_clk}]  $ring_inputs
set_output_delay -clock ring_clk -max [expr {10.0 - $clock_early_ring_clk}] $ring_outputs
set_output_delay -clock ring_clk -min [expr {0.0 - $clock_late_ring_clk}]   $ring_outputs

# ------------------------------------------------------------------
# Scan enable into chain 15
# ------------------------------------------------------------------

# The block bounds the scan enable's paths to the chain 15 flops to the
# 40 ns test period from the core clock edge, input delay included and the
# ring clock's latency ignored. The model's setup arcs to ring_clk have the
# block's ring clock tree taken off, so the bound at the macro's pin is
# shorter by that tree, the reference register's early arrival.
set_max_delay [expr {40.0 - $clock_early_ring_clk}] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_clocks ring_clk]

# ------------------------------------------------------------------
# Crossings between the clocks
# ------------------------------------------------------------------

# The clocks have no phase relation, so no hold check applies across them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
