# ============================================================================
# flow.mk  Synthesis and layout tool calls by stage
# ============================================================================

THREADS   := 8
GATESYN   := gatesyn
LAYPNR    := laypnr
SIGNOFF   := signoff

# Each layout stage is one laypnr session on one script; its log is kept
# beside the database, and the last lines are shown when it fails.
define layout_stage
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	    $(LAYPNR) -exit flow/$(1).tcl > $(FLOW)/$(2).log 2>&1 || { tail -30 $(FLOW)/$(2).log; exit 1; }; \
	    echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Synthesis, sky130
# ----------------------------------------------------------------------------
$(SYNTH)/$(DESIGN_TOP).v: $(SYNTH)/synth.inputs | $(VIEWS)/done
	@echo "synthesis: sky130hd"
	@rm -rf $(SYNTH)/stages
	@SYNTH_DIR=$(SYNTH) SYNTH_SDC=$(FUNC_SDC) RTL_FILES="$(RTL_FILES)" \
	    $(GATESYN) tools/synth_sky130.tcl > $(SYNTH)/synth.log 2>&1 || { tail -30 $(SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(SYNTH)/synth.log || true

# ----------------------------------------------------------------------------
# Synthesis, IHP reference
# ----------------------------------------------------------------------------
$(SYNTH_IHP)/$(DESIGN_TOP).v: $(SYNTH_IHP)/synth.inputs
	@echo "synthesis: ihp-sg13g2 reference"
	@SYNTH_DIR=$(SYNTH_IHP) RTL_FILES="$(IHP_RTL_FILES)" \
	    $(GATESYN) tools/synth_ihp.tcl > $(SYNTH_IHP)/synth.log 2>&1 || { tail -30 $(SYNTH_IHP)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(SYNTH_IHP)/synth.log || true

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(FLOW)/1_floorplan.odb: $(FLOW)/1_floorplan.inputs | $(SYNTH)/$(DESIGN_TOP).v
	$(call layout_stage,floorplan,1_floorplan)

$(FLOW)/2_macros.odb: $(FLOW)/2_macros.inputs | $(FLOW)/1_floorplan.odb
	$(call layout_stage,macro_place,2_macros)

$(FLOW)/3_pins.odb: $(FLOW)/3_pins.inputs | $(FLOW)/2_macros.odb
	$(call layout_stage,pins,3_pins)

$(FLOW)/4_taps.odb: $(FLOW)/4_taps.inputs | $(FLOW)/3_pins.odb
	$(call layout_stage,taps,4_taps)

$(FLOW)/5_power_grid.odb: $(FLOW)/5_power_grid.inputs | $(FLOW)/4_taps.odb
	$(call layout_stage,power_grid,5_power_grid)

$(FLOW)/6_scan_swap.odb: $(FLOW)/6_scan_swap.inputs | $(FLOW)/5_power_grid.odb
	$(call layout_stage,scan_swap,6_scan_swap)

$(FLOW)/7_global_place.odb: $(FLOW)/7_global_place.inputs | $(FLOW)/6_scan_swap.odb
	$(call layout_stage,global_place,7_global_place)

$(FLOW)/8_scan_stitch.odb: $(FLOW)/8_scan_stitch.inputs | $(FLOW)/7_global_place.odb
	$(call layout_stage,scan_stitch,8_scan_stitch)

$(FLOW)/9_place.odb: $(FLOW)/9_place.inputs | $(FLOW)/8_scan_stitch.odb
	$(call layout_stage,detailed_place,9_place)

$(FLOW)/10_clock_tree.odb: $(FLOW)/10_clock_tree.inputs | $(FLOW)/9_place.odb
	$(call layout_stage,clock_tree,10_clock_tree)

$(FLOW)/11_global_route.odb: $(FLOW)/11_global_route.inputs | $(FLOW)/10_clock_tree.odb
	$(call layout_stage,global_route,11_global_route)

$(FLOW)/12_detailed_route.odb: $(FLOW)/12_detailed_route.inputs | $(FLOW)/11_global_route.odb
	$(call layout_stage,detailed_route,12_detailed_route)

$(FLOW)/13_finish.odb: $(FLOW)/13_finish.inputs | $(FLOW)/12_detailed_route.odb
	$(call layout_stage,finish,13_finish)

$(FLOW)/14_eco.odb: $(FLOW)/14_eco.inputs | $(FLOW)/13_finish.odb
	$(call layout_stage,eco,14_eco)

# ----------------------------------------------------------------------------
# Checks on a stage database
# ----------------------------------------------------------------------------
# $(1) is the check's script, $(2) the stage database it reads.
define layout_check
	@echo "check: $(1) on $(2)"
	@CHECK_STAGE=$(2) $(LAYPNR) -exit flow/$(1).tcl > $(FLOW)/$(1)_$(2).log 2>&1; \
	    status=$$?; grep -h "^check" $(FLOW)/$(1)_$(2).log; exit $$status
endef

# The same on a bad input, given by $(3) as a setting: the check must fail.
define layout_check_fails
	@echo "check: $(1) on $(2) with $(3), expected to fail"
	@if CHECK_STAGE=$(2) $(3) $(LAYPNR) -exit flow/$(1).tcl > $(FLOW)/$(1)_$(2)_bad.log 2>&1; then \
	    echo "check: $(1) passed a bad input"; exit 1; \
	fi
	@grep -h "^check.*FAIL" $(FLOW)/$(1)_$(2)_bad.log
	@echo "check: $(1) failed as expected"
endef

# ----------------------------------------------------------------------------
# Equivalence of a stage's netlist with the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links, so it runs in the real folder behind
# build/, with its inputs one folder below. The scan outputs come off the
# reference and off a copy of the netlist, and scan_en is held at 0, so the
# functional logic is compared; the synthesis stages guide the search.
EQ_DIR = $(realpath $(BUILD))/flow/eq
EQ_JOB ?= tools/eqcheck_place.yaml

# $(1) is the stage, $(2) the job's folder
define equivalence_inputs
	@rm -rf $(2) && mkdir -p $(2)/in
	@$(GATESYN) ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	    --findings $(2)/in/ref.found -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1
	@python3 -c 'import sys; s = open(sys.argv[1]).read(); \
	    s = s.replace(",\n    scan_out);", ");", 1).replace(" output [7:0] scan_out;", " wire [7:0] scan_out;", 1); \
	    open(sys.argv[2], "w").write(s)' $(FLOW)/$(1).v $(2)/in/net.v
	@cp $(SLOW_LIB) $(2)/in/cells.lib && cp $(SRAM_LIB) $(2)/in/sram.lib
	@cp -r $(SYNTH)/stages $(2)/in/stages && cp $(EQ_JOB) $(2)/job.yaml
endef

define equivalence
	@echo "equivalence: $(1) against the RTL"
	$(call equivalence_inputs,$(1),$(EQ_DIR))
	@cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" $(EQ_DIR)/eqcheck.out; exit $$status
endef

# The same job on a copy of the netlist with output port $(2) inverted must
# end with a counterexample (exit 1); a pass or no answer fails the target.
define equivalence_fails
	@echo "equivalence: $(1) with $(2) inverted, expected to fail"
	$(call equivalence_inputs,$(1),$(EQ_DIR)_bad)
	@python3 tests/cases/invert_output.py $(EQ_DIR)_bad/in/net.v $(2)
	@cd $(EQ_DIR)_bad && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h "Verdict" $(EQ_DIR)_bad/eqcheck.out; \
	    if [ $$status -eq 1 ]; then echo "check: equivalence failed as expected"; \
	    else echo "check: equivalence gave exit $$status on a damaged netlist, not a counterexample"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ----------------------------------------------------------------------------
SIGNOFF_EARLY = $(SIGNOFF) run $(SIGNOFF_CONFIG) --early

# Slack and electrical checks alone, on the DEF named under [files]
SIGNOFF_QUICK = $(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BUILD)/route/signoff_quick

# ----------------------------------------------------------------------------
# Hand-off views of the routed block
# ----------------------------------------------------------------------------
# $(1) is the script, $(2) the session's settings and $(3) the name of its
# log, which stays in the hand-off work folder.
define handoff_session
	@echo "handoff: $(1) $(2)"
	@mkdir -p $(HANDOFF)/work
	@start=$$(date +%s); \
	    $(2) $(LAYPNR) -exit flow/$(1).tcl > $(HANDOFF)/work/$(3).log 2>&1 || { tail -30 $(HANDOFF)/work/$(3).log; exit 1; }; \
	    echo "handoff: $(3) took $$(( $$(date +%s) - start )) s"
endef

$(HANDOFF)/$(DESIGN_TOP).lef: $(HANDOFF)/work/handoff.inputs | $(FLOW)/$(HANDOFF_STAGE).odb
	$(call handoff_session,handoff_abstract,,abstract)

# Each corner's parasitics and Liberty view come from a session of its own.
$(HANDOFF)/$(DESIGN_TOP)_%.lib $(HANDOFF)/$(DESIGN_TOP)_%.spef: $(HANDOFF)/work/handoff.inputs $(HANDOFF)/work/views_func.sdc | $(FLOW)/$(HANDOFF_STAGE).odb
	$(call handoff_session,handoff_timing,HANDOFF_CORNER=$*,timing_$*)

# The reference pins of each mode's port budgets, on the wires of every corner
HANDOFF_SPEF := $(foreach corner,$(CORNER_NAMES),$(HANDOFF)/$(DESIGN_TOP)_$(corner).spef)

$(addprefix $(HANDOFF)/work/arrivals_,func.tcl shift.tcl): $(HANDOFF)/work/arrivals_%.tcl: $(HANDOFF)/work/handoff.inputs $(HANDOFF_SPEF) | $(FLOW)/$(HANDOFF_STAGE).odb
	$(call handoff_session,handoff_arrivals,HANDOFF_MODE=$*,arrivals_$*)
