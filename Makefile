# ============================================================================
# Makefile  fidenza_acq synthesis and layout by stage
# ============================================================================

SHELL := /bin/bash

# ----------------------------------------------------------------------------
# Design and kits
# ----------------------------------------------------------------------------
DESIGN_JSON   ?= design.json
DESIGN_TOP    := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
IHP_RTL_FILES := $(subst rtl/sky130/,rtl/ihp/,$(RTL_FILES))

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SKY130_LIBS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SLOW_LIB     := $(SKY130_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB  := $(SKY130_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB     := $(SKY130_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
CORNER_NAMES := $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB)))
SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_SOURCE  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
IHP_ROOT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref

FUNC_SDC  := constraints/fidenza_acq_func.sdc
SHIFT_SDC := constraints/fidenza_acq_shift.sdc
PERIOD_SDC := constraints/fidenza_acq_periods.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/fidenza_acq_common.sdc $(PERIOD_SDC)
IHP_SDC   := constraints/fidenza_acq_ihp.sdc

# ----------------------------------------------------------------------------
# Build folders
# ----------------------------------------------------------------------------
BUILD     ?= build
SYNTH     := $(BUILD)/synth
SYNTH_IHP := $(BUILD)/synth_ihp
FLOW      := $(BUILD)/flow
VIEWS     := $(FLOW)/views
HANDOFF   := $(BUILD)/handoff

SRAM_LIB := $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(VIEWS)/$(SRAM).lef

export DESIGN_TOP PLATFORM_DIR SLOW_LIB TYPICAL_LIB FAST_LIB SRAM_LIB SRAM_LEF FUNC_SDC SHIFT_SDC IHP_SDC PDK_ROOT IHP_ROOT
export FLOW_DIR      := $(FLOW)
export HANDOFF_DIR   := $(HANDOFF)
export SYNTH_NETLIST := $(SYNTH)/$(DESIGN_TOP).v
export TECH_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

include tools/flow.mk
-include tools/sim.mk
include tools/checks.mk

export THREADS

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's .inputs file holds one digest of the files and settings that it
# reads, and is rewritten only when that digest changes. Stages depend on
# it, so they rerun on a change of content and never on a date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's|  .*/| |'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON   := flow/common.tcl flow/config.tcl $(SDC_FILES)
FLOW_SETTINGS := $(THREADS) $(SLOW_LIB) $(PLATFORM_DIR) $(DESIGN_TOP)

.PHONY: FORCE

$(VIEWS)/views.inputs: FORCE
	$(call stamp,flow/sram_views.tcl $(SRAM_SOURCE)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_SOURCE)/lef/$(SRAM).lef,)

$(VIEWS)/done: $(VIEWS)/views.inputs
	@tclsh flow/sram_views.tcl $(VIEWS)
	@touch $@

$(SYNTH)/synth.inputs: $(VIEWS)/views.inputs FORCE
	$(call stamp,$(RTL_FILES) tools/synth_sky130.tcl $(SDC_FILES) $(VIEWS)/views.inputs,$(FLOW_SETTINGS))

$(SYNTH_IHP)/synth.inputs: FORCE
	$(call stamp,$(IHP_RTL_FILES) tools/synth_ihp.tcl $(IHP_SDC) $(PERIOD_SDC),$(THREADS) $(IHP_ROOT))

$(FLOW)/1_floorplan.inputs: $(SYNTH)/synth.inputs FORCE
	$(call stamp,flow/floorplan.tcl flow/spare_cells.tcl $(FLOW_COMMON) $<,$(FLOW_SETTINGS))

$(FLOW)/2_macros.inputs: $(FLOW)/1_floorplan.inputs FORCE
	$(call stamp,flow/macro_place.tcl $(FLOW_COMMON) $<,$(FLOW_SETTINGS))

$(FLOW)/3_pins.inputs: $(FLOW)/2_macros.inputs FORCE
	$(call stamp,flow/pins.tcl flow/release_1_1_pins.txt $(FLOW_COMMON) $<,$(FLOW_SETTINGS))

$(FLOW)/4_taps.inputs: $(FLOW)/3_pins.inputs FORCE
	$(call stamp,flow/taps.tcl $(FLOW_COMMON) $<,$(FLOW_SETTINGS))

$(FLOW)/5_power_grid.inputs: $(FLOW)/4_taps.inputs FORCE
	$(call stamp,flow/power_grid.tcl $(FLOW_COMMON) $<,$(FLOW_SETTINGS))

$(FLOW)/6_scan_swap.inputs: $(FLOW)/5_power_grid.inputs FORCE
	$(call stamp,flow/scan_swap.tcl $(FLOW_COMMON) $<,$(FLOW_SETTINGS))

$(FLOW)/7_global_place.inputs: $(FLOW)/6_scan_swap.inputs FORCE
	$(call stamp,flow/global_place.tcl $(FLOW_COMMON) $<,$(FLOW_SETTINGS))

$(FLOW)/8_scan_stitch.inputs: $(FLOW)/7_global_place.inputs FORCE
	$(call stamp,flow/scan_stitch.tcl $(FLOW_COMMON) $<,$(FLOW_SETTINGS))

$(FLOW)/9_place.inputs: $(FLOW)/8_scan_stitch.inputs FORCE
	$(call stamp,flow/detailed_place.tcl flow/spare_cells.tcl $(FLOW_COMMON) $<,$(FLOW_SETTINGS))

$(FLOW)/place_report.inputs: $(FLOW)/9_place.inputs FORCE
	$(call stamp,flow/place_report.tcl flow/layout_image.tcl $(FLOW_COMMON) $<,$(FLOW_SETTINGS))

# Stages behind the tree time the slow and fast corners, and the reports
# on extracted wires the typical one as well.
ROUTE_SETTINGS := $(FLOW_SETTINGS) $(TYPICAL_LIB) $(FAST_LIB)

$(FLOW)/10_clock_tree.inputs: $(FLOW)/9_place.inputs FORCE
	$(call stamp,flow/clock_tree.tcl $(FLOW_COMMON) $<,$(ROUTE_SETTINGS))

$(FLOW)/11_global_route.inputs: $(FLOW)/10_clock_tree.inputs FORCE
	$(call stamp,flow/global_route.tcl $(FLOW_COMMON) $<,$(ROUTE_SETTINGS))

$(FLOW)/12_detailed_route.inputs: $(FLOW)/11_global_route.inputs FORCE
	$(call stamp,flow/detailed_route.tcl $(FLOW_COMMON) $<,$(ROUTE_SETTINGS))

$(FLOW)/13_finish.inputs: $(FLOW)/12_detailed_route.inputs FORCE
	$(call stamp,flow/finish.tcl $(FLOW_COMMON) $<,$(ROUTE_SETTINGS))

$(FLOW)/14_eco.inputs: $(FLOW)/13_finish.inputs FORCE
	$(call stamp,flow/eco.tcl $(FLOW_COMMON) $<,$(ROUTE_SETTINGS))

$(FLOW)/final.inputs: $(FLOW)/14_eco.inputs FORCE
	$(call stamp,flow/final_views.tcl flow/merge_gds.py flow/layout_image.tcl $(FLOW_COMMON) $<,$(ROUTE_SETTINGS) $(CELL_GDS) $(SRAM_GDS))

$(FLOW)/clock_report.inputs: $(FLOW)/14_eco.inputs FORCE
	$(call stamp,flow/clock_report.tcl $(FLOW_COMMON) $<,$(ROUTE_SETTINGS))

# The stage whose database the hand-off views come from
HANDOFF_STAGE ?= 14_eco
export HANDOFF_STAGE

$(HANDOFF)/work/handoff.inputs: $(FLOW)/$(HANDOFF_STAGE).inputs FORCE
	$(call stamp,flow/handoff_abstract.tcl flow/handoff_timing.tcl flow/handoff_arrivals.tcl flow/handoff_sdc.tcl $(FLOW_COMMON) $<,$(ROUTE_SETTINGS))

