# ============================================================================
# checks.mk  Port comparison, flop count and scan shift checks
# ============================================================================
# Included by the Makefile after its design, kit and build settings.

POPPY         ?= poppy
CHECK_THREADS := 4
PORTS         := $(BUILD)/ports

# ----------------------------------------------------------------------------
# Kit models and libraries
# ----------------------------------------------------------------------------
SKY130_REF    := $(PDK_ROOT)/sky130A/libs.ref
IHP_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_SRAM      := RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_SLOW_LIB  := $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Netlists run from X with zero-delay cell models and no specify blocks
SKY130_SIM    := -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
                 -v $(SKY130_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                 -v $(SKY130_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                 -v $(SKY130_REF)/sky130_sram_macros/verilog/$(SRAM).v
IHP_SIM       := -DFUNCTIONAL -nospecify \
                 -v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 -v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 -v $(IHP_REF)/sg13g2_sram/verilog/$(IHP_SRAM).v \
                 -v $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POPPY_RUN     := $(POPPY) sim --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# The sky130 SRAM model reports every access, and in shift mode every
# write that meets a read; those lines are left out of the logs.
MODEL_FILTER  := grep -v -E '^ *[0-9]+ (Reading|Writing|WARNING: Writing and reading) '

.PHONY: port-compare port-compare-fails flop-count flop-count-fails scan-shift scan-shift-fails scan-shift-routed

# ----------------------------------------------------------------------------
# Port comparison
# ----------------------------------------------------------------------------
# Both synthesized netlists run the same testbench runs; every cycle of
# each clock the outputs are traced, and the traces must be identical.
PORT_RUNS     ?= workload
PORT_SEED     ?= 1
PORT_RUN_LIST  = $(if $(filter all,$(PORT_RUNS)),$(shell python3 -c 'import json, sys; \
                     print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
                     $(DESIGN_JSON)),$(PORT_RUNS))
PORT_PACKAGES  = $(filter %_pkg.sv,$(RTL_FILES))
PORT_BENCH     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

# $(1) kit name, $(2) its simulation options, $(3) netlist, $(4) folder
define port_runs
	@for run in $(PORT_RUN_LIST); do \
	    mkdir -p $(4)/$$run; \
	    echo "port: $(1) netlist, run $$run"; \
	    $(POPPY_RUN) $(2) $(PORT_PACKAGES) $(3) $(PORT_BENCH) tb/port_trace_tb.sv \
	        --top port_trace_tb +test=$$run +seed=$(PORT_SEED) +period_ns=$(SIM_PERIOD) \
	        +sym_trace=$(4)/$$run/sym_trace.txt +apb_trace=$(4)/$$run/apb_trace.txt \
	        2>&1 | $(MODEL_FILTER) > $(4)/$$run/bench.log; \
	done
endef

port-compare: $(SYNTH)/$(DESIGN_TOP).v $(SYNTH_IHP)/$(DESIGN_TOP).v
	@rm -rf $(PORTS)/port
	$(call port_runs,sky130,$(SKY130_SIM),$(SYNTH)/$(DESIGN_TOP).v,$(PORTS)/port/sky130)
	$(call port_runs,ihp,$(IHP_SIM),$(SYNTH_IHP)/$(DESIGN_TOP).v,$(PORTS)/port/ihp)
	@tclsh checks/port_compare.tcl $(PORTS)/port/sky130 $(PORTS)/port/ihp $(PORT_RUN_LIST)

# A sky130 netlist with the faults of tests/cases/port_damage.txt must
# differ from the IHP netlist at the ports.
port-compare-fails: $(SYNTH)/$(DESIGN_TOP).v $(SYNTH_IHP)/$(DESIGN_TOP).v
	@rm -rf $(PORTS)/port_damaged && mkdir -p $(PORTS)/port_damaged
	@tclsh checks/netlist_damage.tcl $(SYNTH)/$(DESIGN_TOP).v tests/cases/port_damage.txt \
	    $(PORTS)/port_damaged/sky130.v
	$(call port_runs,sky130,$(SKY130_SIM),$(PORTS)/port_damaged/sky130.v,$(PORTS)/port_damaged/sky130)
	$(call port_runs,ihp,$(IHP_SIM),$(SYNTH_IHP)/$(DESIGN_TOP).v,$(PORTS)/port_damaged/ihp)
	@if tclsh checks/port_compare.tcl $(PORTS)/port_damaged/sky130 $(PORTS)/port_damaged/ihp $(PORT_RUN_LIST) \
	        > $(PORTS)/port_damaged/compare.log; then \
	    cat $(PORTS)/port_damaged/compare.log; echo "check: port comparison passed a damaged netlist"; exit 1; \
	fi
	@grep -h "cycles differ" $(PORTS)/port_damaged/compare.log || \
	    { cat $(PORTS)/port_damaged/compare.log; echo "check: port comparison failed without a difference"; exit 1; }
	@grep -h "^PORT FAIL" $(PORTS)/port_damaged/compare.log
	@echo "check: port comparison failed as expected"

# ----------------------------------------------------------------------------
# Flop count
# ----------------------------------------------------------------------------
FLOP_COUNT = tclsh checks/flop_count.tcl sky130 $(1) $(SRAM) $(SLOW_LIB) \
                 ihp $(SYNTH_IHP)/$(DESIGN_TOP).v $(IHP_SRAM) $(IHP_SLOW_LIB)

flop-count: $(SYNTH)/$(DESIGN_TOP).v $(SYNTH_IHP)/$(DESIGN_TOP).v
	@mkdir -p $(PORTS)
	@set -o pipefail; $(call FLOP_COUNT,$(SYNTH)/$(DESIGN_TOP).v) | tee $(PORTS)/flop_count.log

# A register whose reset is tied off on sky130 alone must show as an
# unlisted difference.
flop-count-fails: $(SYNTH)/$(DESIGN_TOP).v $(SYNTH_IHP)/$(DESIGN_TOP).v
	@mkdir -p $(PORTS)/flops_damaged
	@tclsh checks/netlist_damage.tcl $(SYNTH)/$(DESIGN_TOP).v tests/cases/flop_damage.txt \
	    $(PORTS)/flops_damaged/sky130.v
	@if $(call FLOP_COUNT,$(PORTS)/flops_damaged/sky130.v) > $(PORTS)/flops_damaged/flop_count.log; then \
	    cat $(PORTS)/flops_damaged/flop_count.log; echo "check: flop count passed a damaged netlist"; exit 1; \
	fi
	@grep -h "not listed\|^FLOPS FAIL" $(PORTS)/flops_damaged/flop_count.log
	@echo "check: flop count failed as expected"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The placed netlist, with its scan flops and stitched chains, shifts
# known patterns with both clocks at 40 ns, then on each clock alone.
SCAN_SHIFT = $(POPPY_RUN) $(SKY130_SIM) $(1) tb/scan_shift_tb.sv --top scan_shift_tb \
                 2>&1 | $(MODEL_FILTER) > $(2)
SCAN_CHECK = tclsh checks/scan_shift.tcl $(2) $(1) $(SLOW_LIB) $(FLOW)/scan_chains.txt flow/config.tcl

scan-shift: $(FLOW)/9_place.odb
	@mkdir -p $(PORTS)/scan
	@echo "scan: shift simulation of $(FLOW)/9_place.v"
	@$(call SCAN_SHIFT,$(FLOW)/9_place.v,$(PORTS)/scan/shift.log)
	@set -o pipefail; $(call SCAN_CHECK,$(FLOW)/9_place.v,$(PORTS)/scan/shift.log) | tee $(PORTS)/scan/check.log

# The routed netlist, through the clock tree, its gate copies and the read
# leaves that the layout adds after the chains are stitched
scan-shift-routed: $(FLOW)/final.gds
	@mkdir -p $(PORTS)/scan_routed
	@echo "scan: shift simulation of $(FLOW)/final.v"
	@$(call SCAN_SHIFT,$(FLOW)/final.v,$(PORTS)/scan_routed/shift.log)
	@set -o pipefail; $(call SCAN_CHECK,$(FLOW)/final.v,$(PORTS)/scan_routed/shift.log) | tee $(PORTS)/scan_routed/check.log

# The same netlist with one chain cut by tests/cases/scan_damage.txt
SCAN_FAILS_STAGE ?= 9_place

scan-shift-fails: $(FLOW)/$(SCAN_FAILS_STAGE).odb
	@mkdir -p $(PORTS)/scan_damaged
	@tclsh checks/netlist_damage.tcl $(FLOW)/$(SCAN_FAILS_STAGE).v tests/cases/scan_damage.txt $(PORTS)/scan_damaged/place.v
	@$(call SCAN_SHIFT,$(PORTS)/scan_damaged/place.v,$(PORTS)/scan_damaged/shift.log)
	@if $(call SCAN_CHECK,$(PORTS)/scan_damaged/place.v,$(PORTS)/scan_damaged/shift.log) \
	        > $(PORTS)/scan_damaged/check.log; then \
	    cat $(PORTS)/scan_damaged/check.log; echo "check: scan shift passed a cut chain"; exit 1; \
	fi
	@grep -h -E "^scan: chain [0-9]+:|^SCAN FAIL" $(PORTS)/scan_damaged/check.log
	@echo "check: scan shift failed as expected"
