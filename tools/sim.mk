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

# Threads of one simulation
sim_threads = --threads $(1)

# $(call sim_sdf,SCOPE,FILE): annotates the netlist under SCOPE with the
# typical values of an SDF file, timing checks included
sim_sdf = -sdf typ:$(1)=$(2) -sdf_mtm typ

# Every timing check violation of an annotated run, one row each after a
# header line
sim_check_report = -tchk_report $(1)

# The simulator's own summary of an annotation, from its log
sim_sdf_summary = grep -h '^\[sdf\]' $(1)

# Another root module beside the bench's top
sim_top = --top $(1)
