# ------------------------------------------------------------------
# Makefile   synthesis and layout of the tmu block
# ------------------------------------------------------------------

include tools/tools.mk
include tools/layout.mk

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

DESIGN    := tmu
BUILD_DIR ?= build/$(DESIGN)
THREADS   ?= 8
export BUILD_DIR THREADS

FLOW      := flow/$(DESIGN)
FUNC_SDC  := constraints/$(DESIGN)_func.sdc
FLOW_SDC  := constraints/$(DESIGN)_flow.sdc
RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

IMAGE     := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

NETLIST   := $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD_DIR)/floorplan/$(DESIGN).odb
GRID      := $(BUILD_DIR)/pdn/$(DESIGN).odb
PLACED    := $(BUILD_DIR)/place/$(DESIGN).odb
PICTURE   := $(BUILD_DIR)/place/$(DESIGN)_place.png
TREE      := $(BUILD_DIR)/cts/$(DESIGN).odb
GLOBAL    := $(BUILD_DIR)/grt/$(DESIGN).odb
ROUTED    := $(BUILD_DIR)/route/$(DESIGN).odb
FINAL     := $(BUILD_DIR)/final/$(DESIGN).odb
FINAL_GDS := $(BUILD_DIR)/final/$(DESIGN).gds
FINAL_PNG := $(BUILD_DIR)/final/$(DESIGN)_final.png
SPARE_PNG := $(BUILD_DIR)/final/$(DESIGN)_spares.png
ECO       := $(BUILD_DIR)/eco/$(DESIGN).odb

.PHONY: synth floorplan pdn place cts grt route finish eco signoff clean FORCE

synth:     $(NETLIST)
floorplan: $(FLOORPLAN)
pdn:       $(GRID)
place:     $(PLACED) $(PICTURE)
cts:       $(TREE)
grt:       $(GLOBAL)
route:     $(ROUTED)
finish:    $(FINAL) $(FINAL_GDS) $(FINAL_PNG) $(SPARE_PNG)
eco:       $(ECO)

# ------------------------------------------------------------------
# Input checksums
# ------------------------------------------------------------------

# A stage's stamp holds the checksums of its own inputs after the stamp of
# the stage before it. It is rewritten only when that text changes, so a
# stage reruns on new contents and never on new dates alone, and a fresh
# checkout reuses a build folder that matches it.
stamp = $(BUILD_DIR)/$(1)/inputs.sha256

define write_stamp
	@mkdir -p $(@D)
	@cat $(filter %.sha256,$^) /dev/null > $@.new
	@sha256sum $(filter-out %.sha256 FORCE,$^) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

LAYOUT_COMMON := $(FLOW)/setup.tcl $(FLOW)/report.tcl $(FUNC_SDC) $(FLOW_SDC) tools/tools.mk

$(call stamp,synth): design.json $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(write_stamp)

$(call stamp,floorplan): $(call stamp,synth) $(LAYOUT_COMMON) $(FLOW)/floorplan.tcl $(FLOW)/pins.tcl \
		rtl/$(DESIGN)_pkg.sv FORCE
	$(write_stamp)

$(call stamp,pdn): $(call stamp,floorplan) $(LAYOUT_COMMON) $(FLOW)/pdn.tcl FORCE
	$(write_stamp)

$(call stamp,place): $(call stamp,pdn) $(LAYOUT_COMMON) $(FLOW)/place.tcl $(FLOW)/scan_replace.tcl \
		$(FLOW)/scan_stitch.tcl $(FLOW)/spares.tcl $(FLOW)/image.tcl FORCE
	$(write_stamp)

$(call stamp,cts): $(call stamp,place) $(LAYOUT_COMMON) $(FLOW)/cts.tcl tools/layout.mk FORCE
	$(write_stamp)

$(call stamp,grt): $(call stamp,cts) $(LAYOUT_COMMON) $(FLOW)/grt.tcl FORCE
	$(write_stamp)

$(call stamp,route): $(call stamp,grt) $(LAYOUT_COMMON) $(FLOW)/route.tcl FORCE
	$(write_stamp)

$(call stamp,eco): $(call stamp,route) $(LAYOUT_COMMON) $(FLOW)/eco.tcl $(FLOW)/db_state.tcl FORCE
	$(write_stamp)

$(call stamp,final): $(call stamp,eco) $(LAYOUT_COMMON) $(FLOW)/finish.tcl $(FLOW)/merge_gds.py \
		$(FLOW)/image.tcl FORCE
	$(write_stamp)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(NETLIST): $(call stamp,synth)
	mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(@D)/rtl.f
	RTL_LIST=$(@D)/rtl.f SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(@D) $(SYNTH) 2>&1 | tee $(@D)/synth.log

# ------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ------------------------------------------------------------------

$(FLOORPLAN): $(call stamp,floorplan) | $(NETLIST)
	$(PNR) $(FLOW)/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(GRID): $(call stamp,pdn) | $(FLOORPLAN)
	$(PNR) $(FLOW)/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(PLACED): $(call stamp,place) | $(GRID)
	$(PNR) $(FLOW)/place.tcl 2>&1 | tee $(@D)/place.log

