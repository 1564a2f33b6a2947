# ------------------------------------------------------------------
# checks.mk   scan, four-state, clock tree and current density checks
# ------------------------------------------------------------------

include tools/sim.mk
include tools/trial.mk

CHECKS_DIR := $(BUILD_DIR)/checks

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/, \
                   RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   RM_IHPSG13_1P_256x48_c2_bm_bist.v)
KIT_MODELS  := $(CELL_MODELS) $(SRAM_MODELS)

.PHONY: checks scan-shift xprop clock-report current-density

checks: scan-shift xprop clock-report current-density

# ------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------

# The netlist is written from the stage's database unless one is named.
SCAN_SHIFT_STAGE   ?= place
SCAN_SHIFT_NETLIST ?=
SCAN_SHIFT_CHAINS  ?= $(BUILD_DIR)/place/scan_chains.txt
SCAN_SHIFT_DIR     ?= $(CHECKS_DIR)/scan_shift_$(SCAN_SHIFT_STAGE)
scan_shift_netlist  = $(or $(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DIR)/$(DESIGN).v)

scan-shift:
	rm -rf $(SCAN_SHIFT_DIR)
	mkdir -p $(SCAN_SHIFT_DIR)
ifeq ($(SCAN_SHIFT_NETLIST),)
	@test -f $(BUILD_DIR)/$(SCAN_SHIFT_STAGE)/$(DESIGN).odb \
	    || { echo "scan-shift: $(BUILD_DIR)/$(SCAN_SHIFT_STAGE)/$(DESIGN).odb missing"; exit 1; }
	LAYOUT_DB=$(BUILD_DIR)/$(SCAN_SHIFT_STAGE)/$(DESIGN).odb NETLIST=$(scan_shift_netlist) \
	    $(PNR) scripts/write_netlist.tcl > $(SCAN_SHIFT_DIR)/netlist.log 2>&1
endif
	@test -f $(scan_shift_netlist) || { echo "scan-shift: $(scan_shift_netlist) missing"; exit 1; }
	printf '%s\n' -DFUNCTIONAL $(foreach model,$(KIT_MODELS),$(call sim_library,$(model))) \
	    > $(SCAN_SHIFT_DIR)/models.f
	python3 scripts/scan_shift.py --netlist $(scan_shift_netlist) --chains $(SCAN_SHIFT_CHAINS) \
	    --models $(SCAN_SHIFT_DIR)/models.f --out $(SCAN_SHIFT_DIR) \
	    --simulate "$(call sim_run,scan_shift_tb,$(SCAN_SHIFT_DIR)/sim.f) $(SIM_GATE_FLAGS)" \
	    | tee $(SCAN_SHIFT_DIR)/scan_shift.log

# ------------------------------------------------------------------
# Four-state RTL run after reset
# ------------------------------------------------------------------

XPROP_RTL ?= $(RTL)
XPROP_DIR ?= $(CHECKS_DIR)/xprop

# The bench prints one line for each output and its verdict; a run that
# prints no verdict fails like one with unknown outputs.
xprop:
	rm -rf $(XPROP_DIR)
	mkdir -p $(XPROP_DIR)
	printf '%s\n' -DFUNCTIONAL $(foreach model,$(KIT_MODELS),$(call sim_library,$(model))) \
	    $(XPROP_RTL) tests/cases/xprop_tb.sv > $(XPROP_DIR)/sim.f
	$(call sim_run,xprop_tb,$(XPROP_DIR)/sim.f) > $(XPROP_DIR)/sim.log 2>&1; \
	    status=$$?; \
	    grep '^xprop:' $(XPROP_DIR)/sim.log; \
	    if [ $$status -ne 0 ]; then echo "xprop: FAIL, simulator exit $$status, see $(XPROP_DIR)/sim.log"; exit 1; fi; \
	    if ! grep -Eq '^xprop: [1-9][0-9]* passed, 0 failed$$' $(XPROP_DIR)/sim.log; then \
	        echo "xprop: FAIL, no passing verdict in $(XPROP_DIR)/sim.log"; exit 1; fi; \
	    echo "xprop: PASS"

# ------------------------------------------------------------------
# Interface edges and the search overhead
# ------------------------------------------------------------------

