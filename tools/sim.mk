# ------------------------------------------------------------------
# sim.mk   simulator command lines of the project's own checks
# ------------------------------------------------------------------

# $(call sim_run,TOP,ARGUMENT_FILE): compiles and runs a bench in four
# states and exits nonzero on an error. The argument file holds defines,
# sources and plusargs, one to a line.
sim_run = $(SIM) --top $(1) --timescale 1ns/1ps -f $(2)

# A model file whose modules serve the design but are never tops
sim_library = -v $(1)

# Netlists run from X with the kit's cell models and no specify timing
SIM_GATE_FLAGS = -nospecify
