# ------------------------------------------------------------------
# power.mk   workload and idle power, energy, gating and SRAM use
# ------------------------------------------------------------------

# The layout comes from BUILD_DIR unless a netlist, DEF or extraction is
# named. POWER_SPEF_TYP and POWER_SPEF_SLOW can name the sign-off
# extraction, and POWER_PACKAGE the package of the netlist's own release,
# whose identity register the bench checks.
POWER_DIR         ?= $(CHECKS_DIR)/power
POWER_NETLIST     ?= $(BUILD_DIR)/final/$(DESIGN).v
POWER_DEF         ?= $(BUILD_DIR)/final/$(DESIGN).def
POWER_SPEF_TYP    ?= $(BUILD_DIR)/final/$(DESIGN).spef
POWER_SPEF_SLOW   ?= $(BUILD_DIR)/final/$(DESIGN)_slow.spef
POWER_SDF         ?= $(POWER_DIR)/$(DESIGN)_typ.sdf
POWER_PACKAGE     ?= rtl/$(DESIGN)_pkg.sv
POWER_PERIOD_NS   ?= 6.45
POWER_THREADS     ?= 3
POWER_SIM_THREADS ?= 3

# The workload's window is its third search, from the edge that takes the
# last beat of both frames to the one that raises res_valid, found by the
# bench's own state. POWER_FROM and POWER_TO (core cycles) fix it instead.
POWER_SEARCH ?= 3
POWER_FROM   ?=
POWER_TO     ?=
power_window  = $(if $(and $(POWER_FROM),$(POWER_TO)),+dump_from=$(POWER_FROM) +dump_to=$(POWER_TO),+dump_search=$(POWER_SEARCH))

# Idle cycles dumped after the short measurement's result is taken
IDLE_CYCLES ?= 4000

WORKLOAD_BENCH = $(POWER_PACKAGE) $(POWER_NETLIST) model/tmu_model_pkg.sv +incdir+tb tb/tmu_tb.sv \
                 tests/cases/power_dump.sv +test=workload +seed=1 $(power_window)
IDLE_BENCH     = $(POWER_PACKAGE) $(POWER_NETLIST) tests/cases/idle_tb.sv +idle_cycles=$(IDLE_CYCLES)

POWER_RUNS := workload_zero workload_timed idle_zero idle_timed

.PHONY: power power-sims power-tables power-report $(addprefix power-,$(subst _,-,$(POWER_RUNS)))

# ------------------------------------------------------------------
# Views of the layout
# ------------------------------------------------------------------

$(POWER_DIR)/$(DESIGN)_typ.sdf: $(POWER_DEF) $(POWER_SPEF_TYP) scripts/write_sdf.tcl scripts/routed_views.tcl
	@mkdir -p $(@D)
	SDF_DEF=$(POWER_DEF) SDF_SPEF=$(POWER_SPEF_TYP) SDF_FILE=$@ THREADS=$(POWER_THREADS) \
	    $(PNR) scripts/write_sdf.tcl > $(POWER_DIR)/sdf.log 2>&1

$(POWER_DIR)/net_loads.tsv: $(POWER_DEF) $(POWER_SPEF_TYP) scripts/net_loads.tcl scripts/routed_views.tcl
	@mkdir -p $(@D)
	SDF_DEF=$(POWER_DEF) SDF_SPEF=$(POWER_SPEF_TYP) NET_LOADS_FILE=$@ THREADS=$(POWER_THREADS) \
	    $(PNR) scripts/net_loads.tcl > $(POWER_DIR)/net_loads.log 2>&1

$(POWER_DIR)/watch.tsv: $(POWER_DIR)/net_loads.tsv scripts/power_nets.py
	python3 scripts/power_nets.py --loads $< --watch $@

# ------------------------------------------------------------------
# Gate-level runs
# ------------------------------------------------------------------