$(HANDOFF)/work/ihp_report.inputs: FORCE
	$(call stamp,flow/handoff_ihp_report.tcl tools/synth_ihp.tcl $(IHP_SDC) $(IHP_LIBS),$(DESIGN_TOP) $(IHP_ROOT))

# ----------------------------------------------------------------------------
# Stage targets
# ----------------------------------------------------------------------------
.PHONY: views synth synth-ihp floorplan global-place place image ci-flow \
        check-floorplan check-floorplan-fails ci-checks ci-checks-fail equivalence equivalence-fails \
        equivalence-routed equivalence-routed-fails \
        signoff-early clean-flow clock-tree global-route detailed-route finish eco \
        final clock-report clock-report-fails signoff-quick

views: $(VIEWS)/done

synth: $(SYNTH)/$(DESIGN_TOP).v

synth-ihp: $(SYNTH_IHP)/$(DESIGN_TOP).v

floorplan: $(FLOW)/6_scan_swap.odb

global-place: $(FLOW)/8_scan_stitch.odb

place: $(FLOW)/9_place.odb $(FLOW)/reports/place_summary.txt $(FLOW)/9_place.png

$(FLOW)/reports/place_summary.txt: $(FLOW)/place_report.inputs | $(FLOW)/9_place.odb
	$(call layout_stage,place_report,place_report)
	@cat $@

# Picture of the placed layout, drawn by the open tool from the DEF
$(FLOW)/9_place.png: $(FLOW)/place_report.inputs | $(FLOW)/9_place.odb
	@IMAGE_DEF=$(FLOW)/9_place.def IMAGE_FILE=$@ IMAGE_POWER=false IMAGE_RESOLUTION=2 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl > $(FLOW)/image.log 2>&1
	@echo "image: $@"

image: $(FLOW)/9_place.png

clock-tree: $(FLOW)/10_clock_tree.odb

global-route: $(FLOW)/11_global_route.odb

detailed-route: $(FLOW)/12_detailed_route.odb

finish: $(FLOW)/13_finish.odb

eco: $(FLOW)/14_eco.odb

# Hand-off views of the last stage: DEF, netlist, GDS and a picture of
# about 800 pixels across for the README.
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_SOURCE)/gds/$(SRAM).gds

final: $(FLOW)/final.gds $(FLOW)/final.png

$(FLOW)/final.def: $(FLOW)/final.inputs | $(FLOW)/14_eco.odb
	$(call layout_stage,final_views,final_views)

$(FLOW)/final.gds: $(FLOW)/final.def
	@echo "gds: $@"
	@cd $(FLOW) && klayout -zz -r $(CURDIR)/flow/merge_gds.py \
	    -rd technology_file=views/fidenza_acq.lyt -rd design_def=final.def \
	    -rd cell_layouts="$(CELL_GDS) $(SRAM_GDS)" -rd output_gds=final.gds > merge_gds.log 2>&1 \
	    || { tail -20 merge_gds.log; exit 1; }
	@tail -1 $(FLOW)/merge_gds.log

$(FLOW)/final.png: $(FLOW)/final.def
	@IMAGE_DEF=$(FLOW)/final.def IMAGE_FILE=$@ IMAGE_POWER=false IMAGE_RESOLUTION=2.85 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl > $(FLOW)/final_image.log 2>&1
	@echo "image: $@"

# Views for the chip top, from the routed database: the final GDS and
# netlist, the abstract, each corner's parasitics and Liberty view, and the
# constraints of both modes with nothing left to source. Beside them the
# IHP reference netlist and its synthesis report. Each view must exist and
# name the top.
IHP_HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN_TOP),_ihp.v _ihp_synthesis.rpt)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN_TOP),.gds .lef .v _func.sdc _shift.sdc \
    $(foreach corner,$(CORNER_NAMES),_$(corner).lib _$(corner).spef)) $(IHP_HANDOFF_VIEWS)

check_views = for view in $(1); do \
	    if [ ! -s $$view ] || ! grep -aq $(DESIGN_TOP) $$view; then \
	        echo "handoff: $$view is missing, empty or does not name $(DESIGN_TOP)"; exit 1; \
	    fi; \
	    printf "handoff: %10d bytes  %s\n" $$(stat -c %s $$view) $$view; \
	done

.PHONY: handoff handoff-2.2 handoff-2.1 handoff-views handoff-ihp handoff-ihp-fails
handoff-views: $(HANDOFF_VIEWS)
	@$(call check_views,$(HANDOFF_VIEWS))

# Release 2.4's views come from its own build under build/r24, release
# 2.2's from the ECO database and the IHP netlist of the patched RTL,
# release 2.1's from its own database. The ECO's files are named to the
# inner make as old, so that it does not remake them by the release's
# rules, and the views copied from them are therefore made anew.
HANDOFF_COPIES = $(addprefix $(1)/$(DESIGN_TOP),.gds .v _ihp.v _ihp_synthesis.rpt)

handoff: r24-source
	@$(R24_MAKE) final synth-ihp
	@$(R24_MAKE) handoff-views

handoff-2.2: eco2-final eco2-synth
	@rm -f $(call HANDOFF_COPIES,$(BUILD)/handoff)
	@$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff FLOW=$(ECO2_FLOW) \
	    SYNTH_IHP=$(ECO2_SYNTH_IHP) HANDOFF_STAGE=15_eco2 -o $(ECO2_FLOW)/15_eco2.inputs \
	    -o $(ECO2_FLOW)/15_eco2.odb -o $(ECO2_FLOW)/final.def -o $(ECO2_FLOW)/final.gds \
	    -o $(ECO2_SYNTH_IHP)/$(DESIGN_TOP).v

handoff-2.1: final synth-ihp
	@$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff_2_1

handoff-ihp: $(IHP_HANDOFF_VIEWS)
	@$(call check_views,$(IHP_HANDOFF_VIEWS))

$(HANDOFF)/$(DESIGN_TOP).gds: $(FLOW)/final.gds
	@mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/$(DESIGN_TOP).v: $(FLOW)/final.def
	@mkdir -p $(HANDOFF) && cp $(FLOW)/final.v $@

# The timing views read the functional constraints without their driving
# cells, because the model would count the clock port's driver into every
# arc. The hand-off copies keep them.
$(HANDOFF)/work/views_func.sdc: $(HANDOFF)/work/handoff.inputs
	@tclsh flow/handoff_sdc.tcl $(FUNC_SDC) $@ -no_driving_cells

$(HANDOFF)/$(DESIGN_TOP)_%.sdc: $(HANDOFF)/work/arrivals_%.tcl
	@tclsh flow/handoff_sdc.tcl constraints/$(DESIGN_TOP)_$*.sdc $@ -arrivals $<

