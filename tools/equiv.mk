# ------------------------------------------------------------------
# equiv.mk   equivalence of a layout netlist to the RTL
# ------------------------------------------------------------------

# Reference writer of the synthesis tool
EQUIV_REF = gatesyn ref

EQUIV_STAGE    ?= place
EQUIV_DIR      ?= $(BUILD_DIR)/equiv
EQUIV_BUDGET_S ?= 900
EQUIV_LIBERTY  := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lib/, \
                      sg13g2_stdcell_slow_1p08V_125C.lib \
                      RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                      RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib)

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIBERTY_LIST := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(EQUIV_LIBERTY),'$(lib)'))

.PHONY: equiv

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both designs lose them; scan_en is held low by the job.
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below.
equiv: $(BUILD_DIR)/$(EQUIV_STAGE)/$(DESIGN).odb design.json $(RTL) tools/equiv.mk tools/equiv_job.yaml scripts/write_netlist.tcl
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1
	LAYOUT_DB=$< NETLIST=$(EQUIV_DIR)/in/net.v REMOVE_PORTS='scan_out*' \
	    $(PNR) scripts/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equiv: $(EQUIV_STAGE) netlist against the RTL, $(EQUIV_BUDGET_S) s budget"
	@cd "$$(realpath $(EQUIV_DIR))" && { $(EQUIV) job.yaml > run.log 2>&1; status=$$?; } ; \
	    grep -h 'Verdict' run.log | tail -n 1 ; \
	    case $$status in \
	        0) echo "equiv: equivalent" ;; \
	        2) echo "equiv: no answer within the budget (exit 2), see $(EQUIV_DIR)/run.log" ; exit 1 ;; \
	        *) echo "equiv: failed with exit $$status, see $(EQUIV_DIR)/run.log" ; exit 1 ;; \
	    esac