# $(call power_run,NAME,TOP,SOURCES,DEFINES,SIMULATOR FLAGS)
define power_run
	@test -f $(POWER_NETLIST) || { echo "power: $(POWER_NETLIST) missing"; exit 1; }
	rm -rf $(POWER_DIR)/$(1)
	mkdir -p $(POWER_DIR)/$(1)
	printf '%s\n' $(4) $(foreach model,$(KIT_MODELS),$(call sim_library,$(model))) $(3) \
	    +dump_file=$(POWER_DIR)/$(1)/dump.vcd > $(POWER_DIR)/$(1)/sim.f
	python3 scripts/net_activity.py --vcd $(POWER_DIR)/$(1)/dump.vcd --scope $(2).dut \
	    --period-ns $(POWER_PERIOD_NS) --out $(POWER_DIR)/$(1)/activity.tsv \
	    --watch $(POWER_DIR)/watch.tsv --watch-out $(POWER_DIR)/$(1)/cycles.tsv --log $(POWER_DIR)/$(1)/sim.log \
	    --simulate "$(call sim_run,$(2),$(POWER_DIR)/$(1)/sim.f) $(5) $(call sim_threads,$(POWER_SIM_THREADS))"
endef

timed_flags = $(call sim_sdf,$(1).dut,$(or $(3),$(POWER_SDF))) $(call sim_check_report,$(POWER_DIR)/$(2)/checks.tsv)

define timing_checks
	$(call sim_sdf_summary,$(POWER_DIR)/$(1)/sim.log)
	@test -f $(POWER_DIR)/$(1)/checks.tsv || { echo "power: no timing check report in $(1)"; exit 1; }
	@echo "power: $$(tail -n +2 $(POWER_DIR)/$(1)/checks.tsv | wc -l) timing check violations in $(1)"
endef

power-workload-zero: $(POWER_DIR)/watch.tsv
	$(call power_run,workload_zero,tmu_tb,$(WORKLOAD_BENCH),-DFUNCTIONAL,$(call sim_top,power_dump) $(SIM_GATE_FLAGS))

power-workload-timed: $(POWER_DIR)/watch.tsv $(POWER_SDF)
	$(call power_run,workload_timed,tmu_tb,$(WORKLOAD_BENCH),,$(call sim_top,power_dump) \
	    $(call timed_flags,tmu_tb,workload_timed))
	$(call timing_checks,workload_timed)

power-idle-zero: $(POWER_DIR)/watch.tsv
	$(call power_run,idle_zero,idle_tb,$(IDLE_BENCH),-DFUNCTIONAL,$(SIM_GATE_FLAGS))

power-idle-timed: $(POWER_DIR)/watch.tsv $(POWER_SDF)
	$(call power_run,idle_timed,idle_tb,$(IDLE_BENCH),,$(call timed_flags,idle_tb,idle_timed))
	$(call timing_checks,idle_timed)

power-sims: $(addprefix power-,$(subst _,-,$(POWER_RUNS)))

# ------------------------------------------------------------------
# Power of each instance
# ------------------------------------------------------------------

POWER_CORNERS := typ_1p20V_25C slow_1p08V_125C
POWER_TABLES  := $(foreach run,$(POWER_RUNS),$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(run)/power_$(corner).tsv))

# $(call activity_power,CORNER,EXTRACTION)
define activity_power
	POWER_CORNER=$(1) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(2) POWER_SDC=$(FUNC_SDC) \
	    POWER_ACTIVITY=$< POWER_OUT=$@ THREADS=$(POWER_THREADS) \
	    $(PNR) scripts/activity_power.tcl > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }
	@grep '^activity_power:' $(@:.tsv=.log)
endef

$(POWER_DIR)/%/power_typ_1p20V_25C.tsv: $(POWER_DIR)/%/activity.tsv scripts/activity_power.tcl
	$(call activity_power,typ_1p20V_25C,$(POWER_SPEF_TYP))

$(POWER_DIR)/%/power_slow_1p08V_125C.tsv: $(POWER_DIR)/%/activity.tsv scripts/activity_power.tcl
	$(call activity_power,slow_1p08V_125C,$(POWER_SPEF_SLOW))

power-tables: $(POWER_TABLES)

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

