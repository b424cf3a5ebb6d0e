# ==============================================================================
# flow.mk : layout stages, hand-off views and sign-off
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR      ?= build/flow
DESIGN_TOP    ?= breccia_ibr
RTL_FILE_LIST ?= rtl/files.f
SDC_FUNC      ?= constraints/breccia_ibr_func.sdc
SDC_SHIFT     ?= constraints/breccia_ibr_shift.sdc
SDC_COMMON    ?= constraints/breccia_ibr_common.sdc

export PLATFORM_DIR FLOW_DIR DESIGN_TOP RTL_FILE_LIST SDC_FUNC SDC_SHIFT
export SYNTH_DIR = $(FLOW_DIR)/synth

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan place flow-ci check-floorplan-case check-constraints-cases equivalence-ci flow-picture flow-congestion FORCE
.PHONY: stitch cts route eco eco2 trunk final gds views layout-picture layout-overview signoff-base signoff-quick

# ------------------------------------------------------------------------------
# Content of the inputs
# ------------------------------------------------------------------------------

# A stage's inputs.sha holds the digest of everything that the stage reads and
# is rewritten only when that changes, so a stage runs again on new content
# and not on new dates.
define content_digest
	mkdir -p $(@D)
	cat $(sort $(1)) | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

RTL_SOURCES   = $(shell sed -e 's#//.*##' -e 's/\#.*//' -e '/^[[:space:]]*+/d' $(RTL_FILE_LIST) 2>/dev/null)
SYNTH_INPUTS  = $(RTL_FILE_LIST) $(RTL_SOURCES) $(SDC_FUNC) $(SDC_COMMON) tools/synth.tcl
STAGE_SCRIPTS = flow/settings.tcl flow/kit.tcl flow/checks.tcl tools/layout_options.tcl

$(FLOW_DIR)/synth/inputs.sha: FORCE
	@$(call content_digest,$(SYNTH_INPUTS))

$(FLOW_DIR)/synth/synth.v: $(FLOW_DIR)/synth/inputs.sha
	$(run_synthesis)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own .odb and
# .def under $(FLOW_DIR)/<stage>. The rules stage runs the rule script through
# a stage script of its own, so that the rule script needs no settings.
LAYOUT_STAGES = floorplan pdn rules pins scan place stitch cts route eco eco2 trunk final
RULE_SCRIPTS   = flow/rules.tcl flow/padded_cells.tcl
TIMED_INPUTS   = $(RULE_SCRIPTS) flow/timing.tcl flow/short_pads.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)
floorplan_from = $(FLOW_DIR)/synth/synth.v
pdn_from       = $(FLOW_DIR)/floorplan/floorplan.odb flow/short_pads.tcl
rules_from     = $(FLOW_DIR)/pdn/pdn.odb $(RULE_SCRIPTS)
pins_from      = $(FLOW_DIR)/rules/rules.odb $(RULE_SCRIPTS)
scan_from      = $(FLOW_DIR)/pins/pins.odb
place_from     = $(FLOW_DIR)/scan/scan.odb $(RULE_SCRIPTS) $(SDC_FUNC) $(SDC_COMMON)
stitch_from    = $(FLOW_DIR)/place/place.odb $(RULE_SCRIPTS)
cts_from       = $(FLOW_DIR)/stitch/stitch.odb flow/clock_tree.tcl flow/scan_order.tcl $(TIMED_INPUTS)
route_from     = $(FLOW_DIR)/cts/cts.odb $(TIMED_INPUTS)
eco_from       = $(FLOW_DIR)/route/route.odb $(TIMED_INPUTS)
eco2_from      = $(FLOW_DIR)/eco/eco.odb flow/eco.tcl $(TIMED_INPUTS)
trunk_from     = $(FLOW_DIR)/eco2/eco2.odb $(TIMED_INPUTS)
final_from     = $(FLOW_DIR)/trunk/trunk.odb
rules_script   = flow/rules_stage.tcl

define layout_stage
$(1)_script ?= flow/$(1).tcl

$(FLOW_DIR)/$(1)/inputs.sha: $$(filter $(FLOW_DIR)/%,$$($(1)_from)) FORCE
	@$$(call content_digest,$$($(1)_script) $(STAGE_SCRIPTS) $$($(1)_from))

$(FLOW_DIR)/$(1)/$(1).odb: $(FLOW_DIR)/$(1)/inputs.sha
	$$(call run_stage,$(1),$$($(1)_script))
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

synth: $(FLOW_DIR)/synth/synth.v

floorplan: $(FLOW_DIR)/scan/scan.odb

