# ------------------------------------------------------------------
# eco.mk   patched sources and netlist of the ECO dry run
# ------------------------------------------------------------------

# The dry run is a flow variant with a build folder of its own
ECO_DIR     := $(BUILD_DIR)_eco
ECO_SRC     := $(ECO_DIR)/src
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_DESIGN  := tests/eco/design.json
ECO_PATCHES := tests/eco/rtl.patch tests/eco/model.patch tests/eco/tb.patch

# Paths in the ECO design file, as written for the default build folder
ECO_PREFIX  := build/$(DESIGN)_eco/src/

.PHONY: eco-src eco-synth

# ------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------

# Each patch must apply exactly, with no fuzz and no offset, so that a
# change of the release sources under a patch stops the run.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	    echo "eco-src: $$patch_file"; \
	    patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch -r - < $$patch_file \
	        > $(ECO_DIR)/patch.log 2>&1; \
	    status=$$?; \
	    cat $(ECO_DIR)/patch.log; \
	    if [ $$status -ne 0 ]; then echo "eco-src: FAIL, $$patch_file does not apply"; exit 1; fi; \
	    if grep -Eq 'offset|fuzz' $(ECO_DIR)/patch.log; then \
	        echo "eco-src: FAIL, $$patch_file applies only with an offset or fuzz"; exit 1; fi; \
	done
	rm -f $(ECO_DIR)/patch.log
	cd $(ECO_SRC) && find rtl model tb -type f | LC_ALL=C sort | xargs sha256sum > sources.sha256
	python3 scripts/check_eco_design.py --eco $(ECO_DESIGN) --prefix $(ECO_PREFIX) --src $(ECO_SRC)

# ------------------------------------------------------------------
# Synthesis of the patched sources
# ------------------------------------------------------------------

# Same script and constraints as the release's netlist, on the ECO design
# file's sources taken from the patched copy.
eco-synth: eco-src
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	python3 -c 'import json, sys; print("\n".join(sys.argv[2] + f[len(sys.argv[1]):] \
	    for f in json.load(open("$(ECO_DESIGN)"))["files"]))' $(ECO_PREFIX) $(ECO_SRC)/ > $(ECO_SYNTH)/rtl.f
	RTL_LIST=$(ECO_SYNTH)/rtl.f SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(ECO_SYNTH) $(SYNTH) 2>&1 | tee $(ECO_SYNTH)/synth.log
	@test -s $(ECO_SYNTH)/$(DESIGN).v || { echo "eco-synth: no $(ECO_SYNTH)/$(DESIGN).v"; exit 1; }

# ------------------------------------------------------------------
# Bench runs on the simulator
# ------------------------------------------------------------------

# Every run of the ECO design file, with the patched bench and model, on
# the RTL of ECO_RTL_DIR. ECO_RTL_DIR=rtl puts the release RTL under them,
# where the dry run's checks must fail.
ECO_RTL_DIR   ?= $(ECO_SRC)/rtl
ECO_BENCH_DIR ?= $(ECO_DIR)/bench
eco_rtl        = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))

.PHONY: eco-bench

eco-bench: eco-src
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))' \
	    > $(ECO_BENCH_DIR)/runs.txt
	@passed=0; failed=0; number=0; \
	while read -r plusargs; do \
	    number=$$((number + 1)); \
	    name=$$(printf 'run%02d' $$number); \
	    printf '%s\n' -DFUNCTIONAL $(foreach model,$(KIT_MODELS),$(call sim_library,$(model))) \
	        +incdir+$(ECO_SRC)/tb $(eco_rtl) $(ECO_SRC)/model/tmu_model_pkg.sv $(ECO_SRC)/tb/tmu_tb.sv \
	        $$plusargs > $(ECO_BENCH_DIR)/$$name.f; \
	    start=$$(date +%s); \
	    $(call sim_run,tmu_tb,$(ECO_BENCH_DIR)/$$name.f) > $(ECO_BENCH_DIR)/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(ECO_BENCH_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	        grep -E '^ERROR|^BENCH FAIL' $(ECO_BENCH_DIR)/$$name.log | head -n 5; \
	    fi; \
	    printf 'eco-bench: %-4s %-22s %4d s  %s\n' $$result "$$plusargs" $$(($$(date +%s) - start)) $$name.log; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# ------------------------------------------------------------------
# Metal-only change on the release layout
# ------------------------------------------------------------------

# The patch's gates go onto the spare cells of the finished release layout,
# and the variant's final views are written from the result by the
# release's own finish script.
ECO_PATCH := tests/eco/patch.tcl
ECO_ODB   := $(ECO_DIR)/eco/$(DESIGN).odb
ECO_FINAL := $(ECO_DIR)/final/$(DESIGN).odb
ECO_GDS   := $(ECO_DIR)/final/$(DESIGN).gds
ECO_LAYERS := $(ECO_DIR)/eco/reports/layers.rpt

.PHONY: eco-layout

eco-layout: $(ECO_FINAL) $(ECO_GDS) $(ECO_DIR)/final/$(DESIGN)_final.png $(ECO_LAYERS)

$(ECO_ODB): $(FINAL) $(ECO_PATCH) $(FLOW)/spare_eco.tcl $(FLOW)/db_state.tcl $(LAYOUT_COMMON)
	mkdir -p $(ECO_DIR)/grt $(@D)
	cp $(BUILD_DIR)/grt/summary.json $(ECO_DIR)/grt/summary.json
	ECO_START=$(FINAL) ECO_PATCH=$(ECO_PATCH) BUILD_DIR=$(ECO_DIR) $(PNR) $(FLOW)/spare_eco.tcl 2>&1 | tee $(@D)/eco.log

$(ECO_FINAL): $(ECO_ODB) $(FLOW)/finish.tcl
	mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) $(PNR) $(FLOW)/finish.tcl 2>&1 | tee $(@D)/finish.log

$(ECO_GDS): $(ECO_FINAL) $(FLOW)/merge_gds.py
	klayout -zz -rd layout_def=$(ECO_FINAL:.odb=.def) -rd layout_gds=$@ -r $(FLOW)/merge_gds.py 2>&1 | tee $(@D)/gds.log

# Routing and cut layers whose shapes the change added or removed, from the
# start and final DEF of the variant
$(ECO_LAYERS): $(ECO_FINAL) scripts/eco_layers.py
	python3 scripts/eco_layers.py $(FINAL:.odb=.def) $(ECO_FINAL:.odb=.def) --out $@

$(ECO_DIR)/final/$(DESIGN)_final.png: $(ECO_FINAL)
	LAYOUT_DEF=$(ECO_FINAL:.odb=.def) LAYOUT_IMAGE=$@ LAYOUT_WIRES=1 $(IMAGE) $(FLOW)/image.tcl > $(@D)/image.log 2>&1

# ------------------------------------------------------------------
# Sign-off of the dry run
# ------------------------------------------------------------------

# The whole sign-off command on the variant, with the patched design and
# the release layout as the frozen start
ECO_SIGNOFF_LOG := build/signoff/$(DESIGN)_eco.log

.PHONY: eco-signoff

eco-signoff:
	$(MAKE) --no-print-directory finish MAX_OVERFLOW=$(CI_MAX_OVERFLOW)
	$(MAKE) --no-print-directory eco-synth eco-layout
	@mkdir -p $(dir $(ECO_SIGNOFF_LOG))
	signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) 2>&1 | tee $(ECO_SIGNOFF_LOG)
	@grep -q '^SIGNOFF PASS' $(ECO_SIGNOFF_LOG)
