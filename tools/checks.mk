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

# ----------------------------------------------------------------------------
# Spare cells' free routing tracks
# ----------------------------------------------------------------------------
# Free met1 to met5 tracks around each spare set on a final DEF, read with
# the LEF views of its build and judged on met2 V, met3 H and met4 V. No stage and
# no sign-off run reads these targets. They have no prerequisites, so that
# they read another build's database without remaking any of it, and they
# write into SPARE_OUT alone.
SPARE_DEF  ?= $(FLOW)/final.def
SPARE_OUT  ?= $(BUILD)/spares
SPARE_LEFS  = $(VIEWS)/sky130_fd_sc_hd.tlef $(VIEWS)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
SPARE_RUN   = SPARE_DEF=$(SPARE_DEF) SPARE_LEFS="$(SPARE_LEFS)" \
                  $(LAYPNR) -threads $(CHECK_THREADS) -exit flow/spare_tracks.tcl

# $(1) is the log, which starts with the DEF's digest
define spare_inputs
	@mkdir -p $(SPARE_OUT)
	@for file in $(SPARE_DEF) $(SPARE_LEFS); do \
	    test -f $$file || { echo "spare_tracks: FAIL no file $$file"; exit 1; }; \
	done
	@echo "spare_tracks: $(SPARE_DEF), SHA-256 $$(sha256sum $(SPARE_DEF) | cut -c1-64)" > $(1)
endef

.PHONY: spare-tracks spare-tracks-fails

spare-tracks:
	$(call spare_inputs,$(SPARE_OUT)/spare_tracks.log)
	@start=$$(date +%s); $(SPARE_RUN) >> $(SPARE_OUT)/spare_tracks.log 2>&1; status=$$?; \
	    grep -h "^spare_tracks\|^Error" $(SPARE_OUT)/spare_tracks.log; \
	    echo "spare_tracks: took $$(( $$(date +%s) - start )) s, log $(SPARE_OUT)/spare_tracks.log"; \
	    if [ $$status -eq 0 ] && ! grep -q "^spare_tracks: PASS" $(SPARE_OUT)/spare_tracks.log; then \
	        echo "spare_tracks: FAIL the check ended without a verdict"; exit 1; \
	    fi; \
	    exit $$status

# With met2 and met3 wires laid over accumulator_read_2 by
# tests/cases/spare_tracks_blocked.tcl, that set must fail with no free track.
spare-tracks-fails:
	$(call spare_inputs,$(SPARE_OUT)/spare_tracks_bad.log)
	@echo "check: spare_tracks with tests/cases/spare_tracks_blocked.tcl, expected to fail"
	@if CHECK_DAMAGE=tests/cases/spare_tracks_blocked.tcl $(SPARE_RUN) >> $(SPARE_OUT)/spare_tracks_bad.log 2>&1; then \
	    grep -h "^spare_tracks" $(SPARE_OUT)/spare_tracks_bad.log; \
	    echo "check: spare_tracks passed a set under blocking wires"; exit 1; \
	fi
	@grep -h -E "^spare_tracks: accumulator_read_2 .* FAIL$$" $(SPARE_OUT)/spare_tracks_bad.log && \
	    grep -h -E "^spare_tracks: FAIL .*accumulator_read_2 met2 V 0/[0-9]+, met3 H 0/[0-9]+" $(SPARE_OUT)/spare_tracks_bad.log || \
	    { grep -h "^spare_tracks\|^Error" $(SPARE_OUT)/spare_tracks_bad.log; \
	      echo "check: spare_tracks failed without the blocked set"; exit 1; }
	@echo "check: spare_tracks failed as expected"

# ----------------------------------------------------------------------------
# Global route hot gcells
# ----------------------------------------------------------------------------
# Nets through the gcells over capacity in a window of one build's global
# route, beside the same gcells of a reference build, and a picture of the
# window. No stage and no sign-off run reads these targets. Like the spare
# track targets, they have no prerequisites and write into HOT_OUT alone.
HOT_BUILD             ?= $(BUILD)
HOT_RELEASE           ?= measured
HOT_REFERENCE_BUILD   ?=
HOT_REFERENCE_RELEASE ?= reference
HOT_WINDOW            ?= 1500 600 1720 800
HOT_OUT               ?= $(BUILD)/route_hot_gcells
HOT_IMAGE             ?= $(HOT_OUT)/route_hot_gcells.png
HOT_IMAGE_TITLE       ?= Global route, release $(HOT_RELEASE) beside release $(HOT_REFERENCE_RELEASE)

# $(1) build folder, $(2) release name, $(3) further settings, $(4) log
HOT_RUN = HOT_BUILD=$(1) HOT_RELEASE=$(2) HOT_OUT=$(HOT_OUT) HOT_WINDOW="$(HOT_WINDOW)" $(3) \
              $(LAYPNR) -exit flow/route_hot_gcells.tcl > $(4) 2>&1