# ----------------------------------------------------------------------------
# IHP reference views
# ----------------------------------------------------------------------------
# The reference netlist as synthesized, and its cells, area, flops, clock
# gates and SRAMs by the Liberty views that the synthesis reads, at their
# corner. The report fails on a netlist without the top or its cells, and
# on a library other than those of the synthesis.
IHP_NETLIST := $(SYNTH_IHP)/$(DESIGN_TOP).v
IHP_LIBS    := $(IHP_ROOT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(IHP_ROOT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

$(HANDOFF)/$(DESIGN_TOP)_ihp.v: $(IHP_NETLIST)
	@mkdir -p $(HANDOFF)
	@{ echo "// IHP SG13G2 reference netlist, written by tools/synth_ihp.tcl"; cat $<; } > $@.tmp
	@mv $@.tmp $@

$(HANDOFF)/$(DESIGN_TOP)_ihp_synthesis.rpt: $(HANDOFF)/$(DESIGN_TOP)_ihp.v $(HANDOFF)/work/ihp_report.inputs
	@tclsh flow/handoff_ihp_report.tcl -top $(DESIGN_TOP) -netlist $< $(addprefix -liberty ,$(IHP_LIBS)) \
	    -synthesis_script tools/synth_ihp.tcl -constraints $(IHP_SDC) -output $@

# The IHP views must fail on an empty netlist, built in a folder of their own.
IHP_BAD := $(HANDOFF)/work/ihp_empty

handoff-ihp-fails:
	@echo "handoff: IHP views of an empty netlist, expected to fail"
	@rm -rf $(IHP_BAD) && mkdir -p $(IHP_BAD) && : > $(IHP_BAD)/$(DESIGN_TOP).v
	@if $(MAKE) --no-print-directory handoff-ihp IHP_NETLIST=$(IHP_BAD)/$(DESIGN_TOP).v \
	    HANDOFF=$(IHP_BAD)/handoff > $(IHP_BAD)/make.log 2>&1; then \
	    echo "handoff: the IHP views passed an empty netlist"; exit 1; \
	fi
	@grep -h "^handoff_ihp_report:" $(IHP_BAD)/make.log
	@if ( $(call check_views,$(IHP_BAD)/handoff/$(DESIGN_TOP)_ihp.v) ); then \
	    echo "handoff: the view check passed an empty netlist"; exit 1; \
	fi
	@echo "handoff: IHP views failed as expected"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The flow through global placement and scan stitching, held to its
# constraints, macros and supplies; then legalized and held to the
# floorplan and scan targets.
ci-flow: $(FLOW)/8_scan_stitch.odb $(FLOW)/9_place.odb
	$(call layout_check,ci_checks,8_scan_stitch)
	$(call layout_check,check_floorplan,9_place)

ci-checks: $(FLOW)/8_scan_stitch.odb
	$(call layout_check,ci_checks,8_scan_stitch)

# The stage each own check reads; the ECO names its own.
FLOORPLAN_STAGE   ?= 9_place
EQUIVALENCE_STAGE ?= 8_scan_stitch
CLOCK_STAGE       ?= 14_eco

check-floorplan: $(FLOW)/$(FLOORPLAN_STAGE).odb
	$(call layout_check,check_floorplan,$(FLOORPLAN_STAGE))

# Each check must fail on a bad input: the floorplan check on a damaged
# layout (5% larger outline, macro in a wrong quarter turn, misplaced port, a
# read register far from its pin), on a placeable column without spare
# cells, a spare flop with its clock pin open and a moved met5 supply
# shape, and on one block pin moved three tracks along its edge, the last
# four each by its own item; the constraint check on an SDC with a query
# that matches nothing and an output without a budget.
FLOORPLAN_BAD_LOG := $(FLOW)/check_floorplan_$(FLOORPLAN_STAGE)_bad.log

check-floorplan-fails: $(FLOW)/$(FLOORPLAN_STAGE).odb
	$(call layout_check_fails,check_floorplan,$(FLOORPLAN_STAGE),CHECK_DAMAGE=tests/cases/floorplan_damage.tcl)
	$(call layout_check_fails,check_floorplan,$(FLOORPLAN_STAGE),CHECK_DAMAGE=tests/cases/floorplan_damage.tcl FLOORPLAN_DAMAGE="bare_column untied_spare supply_moved")
	@grep -q "^check spare_cells: FAIL" $(FLOORPLAN_BAD_LOG) || \
	    { echo "check: a column without spares failed no spare item"; exit 1; }
	@grep -q "^check spare_pins: FAIL" $(FLOORPLAN_BAD_LOG) || \
	    { echo "check: a spare clock pin left open failed no spare item"; exit 1; }
	@grep -q "^check dropin_supply: FAIL" $(FLOORPLAN_BAD_LOG) || \
	    { echo "check: a moved supply shape failed no drop-in item"; exit 1; }
	$(call layout_check_fails,check_floorplan,$(FLOORPLAN_STAGE),CHECK_DAMAGE=tests/cases/floorplan_damage.tcl FLOORPLAN_DAMAGE=pin_moved)
	@grep -q "^check dropin_pins: FAIL" $(FLOORPLAN_BAD_LOG) || \
	    { echo "check: a moved block pin failed no drop-in item"; exit 1; }

# Floorplan check with the used spares of a change in metal.
# With SPARE_USES naming an edits file, the spare pins item holds the listed
# pins to their new nets, the other pins of those spares to their set's tie
# or open, and every other spare tied and open. It must fail on the layout
# without the list, with a list that names a missing cell and holds a row
# without its new net, with an input of an unlisted spare on a signal net,
# and with a listed spare pin tied back to its set's low net.
.PHONY: check-spare-uses-fails

check-spare-uses-fails: $(FLOW)/$(FLOORPLAN_STAGE).odb
	@test -n "$(SPARE_USES)" || { echo "check: SPARE_USES names no edits file"; exit 1; }
	$(call layout_check_fails,check_floorplan,$(FLOORPLAN_STAGE),SPARE_USES=)
	@grep -q "^check spare_pins: FAIL" $(FLOORPLAN_BAD_LOG) || \
	    { echo "check: used spares without the list failed no spare item"; exit 1; }
	$(call layout_check_fails,check_floorplan,$(FLOORPLAN_STAGE),SPARE_USES=tests/cases/eco2_spare_uses_bad.txt)
	@grep -q "^check spare_pins: FAIL .*row not read.*not in the layout" $(FLOORPLAN_BAD_LOG) || \
	    { echo "check: a bad list of used spares failed no spare item"; exit 1; }
	$(call layout_check_fails,check_floorplan,$(FLOORPLAN_STAGE),CHECK_DAMAGE=tests/cases/floorplan_damage.tcl FLOORPLAN_DAMAGE=unlisted_spare_used)
	@grep -q "^check spare_pins: FAIL .* not tied" $(FLOORPLAN_BAD_LOG) || \
	    { echo "check: an unlisted spare in use failed no spare item"; exit 1; }
	$(call layout_check_fails,check_floorplan,$(FLOORPLAN_STAGE),CHECK_DAMAGE=tests/cases/floorplan_damage.tcl FLOORPLAN_DAMAGE=listed_spare_tied)
	@grep -q "^check spare_pins: FAIL .* planned" $(FLOORPLAN_BAD_LOG) || \
	    { echo "check: a listed spare left tied failed no spare item"; exit 1; }

# Table of release 1.1's outline, block pins and met5 supply pins, which
# the floorplan check holds the layout to, from the final DEF of the
# release run named
RELEASE_DEF ?=
RELEASE_RUN ?= release 1.1, run 127

.PHONY: dropin-table
dropin-table:
	@test -f "$(RELEASE_DEF)" || { echo "dropin-table: RELEASE_DEF must name the final DEF of $(RELEASE_RUN)"; exit 1; }
	@tclsh flow/dropin_table.tcl $(RELEASE_DEF) "$(RELEASE_RUN)" flow/release_1_1_pins.txt

ci-checks-fail: $(FLOW)/8_scan_stitch.odb
	$(call layout_check_fails,ci_checks,8_scan_stitch,FUNC_SDC=tests/cases/unmatched_constraints.sdc)
	@grep -q "^check unconstrained_func: FAIL" $(FLOW)/ci_checks_8_scan_stitch_bad.log || \
	    { echo "check: an output without a budget failed no constraint item"; exit 1; }

# The netlist of global placement, scan flops and chains included, is
# proved equal to the RTL with scan shift off.
equivalence: $(FLOW)/$(EQUIVALENCE_STAGE).odb
	$(call equivalence,$(EQUIVALENCE_STAGE))

# The same proof must find a counterexample once an output port is inverted.
equivalence-fails: $(FLOW)/$(EQUIVALENCE_STAGE).odb
	$(call equivalence_fails,$(EQUIVALENCE_STAGE),apb_pready)

# The routed netlist of the final views, from a reset of both domains, in
# a folder of its own
equivalence-routed equivalence-routed-fails: EQ_DIR = $(realpath $(BUILD))/flow/eq_routed
equivalence-routed equivalence-routed-fails: EQ_JOB = tools/eqcheck_routed.yaml

equivalence-routed: $(FLOW)/final.def
	$(call equivalence,final)

equivalence-routed-fails: $(FLOW)/final.def
	$(call equivalence_fails,final,apb_pready)

signoff-early: $(FLOW)/9_place.odb
	$(SIGNOFF_EARLY) $(FLOW)/9_place.def

# Skew and insertion delay of the symbol clock at every corner, on the
# extracted wires of the last stage, against 0.7 ns and 3.5 ns, the lag of
# each SRAM read register behind its macro's clk1, and the clock arrival at
# the port registers of both clocks against release 2.0's, within 0.1 ns.
# The check must fail on a clock tree that delays one SRAM clock pin by
# 1 ns, on one that delays one read register by 0.5 ns, on one that delays
# the strobe's port register by 0.2 ns, and, naming the pin, on one that
# stops the clock at an SRAM clock pin and on one that inverts it at a
# register.
clock-report: $(FLOW)/$(CLOCK_STAGE).odb
	$(call layout_check,clock_report,$(CLOCK_STAGE))

clock-report-fails: $(FLOW)/$(CLOCK_STAGE).odb
	$(call layout_check_fails,clock_report,$(CLOCK_STAGE),CHECK_DAMAGE=tests/cases/clock_sram_late.tcl)
	$(call layout_check_fails,clock_report,$(CLOCK_STAGE),CHECK_DAMAGE=tests/cases/clock_read_register_late.tcl)
	@grep -q "^check read_clock_.*FAIL" $(FLOW)/clock_report_$(CLOCK_STAGE)_bad.log || \
	    { echo "check: a late read register failed no read clock item"; exit 1; }
	$(call layout_check_fails,clock_report,$(CLOCK_STAGE),CHECK_DAMAGE=tests/cases/clock_port_register_late.tcl)
	@grep -q "^check port_clock_.*FAIL" $(FLOW)/clock_report_$(CLOCK_STAGE)_bad.log || \
	    { echo "check: a late port register failed no port clock item"; exit 1; }
	$(call layout_check_fails,clock_report,$(CLOCK_STAGE),CHECK_DAMAGE=tests/cases/clock_sram_stopped.tcl)
	@grep -q "^check clock_.*: not measured .*/clk0$$" $(FLOW)/clock_report_$(CLOCK_STAGE)_bad.log || \
	    { echo "check: an SRAM clock pin with no clock was not named as not measured"; exit 1; }
	$(call layout_check_fails,clock_report,$(CLOCK_STAGE),CHECK_DAMAGE=tests/cases/clock_register_inverted.tcl)
	@grep -q "^check clock_.*: not measured " $(FLOW)/clock_report_$(CLOCK_STAGE)_bad.log || \
	    { echo "check: a register clocked inverted was not named as not measured"; exit 1; }

# Table of release 2.0's clock arrival at the port registers, which the
# clock report holds the layout to, from the 14_eco database of the release
# run named. The report runs on a copy in a folder of this build, where it
# writes the extracted wires.
RELEASE_ODB       ?=
RELEASE_CLOCK_RUN ?= release 2.0, run 143
RELEASE_CLOCK_DIR := $(FLOW)/release_clock

.PHONY: port-clock-table
port-clock-table: export FLOW_DIR := $(RELEASE_CLOCK_DIR)
port-clock-table: export CHECK_STAGE := 14_eco
port-clock-table: export PORT_CLOCK_TABLE := flow/release_2_0_port_clocks.txt
port-clock-table: export PORT_CLOCK_RELEASE := $(RELEASE_CLOCK_RUN)
port-clock-table: export PORT_CLOCK_SOURCE := $(RELEASE_ODB)
port-clock-table: | $(VIEWS)/done
	@test -f "$(RELEASE_ODB)" || { echo "port-clock-table: RELEASE_ODB must name the 14_eco database of $(RELEASE_CLOCK_RUN)"; exit 1; }
	@mkdir -p $(RELEASE_CLOCK_DIR) && cp $(RELEASE_ODB) $(RELEASE_CLOCK_DIR)/14_eco.odb
	$(call layout_stage,clock_report,release_clock/clock_report)
	@grep -h "^check port\|^port_clock_table" $(RELEASE_CLOCK_DIR)/clock_report.log

# Slack and electrical checks of sign-off on the final DEF, between layouts
signoff-quick: $(FLOW)/final.def
	$(SIGNOFF_QUICK)

# ----------------------------------------------------------------------------
# Worst-path tables
# ----------------------------------------------------------------------------
# Every endpoint timed again on the inputs of the last whole sign-off run
# (its DEF, its extracted parasitics of each corner and the constraints of
# each mode), keeping the worst path of each pair of units. Shift-mode
# setup is also read without the reset ports, which start every path there.
PATHS         := $(BUILD)/paths
SIGNOFF_OUT   := $(BUILD)/signoff/$(DESIGN_TOP)_100mhz_lp
PATH_LEF_LIST := $(VIEWS)/sky130_fd_sc_hd.tlef $(VIEWS)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)

# $(1) table, $(2) corner, $(3) Liberty, $(4) mode, $(5) max or min, $(6) excluded starts
define path_table
	@mkdir -p $(PATHS)
	@PATH_DEF=$(FLOW)/final.def PATH_LEFS="$(PATH_LEF_LIST)" PATH_LIBS="$(3) $(SRAM_LIB)" \
	    PATH_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef PATH_SDC=constraints/$(DESIGN_TOP)_$(4).sdc \
	    PATH_CHECK=$(5) PATH_ROWS=8 PATH_REPORT=$(PATHS)/$(1).rpt PATH_EXCLUDE="$(6)" \
	    openroad -no_init -no_splash -exit -threads 2 flow/path_table.tcl > $(PATHS)/$(1).log 2>&1 \
	    || { tail -5 $(PATHS)/$(1).log; exit 1; }
	@echo "paths: $(1)"; head -4 $(PATHS)/$(1).log | grep -v "^\[" || true
endef

.PHONY: path-tables
path-tables: $(FLOW)/final.def
	$(call path_table,setup_func_ss,ss_100C_1v60,$(SLOW_LIB),func,max)
	$(call path_table,setup_shift_ss,ss_100C_1v60,$(SLOW_LIB),shift,max)
	$(call path_table,setup_shift_ss_no_reset,ss_100C_1v60,$(SLOW_LIB),shift,max,sym_rst_n apb_presetn)
	$(call path_table,setup_func_tt,tt_025C_1v80,$(TYPICAL_LIB),func,max)
	$(call path_table,hold_func_ff,ff_n40C_1v95,$(FAST_LIB),func,min)
	$(call path_table,hold_shift_ff,ff_n40C_1v95,$(FAST_LIB),shift,min)
	$(call path_table,hold_func_tt,tt_025C_1v80,$(TYPICAL_LIB),func,min)

# Worst setup path of each margin class of the plan's section 13, on the
# inputs of a build's sign-off run, and the same start and end as another
# layout's worst paths where MARGIN_SAME_DIR names that layout's output.
# Release 2.0's build reads with its own constraints and sign-off folder.
MARGIN_BUILD    ?= $(BUILD)
MARGIN_SIGNOFF  ?= $(MARGIN_BUILD)/signoff/$(DESIGN_TOP)_100mhz_lp
MARGIN_SDC_DIR  ?= constraints
MARGIN_OUT      ?= $(BUILD)/margins
MARGIN_SAME_DIR ?=
MARGIN_VIEWS    := $(MARGIN_BUILD)/flow/views

# $(1) mode
define margin_paths
	@mkdir -p $(MARGIN_OUT)
	@PATH_DEF=$(MARGIN_BUILD)/flow/final.def \
	    PATH_LEFS="$(MARGIN_VIEWS)/sky130_fd_sc_hd.tlef $(MARGIN_VIEWS)/sky130_fd_sc_hd_merged.lef $(MARGIN_VIEWS)/$(SRAM).lef" \
	    PATH_LIBS="$(SLOW_LIB) $(MARGIN_VIEWS)/$(SRAM)_TT_1p8V_25C.lib" \
	    PATH_SPEF=$(MARGIN_SIGNOFF)/parasitics/ss_100C_1v60.spef PATH_SDC=$(MARGIN_SDC_DIR)/$(DESIGN_TOP)_$(1).sdc \
	    MARGIN_CLASSES=flow/margin_classes.txt MARGIN_MODE=$(1) MARGIN_OUT=$(MARGIN_OUT) \
	    $(if $(MARGIN_SAME_DIR),MARGIN_SAME=$(MARGIN_SAME_DIR)/worst_$(1).txt) \
	    openroad -no_init -no_splash -exit -threads 2 flow/margin_paths.tcl > $(MARGIN_OUT)/$(1).log 2>&1 \
	    || { tail -5 $(MARGIN_OUT)/$(1).log; exit 1; }
	@grep -h "^margin_paths:" $(MARGIN_OUT)/$(1).log
endef

.PHONY: margin-paths margin-table
margin-paths:
	$(call margin_paths,func)
	$(call margin_paths,shift)

# Release 2.1 beside release 2.0, from two margin-paths outputs
margin-table:
	@python3 flow/margin_table.py $(MARGIN_OUT) $(MARGIN_SAME_DIR)

# Power of the last power check by unit and kind
POWER_DIR ?= $(SIGNOFF_OUT)/power

.PHONY: power-table
power-table:
	@tclsh flow/power_table.tcl $(POWER_DIR)/instances.tsv

# ----------------------------------------------------------------------------
# Release 2.2: metal-only ECO on the release 2.1 database
# ----------------------------------------------------------------------------
# Release 2.1's sources, scripts and database stay as they are. The ECO's
# RTL and testbench are the release's with eco/eco2.patch applied to a
# copy; the patched design is synthesized for both kits as the reference of
# the checks, and one scripted stage rewires spare gates and tie
# connections of the routed release database as flow/eco2_edits.txt lists.
ECO2_DIR       := $(BUILD)/eco2
ECO2_SRC       := $(ECO2_DIR)/src
ECO2_PATCH     := eco/eco2.patch
ECO2_JSON      := $(ECO2_DIR)/design.json
ECO2_SYNTH     := $(ECO2_DIR)/synth
ECO2_SYNTH_IHP := $(ECO2_DIR)/synth_ihp
ECO2_FLOW      := $(ECO2_DIR)/flow
ECO2_EDITS     := flow/eco2_edits.txt
ECO2_CONFIG    := signoff/$(DESIGN_TOP)_100mhz_lp_eco2.toml
RELEASE_FLOW   := $(BUILD)/flow
RELEASE_JSON   := design.json
ECO2_SOURCES   := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
                      print(" ".join(d["files"] + d["bench"]["files"]))' $(RELEASE_JSON)) \
                  $(wildcard rtl/ihp/*.sv) $(wildcard tb/*_tb.sv)

$(ECO2_SRC)/patch.inputs: FORCE
	$(call stamp,$(ECO2_SOURCES) $(ECO2_PATCH),)

# Patched copy of rtl/ and tb/ in folder $(1), with the patches $(2) applied
# in turn, and a design description that names it, made from the release's
# own description also when make runs again with DESIGN_JSON set to the
# copy's
define patched_copy
	@rm -rf $(1)/rtl $(1)/tb && cp -r rtl tb $(1)/
	@for file in $(2); do echo "patch: applying $$file to $(1)"; patch -s -p1 -d $(1) < $$file || exit 1; done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); src = sys.argv[2]; \
	    d["files"] = [src + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
	    d["model"] = src + "/" + d["model"]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(RELEASE_JSON) $(1) $@
endef

$(ECO2_JSON): $(ECO2_SRC)/patch.inputs
	$(call patched_copy,$(ECO2_SRC),$(ECO2_PATCH))

ECO2_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO2_JSON) SYNTH=$(ECO2_SYNTH) SYNTH_IHP=$(ECO2_SYNTH_IHP)
ECO2_SIM  = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO2_JSON) SIM=$(ECO2_DIR)/sim

