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

# Bench and package files of the design description
SIM_BENCH_FILES = $(shell $(call SIM_JSON,print(" ".join(d["bench"]["files"]))))
SIM_PACKAGES    = $(shell $(call SIM_JSON,print(" ".join(f for f in d["files"] if f.endswith("_pkg.sv")))))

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
XCHECK_BENCH ?= tb/reset_xcheck_tb.sv

sim-xcheck: $(SIM)/rtl.f
	@set -o pipefail; \
	$(POPPY) sim $(SIM_OPTIONS) -f $(SIM)/rtl.f $(XCHECK_BENCH) --top reset_xcheck_tb \
	    2>&1 | $(SIM_FILTER) > $(SIM)/reset_xcheck.log && grep -q '^XCHECK PASS' $(SIM)/reset_xcheck.log \
	    && echo "pass  reset_xcheck" \
	    || { grep -v warning $(SIM)/reset_xcheck.log | tail -20; echo "FAIL  reset_xcheck"; exit 1; }

# The same check with the resets never asserted must fail
sim-xcheck-fault: $(SIM)/rtl.f
	@$(POPPY) sim $(SIM_OPTIONS) -f $(SIM)/rtl.f $(XCHECK_BENCH) --top reset_xcheck_tb +skip_reset \
	    2>&1 | $(SIM_FILTER) > $(SIM)/reset_xcheck_fault.log; \
	if grep -q '^XCHECK FAIL' $(SIM)/reset_xcheck_fault.log; then \
	    echo "pass  reset_xcheck fails without reset: $$(grep '^XCHECK FAIL' $(SIM)/reset_xcheck_fault.log)"; \
	else \
	    echo "FAIL  reset_xcheck passed without reset"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# STATUS[2] latency over the clock phase, at the design's two periods
# ----------------------------------------------------------------------------
LATENCY_BENCH     ?= tb/status_latency_tb.sv
SIM_APB_PERIOD     = $(shell $(call SIM_JSON,print([c["period_ns"] for c in d["clocks"] if c["port"] == "apb_pclk"][0])))
LATENCY_BENCH_RUN  = $(LATENCY_BENCH) --top status_latency_tb \
                     +sym_period_ns=$(SIM_PERIOD) +apb_period_ns=$(SIM_APB_PERIOD)
LATENCY_RUN        = $(POPPY) sim $(SIM_OPTIONS) -f $(SIM)/rtl.f $(LATENCY_BENCH_RUN)

.PHONY: sim-status-latency sim-status-latency-fails

sim-status-latency: $(SIM)/rtl.f
	@set -o pipefail; \
	$(LATENCY_RUN) 2>&1 | $(SIM_FILTER) > $(SIM)/status_latency.log; \
	status=$$?; \
	summary=$$(grep '^STATUS_LATENCY' $(SIM)/status_latency.log); \
	if [ $$status -eq 0 ] && [ "$$(echo "$$summary" | wc -l)" -eq 1 ] && echo "$$summary" | grep -q '^STATUS_LATENCY PASS'; then \
	    echo "pass  $$summary"; \
	else \
	    grep -v warning $(SIM)/status_latency.log | tail -20; \
	    echo "FAIL  status_latency (see $(SIM)/status_latency.log)"; exit 1; \
	fi

# The stated enable figures one cycle late and the disable bounds two
# cycles early must both be reported as misses
sim-status-latency-fails: $(SIM)/rtl.f
	@set -o pipefail; \
	$(LATENCY_RUN) +rise_shift=1 +fall_shift=-2 2>&1 | $(SIM_FILTER) > $(SIM)/status_latency_fails.log; \
	status=$$?; \
	summary=$$(grep '^STATUS_LATENCY' $(SIM)/status_latency_fails.log); \
	if [ $$status -ne 0 ] && echo "$$summary" | grep -q '^STATUS_LATENCY FAIL .*missed: enable disable$$'; then \
	    echo "pass  status_latency fails on shifted figures: $$summary"; \
	else \
	    echo "FAIL  status_latency did not fail on shifted figures (see $(SIM)/status_latency_fails.log)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Port clock assertions against a gate held open