# Directed bench on the edges of commits, takes and snapshots that the
# Interface gives, which also prints the search overhead as FIGURE lines.
# INTERFACE_EDGES_LANES runs it with a copy of the package at another lane
# count, and INTERFACE_EDGES_RTL on other copies of the sources.
INTERFACE_EDGES_LANES ?=
INTERFACE_EDGES_RTL   ?= $(RTL)
INTERFACE_EDGES_DIR   ?= $(CHECKS_DIR)/interface_edges$(if $(INTERFACE_EDGES_LANES),_lanes$(INTERFACE_EDGES_LANES))
interface_edges_files  = $(if $(INTERFACE_EDGES_LANES), \
                             $(patsubst %tmu_pkg.sv,$(INTERFACE_EDGES_DIR)/tmu_pkg.sv,$(INTERFACE_EDGES_RTL)), \
                             $(INTERFACE_EDGES_RTL))

.PHONY: interface-edges

interface-edges:
	rm -rf $(INTERFACE_EDGES_DIR)
	mkdir -p $(INTERFACE_EDGES_DIR)
ifneq ($(INTERFACE_EDGES_LANES),)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $(INTERFACE_EDGES_LANES);/' \
	    $(filter %tmu_pkg.sv,$(INTERFACE_EDGES_RTL)) > $(INTERFACE_EDGES_DIR)/tmu_pkg.sv
	grep -q 'LANES = $(INTERFACE_EDGES_LANES);' $(INTERFACE_EDGES_DIR)/tmu_pkg.sv
endif
	printf '%s\n' -DFUNCTIONAL $(foreach model,$(KIT_MODELS),$(call sim_library,$(model))) \
	    $(interface_edges_files) tests/cases/interface_edges_tb.sv > $(INTERFACE_EDGES_DIR)/sim.f
	$(call sim_run,interface_edges_tb,$(INTERFACE_EDGES_DIR)/sim.f) > $(INTERFACE_EDGES_DIR)/sim.log 2>&1; \
	    status=$$?; \
	    grep -E '^(interface_edges|FIGURE|BENCH)' $(INTERFACE_EDGES_DIR)/sim.log; \
	    if [ $$status -ne 0 ]; then \
	        echo "interface-edges: FAIL, simulator exit $$status, see $(INTERFACE_EDGES_DIR)/sim.log"; exit 1; fi; \
	    grep -q '^BENCH PASS' $(INTERFACE_EDGES_DIR)/sim.log || \
	        { echo "interface-edges: FAIL, see $(INTERFACE_EDGES_DIR)/sim.log"; exit 1; }; \
	    echo "interface-edges: PASS"

# ------------------------------------------------------------------
# Clock tree insertion delay and skew
# ------------------------------------------------------------------

CLOCK_REPORT_STAGE ?= cts
CLOCK_REPORT_FILE  ?= $(CHECKS_DIR)/clock_report_$(CLOCK_REPORT_STAGE).json

clock-report:
	@test -f $(BUILD_DIR)/$(CLOCK_REPORT_STAGE)/$(DESIGN).odb \
	    || { echo "clock-report: $(BUILD_DIR)/$(CLOCK_REPORT_STAGE)/$(DESIGN).odb missing"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) CLOCK_REPORT_FILE=$(CLOCK_REPORT_FILE) \
	    $(PNR) scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report_$(CLOCK_REPORT_STAGE).log
	@grep -q '^clock_report: PASS' $(CHECKS_DIR)/clock_report_$(CLOCK_REPORT_STAGE).log

# ------------------------------------------------------------------
# Current density of the supply grid
# ------------------------------------------------------------------

# Sign-off's static drop analysis leaves one current file for each supply
# net, for the layout that its configuration names, at its power corner.
# The whole run judges the slow corner; the fast corner, where the currents
# are largest, comes from the power and drop checks alone (power-fast).
POWER_FAST_CORNER := fast_1p32V_m40C
POWER_FAST_DIR    := build/signoff/$(DESIGN)_fast
CURRENT_DIRS ?= build/signoff/$(DESIGN)/ir $(POWER_FAST_DIR)/ir
CURRENT_NETS ?= VDD VSS
CURRENT_DEF  ?= $(BUILD_DIR)/final/$(DESIGN).def
TECH_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
MACRO_LEFS   := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/, \
                    RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef)