place: $(FLOW_DIR)/place/place.odb

stitch: $(FLOW_DIR)/stitch/stitch.odb

cts: $(FLOW_DIR)/cts/cts.odb

route: $(FLOW_DIR)/route/route.odb

eco: $(FLOW_DIR)/eco/eco.odb

eco2: $(FLOW_DIR)/eco2/eco2.odb

trunk: $(FLOW_DIR)/trunk/trunk.odb

final: $(FLOW_DIR)/final/final.odb

# The project's floorplan check runs in OpenROAD on the DEF.
CHECK_FLOORPLAN = openroad -exit scripts/check_floorplan.tcl
FLOORPLAN_ITEMS = outline utilization keepout macros
PLACED_ITEMS    = outline keepout macros pins layers chains
CHECK_CASE      = tests/cases/floorplan_rotated_macro_west_pin

# Synthesis through placement, then each mode's constraints on the placed
# design and the floorplan targets. A stage stops on an unconstrained
# endpoint, a constraint that matches nothing, a macro out of place and a
# supply pin on no net. The chains are checked as unstitched until the stage
# that stitches them lands.
flow-ci: place check-floorplan-case check-constraints-cases
	$(call run_mode_check,$(SDC_FUNC),$(FLOW_DIR)/place/mode_func.log)
	$(call run_mode_check,$(SDC_SHIFT),$(FLOW_DIR)/place/mode_shift.log)
	CHECK_DEF=$(FLOW_DIR)/floorplan/floorplan.def CHECK_ITEMS="$(FLOORPLAN_ITEMS)" \
	    $(CHECK_FLOORPLAN) > $(FLOW_DIR)/floorplan/check.log 2>&1 || { cat $(FLOW_DIR)/floorplan/check.log; exit 1; }
	CHECK_DEF=$(FLOW_DIR)/place/place.def CHECK_ITEMS="$(PLACED_ITEMS)" CHECK_CHAINS=unstitched \
	    $(CHECK_FLOORPLAN) > $(FLOW_DIR)/place/check.log 2>&1 || { cat $(FLOW_DIR)/place/check.log; exit 1; }
	grep -h -E '^(Outline|Utilization|Keep-out|Macros|Pins|Layers|Chains|check_floorplan)' \
	    $(FLOW_DIR)/floorplan/check.log $(FLOW_DIR)/place/check.log

# The check must fail on a layout with a turned macro and a pin on the wrong
# edge, and name both.
check-floorplan-case:
	mkdir -p $(FLOW_DIR)
	CHECK_DEF=$(CHECK_CASE).def CHECK_ITEMS="outline keepout macros pins" \
	    $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_case.log 2>&1; test $$? -eq 1
	grep -F -x -f $(CHECK_CASE).expect $(FLOW_DIR)/check_case.log | diff - $(CHECK_CASE).expect

# The constraint checks must stop on a pattern that matches nothing and on
# outputs without a budget.
check-constraints-cases: place
	for sdc in tests/cases/constraints_no_match.sdc tests/cases/constraints_clocks_only.sdc; do \
	    log=$(FLOW_DIR)/place/case_$$(basename $$sdc .sdc).log; \
	    if ( $(call run_mode_check,$$sdc,$$log) ) > /dev/null 2>&1; then \
	        echo "$$sdc passed the constraint checks"; exit 1; \
	    fi; \
	    grep -h '^Error' $$log; \
	done

equivalence-ci: place
	$(run_equivalence)

# Picture of the placed block, drawn by OpenROAD's GUI library
flow-picture: place
	PICTURE_DEF=$(FLOW_DIR)/place/place.def PICTURE_PNG=$(FLOW_DIR)/place.png PICTURE_LAYERS="" \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# Congestion of the placed block by a global route that is not kept
flow-congestion: place
	$(call run_stage_script,congestion,$(FLOW_DIR)/place/congestion.log)

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout streams the final DEF with the platform's layer map and puts in the
# cells' layouts. The SRAMs have none and stay black boxes.
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeram_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/final/final.gds: $(FLOW_DIR)/final/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final/final.def -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	    -rd cell_gds="$(CELL_GDS)" -rd black_boxes="fakeram*" > $(FLOW_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/final/gds.log; exit 1; }

gds: $(FLOW_DIR)/final/final.gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR  = $(FLOW_DIR)/views
VIEW_SDC   = $(VIEWS_DIR)/sdc

# One view, $(1), at one corner, $(2), in a session of its own
define run_view
	mkdir -p $(VIEWS_DIR)
	VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC_DIR=$(VIEW_SDC) \
	    $(call run_stage_script,views,$(VIEWS_DIR)/$(1)_$(2).log)