.PHONY: eco2-source eco2-synth eco2-plan eco2-stage eco2-final eco2-checks eco2-signoff
eco2-source: $(ECO2_JSON)

eco2-synth: $(ECO2_JSON) $(VIEWS)/done
	@$(ECO2_MAKE) synth synth-ihp

# The ECO stage: the edits on the release's routed database, the planned
# nets routed in a scratch session that holds every other net, and their
# wiring spliced into the patched DEF, which becomes the ECO database. The
# scan chains are the release's, and so is their table.
ECO2_STAGE_FILES := flow/eco2_stage.tcl flow/eco2_route.tcl flow/eco2_splice.py flow/eco2_load.tcl $(ECO2_EDITS)

$(ECO2_FLOW)/15_eco2.inputs: $(FLOW)/14_eco.inputs FORCE
	$(call stamp,$(ECO2_STAGE_FILES) $(FLOW_COMMON) $(RELEASE_FLOW)/14_eco.inputs,$(ROUTE_SETTINGS))

$(ECO2_FLOW)/15_eco2.odb: private FLOW := $(ECO2_FLOW)
$(ECO2_FLOW)/15_eco2.odb: private export FLOW_DIR := $(ECO2_FLOW)
$(ECO2_FLOW)/15_eco2.odb: private export RELEASE_FLOW_DIR := $(RELEASE_FLOW)
$(ECO2_FLOW)/15_eco2.odb: private export ECO2_EDITS_FILE := $(ECO2_EDITS)
$(ECO2_FLOW)/15_eco2.odb: $(ECO2_FLOW)/15_eco2.inputs | $(FLOW)/14_eco.odb
	@mkdir -p $(ECO2_FLOW)/reports
	@tclsh flow/sram_views.tcl $(ECO2_FLOW)/views
	$(call layout_stage,eco2_stage,15_eco2_edit)
	$(call layout_stage,eco2_route,15_eco2_route)
	@python3 flow/eco2_splice.py $(ECO2_FLOW)/15_eco2_patched.def $(ECO2_FLOW)/15_eco2_scratch.def \
	    $(ECO2_FLOW)/reports/eco2_nets.txt $(ECO2_FLOW)/15_eco2.def
	$(call layout_stage,eco2_load,15_eco2)
	@cp $(RELEASE_FLOW)/scan_chains.txt $(ECO2_FLOW)/scan_chains.txt