CELL_LEF     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The grid is held to 60% of each limit, at the workload's activity raised
# by the factor that the zero-delay simulation leaves out: the lanes' toggle
# factor of 2.168 from make glitch (run 22, release 1.0's layout), the largest
# measured, rounded up and applied to every current. Release 1.2's layout
# gave 2.139 (run 33) and release 1.3's 2.109 (run 48).
CURRENT_SHARE   ?= 0.60
ACTIVITY_FACTOR ?= 2.17

.PHONY: power-fast

power-fast:
	@mkdir -p $(dir $(POWER_FAST_DIR))
	signoff run signoff/$(DESIGN).toml --only power,ir -j $(THREADS) -D power_corner=$(POWER_FAST_CORNER) \
	    --out $(POWER_FAST_DIR) 2>&1 | tee $(POWER_FAST_DIR).log
	@grep -q '^PASS  power' $(POWER_FAST_DIR).log && grep -q '^PASS  ir' $(POWER_FAST_DIR).log || \
	    { echo "power-fast: FAIL, see $(POWER_FAST_DIR).log"; exit 1; }

# One report for each folder of current files, named after the run
current-density:
	mkdir -p $(CHECKS_DIR)
	for dir in $(CURRENT_DIRS); do \
	    run=$$(basename $$(dirname $$dir)); \
	    python3 scripts/current_density.py --lef $(TECH_LEF) $(addprefix --macro-lef ,$(MACRO_LEFS)) \
	        --def $(CURRENT_DEF) $(foreach net,$(CURRENT_NETS),$$dir/$(net).current.csv) \
	        --share $(CURRENT_SHARE) --activity-factor $(ACTIVITY_FACTOR) \
	        --cell-lef $(CELL_LEF) --power-table $$(dirname $$dir)/power/instances.tsv \
	        --report $(CHECKS_DIR)/current_density_$$run.tsv || exit 1; \
	done

# ------------------------------------------------------------------
# A chip's route around and over the abstract
# ------------------------------------------------------------------

# The committed abstract in a die with a margin of about 100 um, its pins
# wired to top pins spread along the same edges, eight feed-throughs over
# the block on TopMetal2 and a TopMetal2 grid joined to the block's straps.
# Fails on an unrouted net, global route overflow, a router violation, an
# antenna violation or a block input that the antenna check does not read,
# a feed-through that leaves TopMetal2 over the block or a strap without a
# TopVia2 cut.
# CHIP_TRIAL_SHIFT moves the block off the chip's track grid (um across).
CHIP_TRIAL_DIR   ?= $(BUILD_DIR)/chip_trial
CHIP_TRIAL_LEF   ?= views/$(DESIGN).lef
CHIP_TRIAL_SHIFT ?= 0
# CHIP_TRIAL_CURE=0 routes without the router's antenna cure, to show the
# nets that a chip's route breaks the antenna rule on before any repair;
# the trial then fails on them.
CHIP_TRIAL_CURE  ?= 1

.PHONY: chip-trial

chip-trial:
	rm -rf $(CHIP_TRIAL_DIR)
	mkdir -p $(CHIP_TRIAL_DIR)
	TRIAL_DIR=$(CHIP_TRIAL_DIR) TRIAL_LEF=$(CHIP_TRIAL_LEF) TRIAL_SHIFT=$(CHIP_TRIAL_SHIFT) THREADS=$(THREADS) \
	    TRIAL_ROUTE_ARGS="$(if $(filter 0,$(CHIP_TRIAL_CURE)),$(ROUTE_NO_ANTENNA_CURE))" \
	    $(PNR) tests/chip/route_trial.tcl > $(CHIP_TRIAL_DIR)/route_trial.log 2>&1; \
	    status=$$?; grep '^route_trial:' $(CHIP_TRIAL_DIR)/route_trial.log; \
	    grep -q '^route_trial: PASS' $(CHIP_TRIAL_DIR)/route_trial.log && test $$status -eq 0 || \
	    { echo "chip-trial: FAIL, exit $$status, see $(CHIP_TRIAL_DIR)/route_trial.log"; exit 1; }

# Power by group of instances (spare cells, SRAMs, clock network, registers,
# repair buffers, logic) from the sign-off command's per-instance table of its
# power check; POWER_BASE names a second table, of another layout, to compare.
POWER_TABLE ?= build/signoff/$(DESIGN)/power/instances.tsv
POWER_BASE  ?=

.PHONY: power-groups