$(PICTURE): $(PLACED) $(call stamp,place)
	LAYOUT_DEF=$(<:.odb=.def) LAYOUT_IMAGE=$@ $(IMAGE) $(FLOW)/image.tcl > $(@D)/image.log 2>&1

$(TREE): $(call stamp,cts) | $(PLACED)
	$(PNR) $(FLOW)/cts.tcl 2>&1 | tee $(@D)/cts.log

$(GLOBAL): $(call stamp,grt) | $(TREE)
	$(PNR) $(FLOW)/grt.tcl 2>&1 | tee $(@D)/grt.log

# Detailed routing takes most of the run, so it starts only from a global
# route whose overflow is at most MAX_OVERFLOW tracks.
MAX_OVERFLOW ?= 0

$(ROUTED): $(call stamp,route) | $(GLOBAL)
	python3 -c 'import json, sys; sys.exit(json.load(open("$(BUILD_DIR)/grt/summary.json"))["overflow"] > $(MAX_OVERFLOW))' \
		|| { echo "route: the global route overflows by more than $(MAX_OVERFLOW) tracks"; exit 1; }
	$(PNR) $(FLOW)/route.tcl 2>&1 | tee $(@D)/route.log

# ------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------

# Every build passes the routed database through the repair round. Where
# nothing fails, it is copied unchanged and the final views are the route's.
$(ECO): $(call stamp,eco) | $(ROUTED)
	$(PNR) $(FLOW)/eco.tcl 2>&1 | tee $(@D)/eco.log

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

$(FINAL): $(call stamp,final) | $(ECO)
	$(PNR) $(FLOW)/finish.tcl 2>&1 | tee $(@D)/finish.log

$(FINAL_GDS): $(FINAL) $(call stamp,final)
	klayout -zz -rd layout_def=$(FINAL:.odb=.def) -rd layout_gds=$@ -r $(FLOW)/merge_gds.py 2>&1 | tee $(@D)/gds.log

$(FINAL_PNG): $(FINAL) $(call stamp,final)
	LAYOUT_DEF=$(FINAL:.odb=.def) LAYOUT_IMAGE=$@ LAYOUT_WIRES=1 $(IMAGE) $(FLOW)/image.tcl > $(@D)/image.log 2>&1

$(SPARE_PNG): $(FINAL) $(call stamp,final)
	LAYOUT_DEF=$(FINAL:.odb=.def) LAYOUT_IMAGE=$@ LAYOUT_SPARES=1 $(IMAGE) $(FLOW)/image.tcl > $(@D)/spares_image.log 2>&1

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Everything chip integration takes from the finished block. The abstract,
# the constraints of each mode and the timing model of each mode and corner
# come from a session of their own. The func models keep the names that the
# releases gave them.
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS     := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _func.sdc _shift.sdc _slow.lib _fast.lib \
                 _shift_slow.lib _shift_fast.lib _slow.spef _fast.spef)

.PHONY: views

views: $(VIEWS)

$(call stamp,views): $(call stamp,final) $(LAYOUT_COMMON) $(FLOW)/views.tcl constraints/$(DESIGN)_views.sdc \
		constraints/$(DESIGN)_shift.sdc FORCE
	$(write_stamp)

$(VIEWS_DIR)/$(DESIGN).lef: $(call stamp,views) $(FINAL)
	VIEW=abstract $(PNR) $(FLOW)/views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(call stamp,views) $(FINAL)
	VIEW=$* $(PNR) $(FLOW)/views.tcl 2>&1 | tee $(VIEWS_DIR)/constraints_$*.log

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(call stamp,views) $(FINAL)
	VIEW=$* $(PNR) $(FLOW)/views.tcl 2>&1 | tee $(VIEWS_DIR)/timing_$*.log

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FINAL) | $(call stamp,views)
	cp $(BUILD_DIR)/final/$(DESIGN)_$*.spef $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS) | $(call stamp,views)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL) | $(call stamp,views)
	cp $(BUILD_DIR)/final/$(DESIGN).v $@

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The whole sign-off run on the finished layout, then the project's own
# checks of what the command does not judge. Every part runs, and any
# failure fails the target.
SIGNOFF_LOG := build/signoff/$(DESIGN).log

# SIGNOFF_FLAGS=--release runs the release bars, with nothing left open
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory finish MAX_OVERFLOW=$(CI_MAX_OVERFLOW)
	$(MAKE) --no-print-directory views
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@failed=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOG); \
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || failed=1; \
	for check in scan-shift xprop clock-report power-fast current-density check-views chip-trial \
	             core-reset-twice core-reset-rule ring-reset-twice; do \
	    $(MAKE) --no-print-directory $$check SCAN_SHIFT_STAGE=final CLOCK_REPORT_STAGE=final || failed=1; \
	done; \
	$(MAKE) --no-print-directory ci_floorplan || failed=1; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD_DIR)

include mk/checks.mk
include mk/ci.mk
include mk/eco.mk
include mk/power.mk
