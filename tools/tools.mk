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