power-groups:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/power_groups.py $(POWER_BASE) $(POWER_TABLE) \
	    $(if $(POWER_BASE),--labels base this,--labels this) --out $(CHECKS_DIR)/power_groups.txt

# ------------------------------------------------------------------
# Bench runs outside sign-off: calibration limit and two core resets
# ------------------------------------------------------------------

# cal-full takes 65,537 shots, about 15 million core cycles, which is past
# the time that sign-off allows the bench, so it runs as a part of CI of
# its own.
# core-reset-twice: a second core reset lands in the tail of the first
# one's reset flag handshake, and a write to LAG_SHIFT ends in one of the
# first nine ring cycles after it: 22,140 cases, about three minutes. The
# crossing of releases 1.0 to 1.2 failed it (run 40); the flag hold of
# release 1.3 passes it (run 43).
# core-reset-rule: the same with every reset held for two ring_clk periods
# or more, the rule that the integration notes give for releases 1.0 to
# 1.2, at every second gap: 9,360 cases.
# ring-reset-twice: a second ring reset lands in the tail of the first
# one's reset flag handshake, with or without a write in flight at the
# first, and a write to LAG_SHIFT ends in one of the first 14 ring cycles
# after the second: 14,000 cases, about two minutes.
# Each runs the bench run of its name on the RTL, in a folder of its own.
BENCH_RUNS := cal-full core-reset-twice core-reset-rule ring-reset-twice

.PHONY: $(BENCH_RUNS)

$(BENCH_RUNS):
	rm -rf $(CHECKS_DIR)/$(subst -,_,$@)
	mkdir -p $(CHECKS_DIR)/$(subst -,_,$@)
	printf '%s\n' -DFUNCTIONAL $(foreach model,$(KIT_MODELS),$(call sim_library,$(model))) \
	    +incdir+tb $(RTL) model/tmu_model_pkg.sv tb/tmu_tb.sv +test=$(subst -,_,$@) \
	    > $(CHECKS_DIR)/$(subst -,_,$@)/sim.f
	$(call sim_run,tmu_tb,$(CHECKS_DIR)/$(subst -,_,$@)/sim.f) > $(CHECKS_DIR)/$(subst -,_,$@)/sim.log 2>&1; \
	    status=$$?; \
	    grep -E '^(SUM_N|FIGURE|$(subst -,_,$@)|run $(subst -,_,$@)|BENCH)' $(CHECKS_DIR)/$(subst -,_,$@)/sim.log; \
	    if [ $$status -ne 0 ]; then \
	        echo "$@: FAIL, simulator exit $$status, see $(CHECKS_DIR)/$(subst -,_,$@)/sim.log"; exit 1; fi; \
	    grep -q '^BENCH PASS' $(CHECKS_DIR)/$(subst -,_,$@)/sim.log || \
	        { echo "$@: FAIL, no BENCH PASS in $(CHECKS_DIR)/$(subst -,_,$@)/sim.log"; exit 1; }; \
	    echo "$@: PASS"

# ------------------------------------------------------------------
# Hand-off views against the block
# ------------------------------------------------------------------

# Each mode's model of each corner is timed in a wrapper with that mode's
# budgets and compared, port group by port group and clock by clock, with
# the routed block timed flat. VIEW_MODELS_DIR can point the check at other
# copies of the models.
VIEWS_CHECK_DIR ?= $(CHECKS_DIR)/views
VIEW_MODELS_DIR ?= $(VIEWS_DIR)
VIEW_MODES      := func shift

.PHONY: check-views

check-views: views
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	for mode in $(VIEW_MODES); do \
	    for corner in slow fast; do \
	        model=$(DESIGN)_$$corner.lib; \
	        test $$mode = func || model=$(DESIGN)_$${mode}_$$corner.lib; \
	        VIEW_SOURCE=block VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_TIMING_DIR=$(VIEWS_CHECK_DIR) \
	            $(PNR) scripts/view_timing.tcl > $(VIEWS_CHECK_DIR)/block_$${mode}_$$corner.log 2>&1 || exit 1; \
	        VIEW_SOURCE=model VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_TIMING_DIR=$(VIEWS_CHECK_DIR) \
	            VIEW_MODEL=$(VIEW_MODELS_DIR)/$$model \
	            $(PNR) scripts/view_timing.tcl > $(VIEWS_CHECK_DIR)/model_$${mode}_$$corner.log 2>&1 || exit 1; \
	    done; \
	done
	$(PYTHON_EXE) scripts/check_views.py --lef $(VIEWS_DIR)/$(DESIGN).lef --timing $(VIEWS_CHECK_DIR) \
	    --models $(VIEW_MODELS_DIR) --modes $(VIEW_MODES) | tee $(VIEWS_CHECK_DIR)/check_views.log