# ----------------------------------------------------------------------------
# A copy of the RTL with the store's read port gates held open must stop
# the workload run on the assertion that guards those edges.
GATE_FAULT := $(SIM)/gate_fault

# RTL folder of the design description, copied and patched
SIM_RTL_DIR = $(shell $(call SIM_JSON,import os; print(os.path.commonpath(d["files"]))))

.PHONY: sim-gate-fault
sim-gate-fault: $(SIM)/bench.f
	@rm -rf $(GATE_FAULT) && mkdir -p $(GATE_FAULT)
	@cp -r $(SIM_RTL_DIR) $(GATE_FAULT)/rtl
	@patch -s -d $(GATE_FAULT) -p1 < tests/cases/read_gate_open.patch
	@sed 's|^$(SIM_RTL_DIR)/|$(GATE_FAULT)/rtl/|' $(SIM)/bench.f > $(GATE_FAULT)/bench.f
	@$(POPPY) sim $(SIM_OPTIONS) -f $(GATE_FAULT)/bench.f --top $(SIM_TOP) +test=workload +seed=1 +period_ns=$(SIM_PERIOD) \
	    2>&1 | $(SIM_FILTER) > $(GATE_FAULT)/bench.log; \
	if grep -q 'segment_store.sv:[0-9]*: \[ProcAssertFail\]' $(GATE_FAULT)/bench.log; then \
	    echo "pass  port clock assertion fires with the read gates held open: $$(grep -c ProcAssertFail $(GATE_FAULT)/bench.log) failures"; \
	else \
	    echo "FAIL  port clock assertion did not fire with the read gates held open"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# ID register read, on the RTL and on an older release
# ----------------------------------------------------------------------------
# stop_stalled is the shortest run of the bench that reads the ID register,
# once after an APB reset. reset_apb reads it too, at its start, but runs
# six times as many cycles.
ID_RUN             ?= stop_stalled
ID_OLD_NETLIST     ?= $(SYNTH)/$(DESIGN_TOP).v
ID_OLD_DESIGN_JSON ?= design.json
ID_OLD_VALUE       ?= 46444101

