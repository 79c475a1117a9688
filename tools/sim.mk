# ============================================================================
# sim.mk  Poppy runs of the testbench and the reset X check
# ============================================================================

SHELL       := /bin/bash
POPPY       ?= poppy
SIM_THREADS ?= 4
PDK_ROOT    ?= /opt/pdk
BUILD       ?= build
DESIGN_JSON ?= design.json
SIM         := $(BUILD)/sim

# Kit models are read in place at run time
SIM_KIT     := $(PDK_ROOT)/sky130A/libs.ref
SIM_MODELS  := -v $(SIM_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
               -v $(SIM_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
               -v $(SIM_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=
SIM_OPTIONS := $(SIM_DEFINES) $(SIM_MODELS) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# The SRAM model reports every access; those lines are left out of the logs
SIM_FILTER  := grep -v -E '^ *[0-9]+ (Reading|Writing) '

SIM_JSON = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); $(1)' $(DESIGN_JSON)

# The symbol clock period of the design description, as sign-off passes it
SIM_PERIOD = $(shell $(call SIM_JSON,print([c["period_ns"] for c in d["clocks"] if c["port"] == "sym_clk"][0])))

.PHONY: sim sim-run sim-xcheck sim-xcheck-fault

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------
$(SIM)/rtl.f: $(DESIGN_JSON)
	@mkdir -p $(SIM)
	@$(call SIM_JSON,print("\n".join(d["files"])) ) > $@

$(SIM)/bench.f: $(DESIGN_JSON) $(SIM)/rtl.f
	@{ cat $(SIM)/rtl.f; $(call SIM_JSON,print("\n".join(d["bench"]["files"])) ); } > $@

# ----------------------------------------------------------------------------
# Testbench: every run of design.json, or one (TEST=name SEED=n)
# ----------------------------------------------------------------------------
SIM_TOP = $(shell $(call SIM_JSON,print(d["bench"]["top"])))

sim: $(SIM)/bench.f
	@set -o pipefail; failed=0; \
	while read -r arguments; do \
	    name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	    $(POPPY) sim $(SIM_OPTIONS) -f $(SIM)/bench.f --top $(SIM_TOP) $$arguments +period_ns=$(SIM_PERIOD) \
	        2>&1 | $(SIM_FILTER) > $(SIM)/$$name.log; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(SIM)/$$name.log | tail -1)" = "BENCH PASS" ]; then \
	        echo "pass  $$name"; \
	    else \
	        echo "FAIL  $$name (see $(SIM)/$$name.log)"; failed=1; \
	    fi; \
	done < <($(call SIM_JSON,print("\n".join(d["bench"]["plusargs"])) )); \
	exit $$failed

TEST ?= workload
SEED ?= 1

sim-run: $(SIM)/bench.f
	@set -o pipefail; \
	$(POPPY) sim $(SIM_OPTIONS) -f $(SIM)/bench.f --top $(SIM_TOP) +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD) \
	    2>&1 | $(SIM_FILTER) | tee $(SIM)/$(TEST).seed$(SEED).log | grep -v 'warning' ; \
	grep -q '^BENCH PASS' $(SIM)/$(TEST).seed$(SEED).log

# ----------------------------------------------------------------------------
# Reset X check: four states from an unknown start
# ----------------------------------------------------------------------------
sim-xcheck: $(SIM)/rtl.f
	@set -o pipefail; \
	$(POPPY) sim $(SIM_OPTIONS) -f $(SIM)/rtl.f tb/reset_xcheck_tb.sv --top reset_xcheck_tb \
	    2>&1 | $(SIM_FILTER) > $(SIM)/reset_xcheck.log && grep -q '^XCHECK PASS' $(SIM)/reset_xcheck.log \
	    && echo "pass  reset_xcheck" \
	    || { grep -v warning $(SIM)/reset_xcheck.log | tail -20; echo "FAIL  reset_xcheck"; exit 1; }

# The same check with the resets never asserted must fail
sim-xcheck-fault: $(SIM)/rtl.f
	@$(POPPY) sim $(SIM_OPTIONS) -f $(SIM)/rtl.f tb/reset_xcheck_tb.sv --top reset_xcheck_tb +skip_reset \
	    2>&1 | $(SIM_FILTER) > $(SIM)/reset_xcheck_fault.log; \
	if grep -q '^XCHECK FAIL' $(SIM)/reset_xcheck_fault.log; then \
	    echo "pass  reset_xcheck fails without reset: $$(grep '^XCHECK FAIL' $(SIM)/reset_xcheck_fault.log)"; \
	else \
	    echo "FAIL  reset_xcheck passed without reset"; exit 1; \
	fi