eco2-stage: $(ECO2_FLOW)/15_eco2.odb

# The plan alone: the edits held to the release database, the three
# registers' next-state cones and the spare sets by distance
eco2-plan: private FLOW := $(ECO2_FLOW)
eco2-plan: private export FLOW_DIR := $(ECO2_FLOW)
eco2-plan: private export RELEASE_FLOW_DIR := $(RELEASE_FLOW)
eco2-plan: private export ECO2_EDITS_FILE := $(ECO2_EDITS)
eco2-plan: private export ECO2_PLAN_ONLY := 1
eco2-plan: | $(FLOW)/14_eco.odb
	@mkdir -p $(ECO2_FLOW)/reports
	$(call layout_stage,eco2_stage,eco2_plan)
	@cat $(ECO2_FLOW)/reports/eco2_edits.rpt

# The checks below run make again with FLOW set to the ECO's folder, where
# these views already stand and the release's rules name the same files.
ifneq ($(FLOW),$(ECO2_FLOW))
$(ECO2_FLOW)/final.inputs: $(ECO2_FLOW)/15_eco2.inputs FORCE
	$(call stamp,flow/eco2_views.tcl flow/merge_gds.py flow/layout_image.tcl $(FLOW_COMMON) $<,$(ROUTE_SETTINGS) $(CELL_GDS) $(SRAM_GDS))

$(ECO2_FLOW)/final.def: private FLOW := $(ECO2_FLOW)
$(ECO2_FLOW)/final.def: private export FLOW_DIR := $(ECO2_FLOW)
$(ECO2_FLOW)/final.def: private export RELEASE_FLOW_DIR := $(RELEASE_FLOW)
$(ECO2_FLOW)/final.def: $(ECO2_FLOW)/final.inputs | $(ECO2_FLOW)/15_eco2.odb $(FLOW)/final.def
	$(call layout_stage,eco2_views,final_views)

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.def
	@echo "gds: $@"
	@cd $(ECO2_FLOW) && klayout -zz -r $(CURDIR)/flow/merge_gds.py \
	    -rd technology_file=views/fidenza_acq.lyt -rd design_def=final.def \
	    -rd cell_layouts="$(CELL_GDS) $(SRAM_GDS)" -rd output_gds=final.gds > merge_gds.log 2>&1 \
	    || { tail -20 merge_gds.log; exit 1; }
	@tail -1 $(ECO2_FLOW)/merge_gds.log