endef
VIEW_CORNERS = SS TT FF
VIEW_FILES   = $(addprefix $(VIEWS_DIR)/$(DESIGN_TOP),.gds .lef .v .spef _func.sdc _shift.sdc \
                 $(foreach corner,$(VIEW_CORNERS),_$(corner).lib))

$(VIEWS_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/final/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_TOP).v: $(FLOW_DIR)/final/final.odb
	mkdir -p $(@D)
	cp $(FLOW_DIR)/final/final.v $@

$(VIEWS_DIR)/$(DESIGN_TOP).lef: $(FLOW_DIR)/final/final.odb flow/views.tcl flow/abstract.tcl flow/settings.tcl
	$(call run_view,lef,none)

$(VIEWS_DIR)/$(DESIGN_TOP).spef: $(FLOW_DIR)/final/final.odb flow/views.tcl
	$(call run_view,spef,none)

$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc &: $(FLOW_DIR)/final/final.odb flow/views.tcl $(TIMED_INPUTS)
	$(call run_view,sdc,none)

# The timing models are written from a copy of the constraints without the
# ports' driving cell, which the model would otherwise count into every arc.
$(VIEW_SDC)/sdc.stamp: $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON)
	mkdir -p $(@D)
	for sdc in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(@D)/$$(basename $$sdc); done
	touch $@

# Every model reads the SPEF view, so that models, parasitics and the model
# check agree.
$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib: $(FLOW_DIR)/final/final.odb flow/views.tcl $(VIEW_SDC)/sdc.stamp \
                                  $(VIEWS_DIR)/$(DESIGN_TOP).spef
	$(call run_view,liberty,$*)

views: $(VIEW_FILES)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

layout-picture: $(FLOW_DIR)/final.png

layout-overview: $(FLOW_DIR)/overview.png

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final/final.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final/final.def PICTURE_PNG=$@ PICTURE_LAYERS="M5 M6 M7" PICTURE_RESOLUTION=0.5 \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }

# Overview of the final layout without routing: SRAMs coloured by unit, the
# monitor keep-out, the pins and the standard cells by density, with a legend
$(FLOW_DIR)/overview.png: $(FLOW_DIR)/final/final.odb flow/overview.py
	python3 flow/overview.py --def $(FLOW_DIR)/final/final.def --lef $(GDS_LEFS) --width 640 --out $@ \
	    > $(FLOW_DIR)/overview.log 2>&1 || { tail -20 $(FLOW_DIR)/overview.log; exit 1; }
	cat $(FLOW_DIR)/overview.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_JOBS   ?= 4
SIGNOFF_FLAGS  ?=
SIGNOFF_QUICK  ?= slack,electrical,clocks
CHECK_JOBS     ?= 4
PROJECT_CHECKS  = reset-x-rtl reset-x-netlist vt-share manufacturability metal-rules clock-skew exceptions scan-shift \
                  abstract-view model-arcs
CHECKS_FILE     = scripts/checks.mk
# The layout checks read the parasitics that sign-off extracted from the
# final layout, so that the clock figures are sign-off's. The flow's own SPEF
# differs from them by up to 2% on the clock nets. The SRAM input paths that
# bound the SRAM clock lead are timed on the place stage's DEF, ahead of the
# clock tree and hold repair.
SIGNOFF_SPEF    = build/signoff/$(DESIGN_TOP)/parasitics/TT.spef
CHECK_SETTINGS  = CHECK_STAGE=final CHECK_CHAINS=$(FLOW_DIR)/cts/chains.txt \
                  CHECK_SPEF=$(SIGNOFF_SPEF) CHECK_PLACED_DB=$(FLOW_DIR)/place/place.def

# Every level is rebuilt as needed, then sign-off and the project's own checks
# run, which the Makefile takes from $(CHECKS_FILE). The checks run side by
# side, CHECK_JOBS at a time, and all of them run before the target fails on
# any.
signoff-base: $(FLOW_DIR)/final/final.gds $(FLOW_DIR)/synth/synth.v views
	failed=0; \
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(PROJECT_CHECKS); do \
	    grep -q "^$$check:" $(CHECKS_FILE) || { echo "signoff: $$check is not in $(CHECKS_FILE)"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(CHECK_SETTINGS) $(PROJECT_CHECKS) || failed=1; \
	exit $$failed

# Slack, electrical and clock checks alone, between layouts
signoff-quick: $(FLOW_DIR)/final/final.gds
	signoff run signoff/$(DESIGN_TOP).toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_QUICK) --out build/signoff_quick