# ------------------------------------------------------------------
# Glitch share of the switching activity
# ------------------------------------------------------------------

# The workload runs twice on the routed netlist, once without delays as
# sign-off's activity does and once with the typical corner's SDF, with
# glitch_dump as a second top that dumps the block over the window, and the
# toggles of every net of the block are counted over one window of core
# cycles. The default window is the third search of 512 lags over 512
# samples, from the cycle at which both frames are in to the cycle at which
# its result is presented. The sign-off extraction at the typical corner
# can replace the flow's own with GLITCH_SPEF.
GLITCH_DIR       ?= $(CHECKS_DIR)/glitch
GLITCH_NETLIST   ?= $(BUILD_DIR)/final/$(DESIGN).v
GLITCH_DEF       ?= $(BUILD_DIR)/final/$(DESIGN).def
GLITCH_SPEF      ?= $(BUILD_DIR)/final/$(DESIGN).spef
GLITCH_SDF       ?= $(GLITCH_DIR)/$(DESIGN)_typ.sdf
GLITCH_FROM      ?= 19107
GLITCH_TO        ?= 27478
GLITCH_PERIOD_NS ?= 6.45
GLITCH_THREADS   ?= 3
GLITCH_BENCH     := rtl/$(DESIGN)_pkg.sv $(GLITCH_NETLIST) model/tmu_model_pkg.sv +incdir+tb tb/tmu_tb.sv \
                    tests/cases/glitch_dump.sv +test=workload +seed=1
GLITCH_LIBERTY   := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lib/, \
                        sg13g2_stdcell_typ_1p20V_25C.lib \
                        RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                        RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib)

.PHONY: glitch glitch-zero glitch-timed

$(GLITCH_DIR)/$(DESIGN)_typ.sdf: $(GLITCH_DEF) $(GLITCH_SPEF) scripts/write_sdf.tcl scripts/routed_views.tcl
	mkdir -p $(@D)
	SDF_DEF=$(GLITCH_DEF) SDF_SPEF=$(GLITCH_SPEF) SDF_FILE=$@ THREADS=$(GLITCH_THREADS) \
	    $(PNR) scripts/write_sdf.tcl > $(GLITCH_DIR)/sdf.log 2>&1

$(GLITCH_DIR)/net_loads.tsv: $(GLITCH_DEF) $(GLITCH_SPEF) scripts/net_loads.tcl scripts/routed_views.tcl
	mkdir -p $(@D)
	SDF_DEF=$(GLITCH_DEF) SDF_SPEF=$(GLITCH_SPEF) NET_LOADS_FILE=$@ THREADS=$(GLITCH_THREADS) \
	    $(PNR) scripts/net_loads.tcl > $(GLITCH_DIR)/net_loads.log 2>&1

# Each run streams its dump through a FIFO into the counter, so that no
# dump of several GB is written. The two runs may go side by side (-j 2).
# $(call glitch_run,NAME,DEFINES,SIMULATOR FLAGS)
define glitch_run
	@test -f $(GLITCH_NETLIST) || { echo "glitch: $(GLITCH_NETLIST) missing"; exit 1; }
	rm -rf $(GLITCH_DIR)/$(1)
	mkdir -p $(GLITCH_DIR)/$(1)
	printf '%s\n' $(2) $(foreach model,$(KIT_MODELS),$(call sim_library,$(model))) $(GLITCH_BENCH) \
	    +dump_file=$(GLITCH_DIR)/$(1)/dump.vcd +dump_from=$(GLITCH_FROM) +dump_to=$(GLITCH_TO) \
	    > $(GLITCH_DIR)/$(1)/sim.f
	python3 scripts/count_toggles.py --vcd $(GLITCH_DIR)/$(1)/dump.vcd --scope tmu_tb.dut \
	    --out $(GLITCH_DIR)/$(1)/toggles.tsv --log $(GLITCH_DIR)/$(1)/sim.log \
	    --simulate "$(call sim_run,tmu_tb,$(GLITCH_DIR)/$(1)/sim.f) $(call sim_top,glitch_dump) $(3) \
	        $(call sim_threads,$(GLITCH_THREADS))"