power-report: $(POWER_TABLES)
	python3 scripts/power_report.py \
	    $(foreach run,$(POWER_RUNS),$(foreach corner,$(POWER_CORNERS), \
	        --run $(run) $(corner) $(POWER_DIR)/$(run)/activity.tsv $(POWER_DIR)/$(run)/power_$(corner).tsv)) \
	    --energy workload_zero workload_timed --report $(POWER_DIR)/power_report.txt
	python3 scripts/activity_tables.py --loads $(POWER_DIR)/net_loads.tsv --liberty $(GLITCH_LIBERTY) \
	    --workload $(POWER_DIR)/workload_zero --idle $(POWER_DIR)/idle_zero --timed $(POWER_DIR)/workload_timed \
	    --report $(POWER_DIR)/activity_report.txt

power: power-sims
	$(MAKE) --no-print-directory power-report

# ------------------------------------------------------------------
# Fast corner
# ------------------------------------------------------------------

# The workload and idle runs with the fast corner's routed delays, and
# the zero-delay runs, each read with the fast corner's views.
# power-timed-fast runs the simulations; power-timed-fast-report reads
# them again.
POWER_CORNER_FAST := fast_1p32V_m40C
POWER_SPEF_FAST   ?= $(BUILD_DIR)/final/$(DESIGN)_fast.spef
POWER_SDF_FAST    ?= $(POWER_DIR)/$(DESIGN)_fast.sdf
POWER_FAST_RUNS   := workload_zero workload_timed_fast idle_zero idle_timed_fast
POWER_FAST_TABLES := $(foreach run,$(POWER_FAST_RUNS),$(POWER_DIR)/$(run)/power_$(POWER_CORNER_FAST).tsv)

.PHONY: power-workload-timed-fast power-idle-timed-fast power-timed-fast power-timed-fast-report

$(POWER_SDF_FAST): $(POWER_DEF) $(POWER_SPEF_FAST) scripts/write_sdf.tcl scripts/routed_views.tcl
	@mkdir -p $(@D)
	SDF_CORNER=$(POWER_CORNER_FAST) SDF_DEF=$(POWER_DEF) SDF_SPEF=$(POWER_SPEF_FAST) SDF_FILE=$@ \
	    THREADS=$(POWER_THREADS) $(PNR) scripts/write_sdf.tcl > $(POWER_DIR)/sdf_fast.log 2>&1

power-workload-timed-fast: $(POWER_DIR)/watch.tsv $(POWER_SDF_FAST)
	$(call power_run,workload_timed_fast,tmu_tb,$(WORKLOAD_BENCH),,$(call sim_top,power_dump) \
	    $(call timed_flags,tmu_tb,workload_timed_fast,$(POWER_SDF_FAST)))
	$(call timing_checks,workload_timed_fast)

power-idle-timed-fast: $(POWER_DIR)/watch.tsv $(POWER_SDF_FAST)
	$(call power_run,idle_timed_fast,idle_tb,$(IDLE_BENCH),,$(call timed_flags,idle_tb,idle_timed_fast,$(POWER_SDF_FAST)))
	$(call timing_checks,idle_timed_fast)

$(POWER_DIR)/%/power_$(POWER_CORNER_FAST).tsv: $(POWER_DIR)/%/activity.tsv scripts/activity_power.tcl
	$(call activity_power,$(POWER_CORNER_FAST),$(POWER_SPEF_FAST))

power-timed-fast-report: $(POWER_FAST_TABLES)
	python3 scripts/power_report.py \
	    $(foreach run,$(POWER_FAST_RUNS), \
	        --run $(run) $(POWER_CORNER_FAST) $(POWER_DIR)/$(run)/activity.tsv $(POWER_DIR)/$(run)/power_$(POWER_CORNER_FAST).tsv) \
	    --energy workload_zero workload_timed_fast --report $(POWER_DIR)/power_fast_report.txt

power-timed-fast: power-workload-zero power-workload-timed-fast power-idle-zero power-idle-timed-fast
	$(MAKE) --no-print-directory power-timed-fast-report