# The ID value that the bench expects, in the simulator's lower case
ID_BENCH_VALUE = $(shell sed -n "s/.*localparam .* ID_VALUE *= *32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(SIM_BENCH_FILES) \
                     | tr -d _ | tr A-F a-f)

.PHONY: sim-id sim-id-fails sim-status-latency-id-fails

sim-id: $(SIM)/bench.f
	@set -o pipefail; \
	$(POPPY) sim $(SIM_OPTIONS) -f $(SIM)/bench.f --top $(SIM_TOP) +test=$(ID_RUN) +seed=1 +period_ns=$(SIM_PERIOD) \
	    2>&1 | $(SIM_FILTER) > $(SIM)/id_rtl.log; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $(SIM)/id_rtl.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "pass  ID read, run $(ID_RUN) on the RTL"; \
	else \
	    grep -v warning $(SIM)/id_rtl.log | tail -20; \
	    echo "FAIL  ID read, run $(ID_RUN) on the RTL (see $(SIM)/id_rtl.log)"; exit 1; \
	fi

# The older netlist runs from X in place of the RTL. Its run must end in
# BENCH FAIL with every failed check an ID read of the older value; a
# crash, a time-out or any other failed check is not this failure.
sim-id-fails: $(SIM)/bench.f
	@test -f "$(ID_OLD_NETLIST)" || { echo "FAIL  ID read: no netlist $(ID_OLD_NETLIST)"; exit 1; }
	@test "$(words $(ID_BENCH_VALUE))" = 1 || \
	    { echo "FAIL  ID read: no single ID_VALUE in $(SIM_BENCH_FILES)"; exit 1; }
	@set -o pipefail; \
	log=$(SIM)/id_old_netlist.log; \
	$(POPPY) sim $(SIM_OPTIONS) -nospecify $(SIM_PACKAGES) $(ID_OLD_NETLIST) $(SIM_BENCH_FILES) --top $(SIM_TOP) \
	    +test=$(ID_RUN) +seed=1 +period_ns=$(SIM_PERIOD) 2>&1 | $(SIM_FILTER) > $$log; \
	status=$$?; \
	reads=$$(grep -c 'APB read at 00: $(ID_OLD_VALUE), expected $(ID_BENCH_VALUE)$$' $$log); \
	errors=$$(grep -v warning $$log | grep -c -i -E 'error|fatal'); \
	checks=$$(sed -n 's/^run $(ID_RUN): .* \([0-9][0-9]*\) failed checks$$/\1/p' $$log); \
	if [ $$status -ne 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH FAIL" ] && [ $$reads -gt 0 ] \
	        && [ $$errors -eq $$reads ] && [ "$$checks" = "$$reads" ]; then \
	    echo "pass  ID read fails on $(ID_OLD_NETLIST): $$reads of 0x$(ID_OLD_VALUE), expected 0x$(ID_BENCH_VALUE)"; \
	else \
	    grep -v warning $$log | tail -20; \
	    echo "FAIL  ID read on $(ID_OLD_NETLIST): $$reads ID failures, $$errors errors, $${checks:-no} failed checks" \
	        "(see $$log)"; exit 1; \
	fi

# The latency bench on the older release's RTL must miss its ID read alone
$(SIM)/id_old_rtl.f: $(ID_OLD_DESIGN_JSON)
	@mkdir -p $(SIM)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

sim-status-latency-id-fails: $(SIM)/id_old_rtl.f
	@set -o pipefail; \
	log=$(SIM)/status_latency_id.log; \
	$(POPPY) sim $(SIM_OPTIONS) -f $(SIM)/id_old_rtl.f $(LATENCY_BENCH_RUN) 2>&1 | $(SIM_FILTER) > $$log; \
	status=$$?; \
	summary=$$(grep '^STATUS_LATENCY' $$log); \
	reads=$$(grep -c 'ID reads 0x$(ID_OLD_VALUE)$$' $$log); \
	errors=$$(grep -v warning $$log | grep -c -i -E 'error|fatal'); \
	if [ $$status -ne 0 ] && [ "$$(echo "$$summary" | wc -l)" -eq 1 ] \
	        && echo "$$summary" | grep -q '^STATUS_LATENCY FAIL .*missed: checks$$' \
	        && [ $$reads -eq 1 ] && [ $$errors -eq 1 ]; then \
	    echo "pass  status_latency fails on $(ID_OLD_DESIGN_JSON)'s RTL at the ID read alone"; \
	else \
	    grep -v warning $$log | tail -20; \
	    echo "FAIL  status_latency on $(ID_OLD_DESIGN_JSON)'s RTL: $$reads ID failures, $$errors errors (see $$log)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Status handshake across single-domain reset pulses
# ----------------------------------------------------------------------------
# The bench sets its own clocks, since every APB period must drift against
# its symbol period. It pulses sym_rst_n alone and apb_presetn alone, and its
# summary line gives the misses after each kind of pulse by kind. The older
# RTL is release 2.3's copy by default, as in the top Makefile. Release 2.1's
# and 2.2's RTL also miss after pulses of sym_rst_n, which the fails target
# does not take as the expected failure.
STATUS_RESET_BENCH    ?= tb/status_reset_tb.sv
STATUS_RESET_OLD_JSON ?= build/r23/design.json
STATUS_RESET_RUN       = $(POPPY) sim $(SIM_OPTIONS) -f $(1) $(STATUS_RESET_BENCH) --top status_reset_tb

# Trials and misses by kind after one kind of pulse, as six numbers:
# trials, spacing, copy word, read, age, other
STATUS_RESET_GROUP = sed -n -E 's/^STATUS_RESET (PASS|FAIL) .* $(1) pulses trials ([0-9]+), missed [0-9]+, skipped [0-9]+, copies [0-9]+, misses [0-9]+ \(spacing ([0-9]+), copy word ([0-9]+), read ([0-9]+), age ([0-9]+), other ([0-9]+)\), .*/\2 \3 \4 \5 \6 \7/p'

.PHONY: sim-status-reset sim-status-reset-fails

sim-status-reset: $(SIM)/rtl.f
	@set -o pipefail; \
	log=$(SIM)/status_reset.log; \
	$(call STATUS_RESET_RUN,$(SIM)/rtl.f) 2>&1 | $(SIM_FILTER) > $$log; \
	status=$$?; \
	summary=$$(grep '^STATUS_RESET' $$log); \
	read -r symbol_trials symbol_misses <<< "$$(echo "$$summary" | $(call STATUS_RESET_GROUP,sym_rst_n))"; \
	read -r apb_trials apb_misses <<< "$$(echo "$$summary" | $(call STATUS_RESET_GROUP,apb_presetn))"; \
	if [ $$status -eq 0 ] && [ "$$(echo "$$summary" | wc -l)" -eq 1 ] && echo "$$summary" | grep -q '^STATUS_RESET PASS misses 0, ' \
	        && [ "$${symbol_trials:-0}" -gt 0 ] && [ "$$symbol_misses" = "0 0 0 0 0" ] \
	        && [ "$${apb_trials:-0}" -gt 0 ] && [ "$$apb_misses" = "0 0 0 0 0" ]; then \
	    echo "pass  $$summary"; \
	else \
	    grep -v warning $$log | tail -20; \
	    echo "FAIL  status_reset (see $$log)"; exit 1; \
	fi

# On release 2.3's RTL a pulse of apb_presetn alone resets only the APB half
# of the handshake, and with a symbol clock slower than the APB clock the two
# halves can end one transfer apart. The run must end in STATUS_RESET FAIL
# with spacing misses after those pulses and no miss at all after pulses of
# sym_rst_n, which release 2.3 mended. Age misses after apb_presetn pulses
# come from the same fault: the symbol half keeps the word that was in flight
# when the reset fell, and the first copy after the reset takes it, older
# than the bound. Copy word and read misses are not expected. In simulation
# without delays a copy takes the word of the last reload before its edge,
# however close, and none was seen on release 2.3's RTL. The status copy and
# the bus are reset by the APB domain's own reset in both releases, so a read
# miss is not this fault. A miss of the other kind is a fault of the bench,
# and a crash, a time-out or a missing or repeated summary is not this
# failure either. The file list is written on every run, so that it always
# follows STATUS_RESET_OLD_JSON.
sim-status-reset-fails: $(STATUS_RESET_OLD_JSON)
	@mkdir -p $(SIM)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $(SIM)/status_reset_old_rtl.f
	@set -o pipefail; \
	log=$(SIM)/status_reset_fails.log; \
	$(call STATUS_RESET_RUN,$(SIM)/status_reset_old_rtl.f) 2>&1 | $(SIM_FILTER) > $$log; \
	status=$$?; \
	summary=$$(grep '^STATUS_RESET' $$log); \
	read -r symbol_trials symbol_misses <<< "$$(echo "$$summary" | $(call STATUS_RESET_GROUP,sym_rst_n))"; \
	read -r apb_trials spacing copy_word reads age other <<< "$$(echo "$$summary" | $(call STATUS_RESET_GROUP,apb_presetn))"; \
	if [ $$status -ne 0 ] && [ "$$(echo "$$summary" | wc -l)" -eq 1 ] && echo "$$summary" | grep -q '^STATUS_RESET FAIL misses [1-9]' \
	        && [ "$${symbol_trials:-0}" -gt 0 ] && [ "$$symbol_misses" = "0 0 0 0 0" ] \
	        && [ "$${apb_trials:-0}" -gt 0 ] && [ "$${spacing:-0}" -gt 0 ] \
	        && [ "$$copy_word" = 0 ] && [ "$$reads" = 0 ] && [ "$$other" = 0 ]; then \
	    echo "pass  status_reset fails on $(STATUS_RESET_OLD_JSON)'s RTL: $$summary"; \
	else \
	    grep -v warning $$log | tail -20; \
	    echo "FAIL  status_reset did not fail on $(STATUS_RESET_OLD_JSON)'s RTL with spacing misses after apb_presetn pulses alone (see $$log)"; exit 1; \
	fi
