# ------------------------------------------------------------------
# tools.mk   commands that run each step of the flow
# ------------------------------------------------------------------

# Synthesis: the script reads RTL_LIST, SDC_FILE, SYNTH_DIR and THREADS
SYNTH = gatesyn tools/synth.tcl

# Floorplan, power grid, placement and the later layout stages
PNR   = laypnr -no_splash -exit

# Simulation of the testbench on RTL and netlists
SIM   = poppy sim

# Equivalence of a netlist to the RTL, from a job file
EQUIV = eqcheck --config

# The router's option that leaves out its cure of antenna violations at the
# end of detailed routing; the chip route trial takes it with
# CHIP_TRIAL_CURE=0 to show what a route without that cure leaves.
ROUTE_NO_ANTENNA_CURE = -skip_antennas
