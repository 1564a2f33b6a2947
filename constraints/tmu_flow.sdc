# ------------------------------------------------------------------
# tmu_flow.sdc   layout constraints of tmu with scan enable free
# ------------------------------------------------------------------

# Functional constraints without the scan enable's case analysis
set scan_enable_free 1
source constraints/tmu_func.sdc

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

# The shift mode times the scan enable at 40 ns, so only its setup paths are
# relaxed here. Its hold paths stay, and so do the shift paths through the
# scan inputs, which then get hold repair.
set_false_path -setup -from [get_ports scan_en]

# ------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------

# Hold into the SRAMs is repaired with 0.1 ns more than sign-off asks. Their
# write data and address lose about 0.11 ns of hold from global route to the
# extracted fast corner, which the repair margin alone does not cover.
set_clock_uncertainty -hold 0.15 [get_pins {u_*_bank*.u_macro/A_CLK}]