.PHONY: route-hot-gcells route-hot-gcells-fails

route-hot-gcells:
	@test -n "$(HOT_REFERENCE_BUILD)" || { echo "route_hot_gcells: FAIL HOT_REFERENCE_BUILD is not set"; exit 1; }
	@test "$(HOT_RELEASE)" != "$(HOT_REFERENCE_RELEASE)" || { echo "route_hot_gcells: FAIL both releases are named $(HOT_RELEASE)"; exit 1; }
	@rm -rf $(HOT_OUT)/$(HOT_RELEASE) $(HOT_OUT)/$(HOT_REFERENCE_RELEASE) $(HOT_OUT)/compare.txt && mkdir -p $(HOT_OUT)
	@start=$$(date +%s); \
	    $(call HOT_RUN,$(HOT_BUILD),$(HOT_RELEASE),,$(HOT_OUT)/$(HOT_RELEASE).log) || \
	        { grep -h "^route_hot_gcells\|^Error" $(HOT_OUT)/$(HOT_RELEASE).log; exit 1; }; \
	    $(call HOT_RUN,$(HOT_REFERENCE_BUILD),$(HOT_REFERENCE_RELEASE),HOT_BESIDE=$(HOT_OUT)/$(HOT_RELEASE),$(HOT_OUT)/$(HOT_REFERENCE_RELEASE).log) || \
	        { grep -h "^route_hot_gcells\|^Error" $(HOT_OUT)/$(HOT_REFERENCE_RELEASE).log; exit 1; }; \
	    echo "route_hot_gcells: took $$(( $$(date +%s) - start )) s"
	@cat $(HOT_OUT)/compare.txt
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/route_hot_gcells_image.py -rd hot_dir=$(HOT_OUT) \
	    -rd measured=$(HOT_RELEASE) -rd reference=$(HOT_REFERENCE_RELEASE) -rd image=$(HOT_IMAGE) \
	    -rd scale=3 -rd title_text="$(HOT_IMAGE_TITLE)" > $(HOT_OUT)/image.log 2>&1 || \
	    { cat $(HOT_OUT)/image.log; exit 1; }
	@tail -1 $(HOT_OUT)/image.log

# A copy of the build's congestion report with one line cut short must
# stop the script on that line, and a build without its guide file must
# stop it too.
route-hot-gcells-fails:
	@rm -rf $(HOT_OUT)/damaged && mkdir -p $(HOT_OUT)/damaged/cut/flow/reports $(HOT_OUT)/damaged/unguided/flow/reports
	@for file in $(HOT_BUILD)/flow/11_global_route.odb $(HOT_BUILD)/flow/11_global_route.guide \
	        $(HOT_BUILD)/flow/reports/global_route_congestion.rpt; do \
	    test -f $$file || { echo "route_hot_gcells: FAIL no file $$file"; exit 1; }; \
	done
	@ln -s $(abspath $(HOT_BUILD))/flow/11_global_route.odb $(HOT_OUT)/damaged/cut/flow/
	@ln -s $(abspath $(HOT_BUILD))/flow/11_global_route.guide $(HOT_OUT)/damaged/cut/flow/
	@sed '3s/ congestion:[0-9]*$$//' $(HOT_BUILD)/flow/reports/global_route_congestion.rpt \
	    > $(HOT_OUT)/damaged/cut/flow/reports/global_route_congestion.rpt
	@ln -s $(abspath $(HOT_BUILD))/flow/11_global_route.odb $(HOT_OUT)/damaged/unguided/flow/
	@ln -s $(abspath $(HOT_BUILD))/flow/reports/global_route_congestion.rpt $(HOT_OUT)/damaged/unguided/flow/reports/
	@for case in cut unguided; do \
	    echo "check: route_hot_gcells on the $$case build, expected to fail"; \
	    if $(call HOT_RUN,$(HOT_OUT)/damaged/$$case,damaged_$$case,,$(HOT_OUT)/damaged/$$case.log); then \
	        echo "check: route_hot_gcells passed a damaged build"; exit 1; \
	    fi; \
	done
	@grep -h "^route_hot_gcells: FAIL unparsed line 3 " $(HOT_OUT)/damaged/cut.log && \
	    grep -h "^route_hot_gcells: FAIL missing .*11_global_route.guide" $(HOT_OUT)/damaged/unguided.log || \
	    { cat $(HOT_OUT)/damaged/cut.log $(HOT_OUT)/damaged/unguided.log; \
	      echo "check: route_hot_gcells failed without naming the damage"; exit 1; }
	@echo "check: route_hot_gcells failed as expected"