$(ECO2_FLOW)/final.png: $(ECO2_FLOW)/final.def
	@IMAGE_DEF=$(ECO2_FLOW)/final.def IMAGE_FILE=$@ IMAGE_POWER=false IMAGE_RESOLUTION=2.85 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl > $(ECO2_FLOW)/final_image.log 2>&1
	@echo "image: $@"
endif

eco2-final: $(ECO2_FLOW)/final.gds $(ECO2_FLOW)/final.png

# Tables of the listed nets, the spare set and the APB logic from the ECO
# layout, then the picture for the record. No stage and no sign-off run
# reads this target.
ECO2_IMAGE_DEF   ?= $(ECO2_FLOW)/final.def
ECO2_IMAGE_NETS  ?= $(ECO2_FLOW)/reports/eco2_nets.txt
ECO2_IMAGE_OUT   ?= $(ECO2_DIR)/image
ECO2_IMAGE       ?= doc/images/eco2_nets.png
ECO2_IMAGE_TITLE := Release 2.2, ECO 2: rewired nets over spare set store_read_2 and the APB logic

.PHONY: eco2-image
eco2-image: private FLOW := $(ECO2_IMAGE_OUT)
eco2-image: private export IMAGE_DEF := $(ECO2_IMAGE_DEF)
eco2-image: private export IMAGE_NETS := $(ECO2_IMAGE_NETS)
eco2-image: private export IMAGE_OUT := $(ECO2_IMAGE_OUT)
eco2-image:
	@mkdir -p $(ECO2_IMAGE_OUT) && rm -f $(ECO2_IMAGE_OUT)/*.tsv
	$(call layout_stage,eco2_image_data,eco2_image_data)
	@grep -h "^eco2_image_data" $(ECO2_IMAGE_OUT)/eco2_image_data.log
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/eco2_image.py -rd table_dir=$(ECO2_IMAGE_OUT) \
	    -rd image=$(ECO2_IMAGE) -rd scale=3 -rd title_text="$(ECO2_IMAGE_TITLE)" \
	    -rd subtitle="ECO 2 layout $(ECO2_IMAGE_DEF) sha-256 $$(sha256sum $(ECO2_IMAGE_DEF) | cut -c1-12), x and y in um" \
	    > $(ECO2_IMAGE_OUT)/image.log 2>&1 || { cat $(ECO2_IMAGE_OUT)/image.log; exit 1; }
	@tail -1 $(ECO2_IMAGE_OUT)/image.log

# The own checks on the ECO layout and on both patched netlists. Each
# named database already stands, so the checks' own rules are told not
# to remake it.
ECO2_CHECK = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO2_JSON) SYNTH=$(ECO2_SYNTH) SYNTH_IHP=$(ECO2_SYNTH_IHP) \
                 FLOW=$(ECO2_FLOW) PORTS=$(ECO2_DIR)/ports SIM=$(ECO2_DIR)/sim EQ_DIR=$(realpath $(BUILD))/eco2/eq \
                 -o $(ECO2_FLOW)/15_eco2.odb -o $(ECO2_FLOW)/final.gds -o $(ECO2_FLOW)/final.def \
                 -o $(ECO2_SYNTH)/$(DESIGN_TOP).v -o $(ECO2_SYNTH_IHP)/$(DESIGN_TOP).v

# Each group reads the patched copy's design description, which the
# inner make parses, so each makes it first.
ECO2_GROUPS := eco2-clock eco2-floorplan eco2-def eco2-routed eco2-ports eco2-scan eco2-sim
.PHONY: $(ECO2_GROUPS)

eco2-checks: $(ECO2_GROUPS)

eco2-clock: eco2-final $(ECO2_JSON)
	$(ECO2_CHECK) clock-report clock-report-fails CLOCK_STAGE=15_eco2

eco2-routed: eco2-final eco2-synth
	$(ECO2_CHECK) equivalence equivalence-fails EQUIVALENCE_STAGE=15_eco2 EQ_JOB=tools/eqcheck_routed.yaml

eco2-ports: eco2-final eco2-synth
	$(ECO2_CHECK) port-compare PORT_RUNS=all
	$(ECO2_CHECK) port-compare-fails flop-count flop-count-fails

eco2-scan: eco2-final $(ECO2_JSON)
	$(ECO2_CHECK) scan-shift-routed scan-shift-fails SCAN_FAILS_STAGE=15_eco2

# DEF comparison of the ECO with release 2.1.
# Every section but the nets equal to release 2.1's, and in the nets only the
# planned ones changed, each of them, and no clock net.
.PHONY: eco2-def-compare eco2-def-compare-fails

ECO2_DEF_LOG   := $(ECO2_FLOW)/eco2_def_compare.log
ECO2_DEF_CASES := $(ECO2_DIR)/def_cases

eco2-def-compare: $(RELEASE_FLOW)/final.def $(ECO2_FLOW)/final.def $(ECO2_EDITS)
	@python3 flow/eco2_def_compare.py $^ > $(ECO2_DEF_LOG) 2>&1; status=$$?; \
	    cat $(ECO2_DEF_LOG); \
	    if [ $$status -eq 0 ] && ! grep -q "^def_compare: PASS" $(ECO2_DEF_LOG); then \
	        echo "def_compare: exit 0 without a verdict"; status=1; \
	    fi; exit $$status

# Planted cases, each written beside the ECO from release 2.1's final DEF:
# the planned connections alone must pass. On them, an unplanned net's
# wiring shifted, a clock net's wiring shifted, a cell moved, one pin more
# moved between planned nets, a cut DEF, a planned net listed as a clock
# net, the release DEF itself, where no planned net changed, and an edits
# file with a wrong release net must each fail.
# $(1) case, $(2) ECO DEF, $(3) the cause the verdict must name, $(4) more
# options, $(5) an edits file in place of the plan's
define def_compare_fails
	@echo "def_compare: $(notdir $(2)) $(4) $(notdir $(5)) expected to fail"
	@if python3 flow/eco2_def_compare.py $(RELEASE_FLOW)/final.def $(2) $(or $(5),$(ECO2_EDITS)) $(4) \
	        > $(ECO2_DEF_CASES)/$(1).log 2>&1; then \
	    cat $(ECO2_DEF_CASES)/$(1).log; echo "def_compare: passed a bad input"; exit 1; \
	fi
	@grep -h "^def_compare: FAIL" $(ECO2_DEF_CASES)/$(1).log || \
	    { cat $(ECO2_DEF_CASES)/$(1).log; echo "def_compare: failed without a verdict"; exit 1; }
	@grep -q "$(3)" $(ECO2_DEF_CASES)/$(1).log || \
	    { echo "def_compare: $(1) failed for another cause than '$(3)'"; exit 1; }
endef

eco2-def-compare-fails: $(RELEASE_FLOW)/final.def $(ECO2_EDITS)
	@mkdir -p $(ECO2_DEF_CASES)
	@python3 tests/cases/eco2_def_cases.py $(RELEASE_FLOW)/final.def $(ECO2_EDITS) $(ECO2_DEF_CASES)
	@python3 flow/eco2_def_compare.py $(RELEASE_FLOW)/final.def $(ECO2_DEF_CASES)/eco2_planned.def $(ECO2_EDITS) \
	    > $(ECO2_DEF_CASES)/planned.log 2>&1 || \
	    { cat $(ECO2_DEF_CASES)/planned.log; echo "def_compare: the planned connections alone failed"; exit 1; }
	@grep -h "^def_compare: PASS" $(ECO2_DEF_CASES)/planned.log
	$(call def_compare_fails,unplanned_wiring,$(ECO2_DEF_CASES)/eco2_unplanned_wiring.def,unplanned nets changed [1-9])
	$(call def_compare_fails,clock_wiring,$(ECO2_DEF_CASES)/eco2_clock_wiring.def,clock nets changed [1-9])
	$(call def_compare_fails,component_moved,$(ECO2_DEF_CASES)/eco2_component_moved.def,^def_compare: COMPONENTS DIFFER)
	$(call def_compare_fails,extra_connection,$(ECO2_DEF_CASES)/eco2_extra_connection.def,planned nets connected otherwise [1-9])
	$(call def_compare_fails,truncated,$(ECO2_DEF_CASES)/eco2_truncated.def,not read)
	$(call def_compare_fails,clock_list,$(ECO2_DEF_CASES)/eco2_planned.def,clock nets changed [1-9],--clock-nets $(ECO2_DEF_CASES)/eco2_clock_nets.txt)
	$(call def_compare_fails,unchanged,$(RELEASE_FLOW)/final.def,planned nets unchanged [1-9])
	$(call def_compare_fails,edits_off,$(ECO2_DEF_CASES)/eco2_planned.def,edits rows off the release [1-9],,$(ECO2_DEF_CASES)/eco2_edits_off.txt)
	@rm -f $(ECO2_DEF_CASES)/*.def
	@echo "def_compare: every planted case failed as expected"

# The floorplan check of the ECO layout with the plan's list of used spares,
# and every planted failure of release 2.1's floorplan check with it
.PHONY: eco2-floorplan eco2-def

eco2-floorplan: eco2-final $(ECO2_JSON)
	$(ECO2_CHECK) check-floorplan check-floorplan-fails check-spare-uses-fails \
	    FLOORPLAN_STAGE=15_eco2 SPARE_USES=$(ECO2_EDITS)

eco2-def: eco2-final $(ECO2_JSON)
	@$(MAKE) --no-print-directory eco2-def-compare eco2-def-compare-fails

# ECO 2 timing against release 2.1.
# Both layouts are timed as sign-off times them, each from the DEF and
# parasitics of its own sign-off run, one session for each corner and mode.
# Endpoints in the fan-out of the nets of the edits file keep 1.0 ns of
# setup at ss and their hold at ff; every other endpoint loses at most
# 0.02 ns.
ECO2_TIMING             ?= $(ECO2_DIR)/timing
ECO2_TIMING_VIEWS       ?= $(RELEASE_FLOW)/views
ECO2_TIMING_RELEASE_OUT ?= $(BUILD)/signoff/$(DESIGN_TOP)_100mhz_lp
ECO2_TIMING_ECO_OUT     ?= $(BUILD)/signoff/$(DESIGN_TOP)_100mhz_lp_eco2
ECO2_TIMING_RELEASE_DEF := $(ECO2_TIMING_RELEASE_OUT)/layout/final.def
ECO2_TIMING_ECO_DEF     := $(ECO2_TIMING_ECO_OUT)/layout/final.def
ECO2_TIMING_PLANT       := tests/cases/eco2_timing_load.tcl
ECO2_TIMING_DAMAGE      := missing_table unparsed_line renamed_endpoint changed_setup negative_hold
ECO2_TIMING_FILES       := flow/eco2_timing.tcl flow/timing_inputs.tcl $(ECO2_EDITS) $(SDC_FILES)

# $(1) table folder, $(2) DEF, $(3) sign-off folder, $(4) planted Tcl or nothing
define eco2_timing_tables
	@rm -rf $(1) && mkdir -p $(1)
	@for corner in $(CORNER_NAMES); do for mode in func shift; do \
	    PATH_DEF=$(2) PATH_SPEF=$(3)/parasitics/$$corner.spef PATH_SDC=constraints/$(DESIGN_TOP)_$$mode.sdc \
	    PATH_LEFS="$(addprefix $(ECO2_TIMING_VIEWS)/,sky130_fd_sc_hd.tlef sky130_fd_sc_hd_merged.lef $(SRAM).lef)" \
	    PATH_LIBS="$(SKY130_LIBS)/sky130_fd_sc_hd__$$corner.lib $(ECO2_TIMING_VIEWS)/$(SRAM)_TT_1p8V_25C.lib" \
	    ECO2_EDITS=$(ECO2_EDITS) ECO2_TABLE=$(1)/$${corner}_$$mode.tsv ECO2_CORNER=$$corner ECO2_MODE=$$mode \
	    ECO2_PLANT=$(4) openroad -no_init -no_splash -exit -threads 4 flow/eco2_timing.tcl \
	    > $(1)/$${corner}_$$mode.log 2>&1 || { tail -5 $(1)/$${corner}_$$mode.log; exit 1; }; \
	    grep -h "^eco2_timing:" $(1)/$${corner}_$$mode.log; \
	done; done
	@touch $(1)/done
endef

$(ECO2_TIMING)/release/done: $(ECO2_TIMING_RELEASE_DEF) $(ECO2_TIMING_FILES)
	$(call eco2_timing_tables,$(@D),$<,$(ECO2_TIMING_RELEASE_OUT),)

$(ECO2_TIMING)/eco/done: $(ECO2_TIMING_ECO_DEF) $(ECO2_TIMING_FILES)
	$(call eco2_timing_tables,$(@D),$<,$(ECO2_TIMING_ECO_OUT),)

$(ECO2_TIMING)/eco_planted/done: $(ECO2_TIMING_ECO_DEF) $(ECO2_TIMING_FILES) $(ECO2_TIMING_PLANT)
	$(call eco2_timing_tables,$(@D),$<,$(ECO2_TIMING_ECO_OUT),$(ECO2_TIMING_PLANT))

.PHONY: eco2-timing eco2-timing-fails
eco2-timing: $(ECO2_TIMING)/release/done $(ECO2_TIMING)/eco/done
	@python3 flow/eco2_timing_table.py $(ECO2_TIMING)/release $(ECO2_TIMING)/eco > $(ECO2_TIMING)/table.txt; \
	    status=$$?; cat $(ECO2_TIMING)/table.txt; exit $$status

# A load on one unchanged net of the ECO layout, and damaged copies of the
# ECO's tables, each must fail with its own reason
eco2-timing-fails: $(ECO2_TIMING)/release/done $(ECO2_TIMING)/eco/done $(ECO2_TIMING)/eco_planted/done
	@echo "eco2-timing: $(ECO2_TIMING_PLANT) in the ECO sessions, expected to fail"
	@if python3 flow/eco2_timing_table.py $(ECO2_TIMING)/release $(ECO2_TIMING)/eco_planted \
	    > $(ECO2_TIMING)/planted.txt 2>&1; then \
	    echo "eco2-timing: the comparison passed the planted load"; exit 1; \
	fi
	@tail -1 $(ECO2_TIMING)/planted.txt
	@tail -1 $(ECO2_TIMING)/planted.txt | grep -q "^eco2_timing: FAIL [0-9]* unchanged endpoint checks losing more than 0.02 ns;" \
	    || { echo "eco2-timing: the planted load failed for another reason"; exit 1; }
	@for case in $(ECO2_TIMING_DAMAGE); do \
	    words=$$(python3 tests/cases/eco2_timing_damage.py $(ECO2_TIMING)/eco $(ECO2_TIMING)/damage_$$case $$case) || exit 1; \
	    echo "eco2-timing: tables with $$case, expected to fail with '$$words'"; \
	    if python3 flow/eco2_timing_table.py $(ECO2_TIMING)/release $(ECO2_TIMING)/damage_$$case \
	        > $(ECO2_TIMING)/damage_$$case.txt 2>&1; then \
	        echo "eco2-timing: the comparison passed $$case"; exit 1; \
	    fi; \
	    tail -1 $(ECO2_TIMING)/damage_$$case.txt; \
	    grep -q "$$words" $(ECO2_TIMING)/damage_$$case.txt && tail -1 $(ECO2_TIMING)/damage_$$case.txt | grep -q "^eco2_timing: FAIL" \
	        || { echo "eco2-timing: $$case failed for another reason"; exit 1; }; \
	done
	@echo "eco2-timing: every planted fault failed as expected"

# Release 2.1's synthesized netlist, which reads the old ID
ECO2_OLD_NETLIST ?= $(SYNTH)/$(DESIGN_TOP).v

.PHONY: eco2-bench-id

# The patched bench fails on release 2.1's netlist at the ID read alone
# and passes on the patched RTL; the patched latency bench fails on
# release 2.1's RTL at the ID read alone
eco2-bench-id: $(ECO2_JSON) $(ECO2_OLD_NETLIST)
	@$(ECO2_SIM) ID_OLD_NETLIST=$(ECO2_OLD_NETLIST) ID_OLD_DESIGN_JSON=$(RELEASE_JSON) \
	    LATENCY_BENCH=$(ECO2_SRC)/tb/status_latency_tb.sv sim-id sim-id-fails sim-status-latency-id-fails

# Reset X check, port clock assertion and STATUS[2] latency on the patched
# copy, and the ID read on both netlists
eco2-sim: $(ECO2_JSON)
	@$(ECO2_SIM) LATENCY_BENCH=$(ECO2_SRC)/tb/status_latency_tb.sv \
	    sim-xcheck sim-xcheck-fault sim-gate-fault sim-status-latency sim-status-latency-fails
	@$(MAKE) --no-print-directory eco2-bench-id

eco2-signoff: eco2-checks
	signoff run $(ECO2_CONFIG)
	$(MAKE) eco2-timing eco2-timing-fails
	signoff run $(ECO2_CONFIG) --release --out $(BUILD)/signoff/eco2_release

# ----------------------------------------------------------------------------
# Releases laid out by a new run: 2.3 and 2.4
# ----------------------------------------------------------------------------
# Release 2.3 is release 2.2's patched copy with eco/release_2_3.patch
# applied after eco/eco2.patch, under build/r23/src. Release 2.4, the
# product, adds eco/release_2_4.patch, under build/r24/src. Every stage from
# synthesis to the GDS, and every own check, runs in make again with BUILD
# set to the release's folder and the copy's design description, so that
# release 2.1's and 2.2's databases stay as they are. At this commit
# release 2.3's copy serves only as the older RTL of the status reset
# bench; its layout rebuilds at its own commit.
R23_DIR     := $(BUILD)/r23
R23_SRC     := $(R23_DIR)/src
R23_PATCHES := $(ECO2_PATCH) eco/release_2_3.patch
R23_JSON    := $(R23_DIR)/design.json

R24_DIR     := $(BUILD)/r24
R24_SRC     := $(R24_DIR)/src
R24_PATCHES := $(R23_PATCHES) eco/release_2_4.patch
R24_JSON    := $(R24_DIR)/design.json
R24_CONFIG  := signoff/$(DESIGN_TOP)_100mhz_lp_2_4.toml

$(R23_SRC)/patch.inputs: FORCE
	$(call stamp,$(ECO2_SOURCES) $(R23_PATCHES),)

$(R23_JSON): $(R23_SRC)/patch.inputs
	$(call patched_copy,$(R23_SRC),$(R23_PATCHES))

$(R24_SRC)/patch.inputs: FORCE
	$(call stamp,$(ECO2_SOURCES) $(R24_PATCHES),)

$(R24_JSON): $(R24_SRC)/patch.inputs
	$(call patched_copy,$(R24_SRC),$(R24_PATCHES))

R24_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(R24_JSON) BUILD=$(R24_DIR) \
               LATENCY_BENCH=$(R24_SRC)/tb/status_latency_tb.sv

.PHONY: r23-source r24-source r24-final r24-checks r24-status-reset
r23-source: $(R23_JSON)

r24-source: $(R24_JSON)

r24-final: $(R24_JSON)
	@$(R24_MAKE) final

# The own checks of release 2.1's flow on the new layout, and the status
# handshake across resets of either domain alone
r24-checks: $(R24_JSON)
	@status=0; \
	$(R24_MAKE) -k own-checks || status=1; \
	$(MAKE) --no-print-directory r24-status-reset || status=1; \
	exit $$status

# Status handshake across pulses of sym_rst_n alone and of apb_presetn
# alone: passes on the release 2.4 copy and must fail on release 2.3's
r24-status-reset: $(R24_JSON) $(R23_JSON)
	@$(R24_MAKE) STATUS_RESET_OLD_JSON=$(R23_JSON) sim-status-reset sim-status-reset-fails

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
# Release 2.1, the 100 MHz grade with its power recovered. Release 2.0's
# configuration stays beside it and is run from its own commit.
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_100mhz_lp.toml
export SIGNOFF_CONFIG

# Function checks with coverage and mutants of release 2.1 and of the
# patched copies of releases 2.2 and 2.4, the flow through placement held to
# its constraints, macros, supplies and floorplan, each own check against
# its planted failure, equivalence of the placed netlist with the RTL, early
# sign-off on the placed DEF, the four-state reset check, the port clock
# assertion against its planted fault and the STATUS[2] latency, the last
# three also on release 2.2's copy with its ID read against release 2.1's
# netlist, and the status reset bench on release 2.4's copy and, where it
# must fail, on release 2.3's.
.PHONY: ci signoff signoff-2.2 own-checks
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function
	$(MAKE) eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/eco2_function
	$(MAKE) ci-flow ci-checks-fail check-floorplan-fails
	$(MAKE) equivalence equivalence-fails
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/9_place.def --out $(BUILD)/ci/early
	$(MAKE) sim-xcheck sim-xcheck-fault sim-gate-fault sim-status-latency sim-status-latency-fails
	$(MAKE) eco2-sim
	$(MAKE) r24-source
	signoff run $(R24_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/r24_function
	$(MAKE) r24-status-reset

# The project's own checks of the routed block and both netlists, with
# the floorplan check and the equivalence of the placed netlist. Each
# group is a target of its own, so that make -k runs every group and
# still fails when one fails.
OWN_GROUPS := own-clock own-floorplan own-routed own-ports own-scan own-sim
.PHONY: own-checks $(OWN_GROUPS)

own-checks: $(OWN_GROUPS)

own-clock: final
	$(MAKE) clock-report clock-report-fails

own-floorplan: final
	$(MAKE) check-floorplan check-floorplan-fails equivalence equivalence-fails

own-routed: final
	$(MAKE) equivalence-routed equivalence-routed-fails

own-ports: final
	$(MAKE) port-compare PORT_RUNS=all
	$(MAKE) port-compare-fails flop-count flop-count-fails

own-scan: final
	$(MAKE) scan-shift scan-shift-routed scan-shift-fails

own-sim: final
	$(MAKE) sim-xcheck sim-xcheck-fault sim-gate-fault sim-status-latency sim-status-latency-fails

# Release 2.4: every stage of its copy to GDS, the own checks, the whole
# sign-off run and the release bars. A failing own check does not stop the
# sign-off runs, and the target fails at the end.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory r24-checks || { status=1; echo "signoff: an own check of release 2.4 failed"; }; \
	signoff run $(R24_CONFIG) || status=1; \
	signoff run $(R24_CONFIG) --release --out $(BUILD)/signoff/r24_release || status=1; \
	exit $$status

# Release 2.1: every stage to GDS, the own checks, the whole sign-off run
# and the release bars; then release 2.2: the ECO on that database, its own
# checks, its whole sign-off run and its release bars
signoff-2.2:
	@status=0; \
	$(MAKE) -k own-checks || { status=1; echo "signoff: an own check of release 2.1 failed"; }; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	signoff run $(SIGNOFF_CONFIG) --release --out $(BUILD)/signoff/release || status=1; \
	$(MAKE) -k eco2-checks || { status=1; echo "signoff: an own check of release 2.2 failed"; }; \
	signoff run $(ECO2_CONFIG) || status=1; \
	$(MAKE) eco2-timing eco2-timing-fails || { status=1; echo "signoff: the timing of release 2.2 against release 2.1 failed"; }; \
	signoff run $(ECO2_CONFIG) --release --out $(BUILD)/signoff/eco2_release || status=1; \
	exit $$status

clean-flow:
	rm -rf $(FLOW) $(SYNTH) $(SYNTH_IHP)
