# ------------------------------------------------------------------
# tmu_flow.sdc   layout constraints of tmu with scan enable free
# ------------------------------------------------------------------

# Functional constraints without the scan enable's case analysis
set scan_enable_free 1
source constraints/tmu_func.sdc

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

# The scan enable changes only between shift and capture, and sign-off times
# its setup in the shift mode at the 40 ns test period, with 10 ns of port
# budget. Here it gets five core periods (32.25 ns) after its 2.6 ns input
# delay, which leaves the tree 0.35 ns less than shift does, so a tree that
# passes here passes there. Functional operation holds it at 0. The hold check
# is moved back to the launch edge, so hold is still timed and repaired.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold  4 -from [get_ports scan_en]

# Chain 15 is reached across the clocks, where the one core period bound on
# crossings would apply. It gets the same 32.25 ns, counted like the shift
# mode's bound from the core clock edge with the input delay included.
set_max_delay 32.25 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# ------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------

# Hold into the SRAMs is repaired with 0.1 ns more than sign-off asks. Their
# write data and address lose about 0.11 ns of hold from global route to the
# extracted fast corner, which the repair margin alone does not cover.
set_clock_uncertainty -hold 0.15 [get_pins {u_*_bank*.u_macro/A_CLK}]