endef

glitch-zero:
	$(call glitch_run,zero,-DFUNCTIONAL,$(SIM_GATE_FLAGS))

# The timed run leaves FUNCTIONAL undefined, because the SRAM models carry
# their delays and checks only without it.
glitch-timed: $(GLITCH_SDF)
	$(call glitch_run,timed,,$(call sim_sdf,tmu_tb.dut,$(GLITCH_SDF)) \
	    $(call sim_check_report,$(GLITCH_DIR)/timed/checks.tsv))
	$(call sim_sdf_summary,$(GLITCH_DIR)/timed/sim.log)
	@test -f $(GLITCH_DIR)/timed/checks.tsv || { echo "glitch: no timing check report"; exit 1; }
	@echo "glitch: $$(tail -n +2 $(GLITCH_DIR)/timed/checks.tsv | wc -l) timing check violations in the timed run"

glitch: glitch-zero glitch-timed $(GLITCH_DIR)/net_loads.tsv
	python3 scripts/glitch_report.py --zero $(GLITCH_DIR)/zero/toggles.tsv --timed $(GLITCH_DIR)/timed/toggles.tsv \
	    --loads $(GLITCH_DIR)/net_loads.tsv --liberty $(GLITCH_LIBERTY) --period-ns $(GLITCH_PERIOD_NS) \
	    --report $(GLITCH_DIR)/glitch_report.txt

# The clock tree of the placed layout with spare cells taken away or
# changed, one tree a variant of tests/cts/spare_trace.txt, three at a
# time: explains the tree's size with spare cells (runs 35 and 39). Reads the
# placement stage and changes no build file.
CTS_TRACE_DIR ?= $(BUILD_DIR)/cts_trace
CTS_TRACE_THREADS ?= 4
CTS_TRACE_JOBS ?= 3

.PHONY: cts-spare-trace

cts-spare-trace: $(call stamp,place)
	rm -rf $(CTS_TRACE_DIR)
	mkdir -p $(CTS_TRACE_DIR)
	grep -v '^#' tests/cts/spare_trace.txt | xargs -P $(CTS_TRACE_JOBS) -L 1 sh -c \
	    'TRACE_NAME=$$0 TRACE_DROP=$$1 TRACE_CHANGE=$$2 TRACE_HOW=$$3 TRACE_OPTIONS="$$4" \
	     THREADS=$(CTS_TRACE_THREADS) $(PNR) tests/cts/spare_trace.tcl > $(CTS_TRACE_DIR)/$$0.log 2>&1'
	@status=0; for name in $$(grep -v '^#' tests/cts/spare_trace.txt | cut -d' ' -f1); do \
	    grep -h '^spare_trace:' $(CTS_TRACE_DIR)/$$name.log || \
	    { echo "cts-spare-trace: $$name gave no figures, see $(CTS_TRACE_DIR)/$$name.log"; status=1; }; \
	done; exit $$status

# Formal proofs that mutants 15, 21, 93 and 109 change no output and that
# mutant 112 gives the sequencer's outputs one cycle late, with a control
# for each that must fail, and traces in which mutants 7 and 112 change an
# output (tests/formal/README.rst). Reads only the RTL; about 9 minutes with
# four proofs at a time.
PROOF_DIR  ?= $(BUILD_DIR)/formal
PROOF_JOBS ?= $(THREADS)

.PHONY: mutant-proofs

mutant-proofs:
	python3 tests/formal/mutant_proofs.py --out $(PROOF_DIR) --jobs $(PROOF_JOBS)

# Formal proof that ring accesses around core and ring resets meet the
# interface, on the RTL, on mutant 7, on a crossing with its ring side's
# acknowledge synchronizer unreset and on one without the ring's reset
# flag, with controls and reached cases that must fail
# (tests/formal/README.rst). Reads only the RTL. The two proofs with the
# checks of the bytes take 7 to 9 minutes each at four jobs, so each proof
# may run 30 minutes before it counts as failed.
RESET_PROOF_TIMEOUT ?= 1800

.PHONY: reset-proofs

reset-proofs:
	python3 tests/formal/reset_proofs.py --out $(PROOF_DIR) --jobs $(PROOF_JOBS) --timeout $(RESET_PROOF_TIMEOUT)
