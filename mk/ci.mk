# ------------------------------------------------------------------
# ci.mk   checks run on every landing
# ------------------------------------------------------------------

include tools/equiv.mk

SIGNOFF_CONFIG    := signoff/$(DESIGN).toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

# Last stage of the flow in CI. The finish stage saves into final/.
CI_FLOW_STAGE ?= finish

# The final global route leaves 4 tracks of overflow beside u_cap_bank3
# (signoff/pending), which the router clears with no violation. More fails.
CI_MAX_OVERFLOW ?= 4
CI_LAYOUT     := $(BUILD_DIR)/$(patsubst finish,final,$(CI_FLOW_STAGE))
CI_PLACED     := $(BUILD_DIR)/place/$(DESIGN).def
CI_LOG_DIR    := $(BUILD_DIR)/ci

CI_PARTS := signoff proofs cal_full resets interface interp_table flow flow_results early floorplan equiv eco chip
CI_MAKE  := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: ci ci_tools $(addprefix ci_,$(CI_PARTS))

# ------------------------------------------------------------------
# All parts
# ------------------------------------------------------------------

# Every part runs even after one fails, so that each landing reports all of
# them with their times; any failure fails the run.
ci:
	@mkdir -p $(CI_LOG_DIR)
	@: > $(CI_LOG_DIR)/times.txt
	@rm -f $(CI_LOG_DIR)/result.txt
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	    echo "ci: $$part"; \
	    start=$$(date +%s); \
	    if $(CI_MAKE) ci_$$part; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-4s  %-14s %6d s\n' $$result $$part $$(($$(date +%s) - start)) >> $(CI_LOG_DIR)/times.txt; \
	done; \
	echo; \
	cat $(CI_LOG_DIR)/times.txt; \
	echo "$$passed passed, $$failed failed" | tee $(CI_LOG_DIR)/result.txt; \
	test $$failed -eq 0

# Commands that the machine image provides
ci_tools:
	@missing=0; \
	for tool in $(sort $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)) \
	            $(firstword $(EQUIV_REF)) openroad signoff python3 sby yosys yices-smt2); do \
	    if command -v $$tool > /dev/null; then echo "ci: $$tool at $$(command -v $$tool)"; \
	    else echo "ci: $$tool is not on PATH; it comes with the machine image and can't be installed"; missing=1; fi; \
	done; \
	if [ ! -d "$(FLOW_HOME)/platforms/ihp-sg13g2" ]; then \
	    echo "ci: no ihp-sg13g2 platform under FLOW_HOME ($(FLOW_HOME))"; missing=1; \
	fi; \
	test $$missing -eq 0

# ------------------------------------------------------------------
# Parts
# ------------------------------------------------------------------

ci_signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS)

ci_proofs:
	$(CI_MAKE) mutant-proofs
	$(CI_MAKE) reset-proofs

# The calibration bench at its shot limit, too long for sign-off's bench
ci_cal_full:
	$(CI_MAKE) cal-full

# Two resets of one domain close together, and the core's under the rule
# of the integration notes for releases 1.0 to 1.2
ci_resets:
	$(CI_MAKE) core-reset-twice
	$(CI_MAKE) core-reset-rule
	$(CI_MAKE) ring-reset-twice

# The Interface's edges of commits, takes and snapshots
ci_interface:
	$(CI_MAKE) interface-edges

ci_interp_table:
	python3 scripts/gen_interp_table.py --check

ci_flow:
	$(CI_MAKE) $(CI_FLOW_STAGE) MAX_OVERFLOW=$(CI_MAX_OVERFLOW)

ci_flow_results:
	python3 scripts/check_flow.py --build $(BUILD_DIR) --through $(notdir $(CI_LAYOUT))

ci_early:
	@mkdir -p $(CI_LOG_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) 2>&1 | tee $(CI_LOG_DIR)/early.log
	! grep -q 'SIGNOFF FAIL' $(CI_LOG_DIR)/early.log

ci_floorplan:
	python3 scripts/check_floorplan.py --def $(CI_LAYOUT)/$(DESIGN).def \
	    --floorplan $(BUILD_DIR)/floorplan/$(DESIGN).def --chains $(BUILD_DIR)/place/scan_chains.txt

# The layout must exist already, so that a failed flow is not run again here
ci_equiv:
	@test -f $(CI_LAYOUT)/$(DESIGN).odb || { echo "ci: $(CI_LAYOUT)/$(DESIGN).odb missing"; exit 1; }
	$(CI_MAKE) equiv EQUIV_STAGE=$(notdir $(CI_LAYOUT))

# The ECO dry run on the spare cells: the patched bench, the metal-only
# stage on the finished layout, and the frozen and equivalence checks
ci_eco:
	@test -f $(CI_LAYOUT)/$(DESIGN).odb || { echo "ci: $(CI_LAYOUT)/$(DESIGN).odb missing"; exit 1; }
	$(CI_MAKE) eco-bench eco-synth eco-layout
	@mkdir -p $(CI_LOG_DIR)
	signoff run signoff/$(DESIGN)_eco.toml --only frozen,equiv --out $(ECO_DIR)/signoff 2>&1 \
	    | tee $(CI_LOG_DIR)/eco_signoff.log
	grep -q '^PASS  frozen' $(CI_LOG_DIR)/eco_signoff.log
	grep -q '^PASS  equiv' $(CI_LOG_DIR)/eco_signoff.log

# A chip's route around and over the committed abstract
ci_chip:
	$(CI_MAKE) chip-trial
