# ==============================================================================
# flow.mk : synthesis, floorplan and placement targets
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR      ?= build/flow
DESIGN_TOP    ?= breccia_ibr
RTL_FILE_LIST ?= rtl/files.f
SDC_FUNC      ?= constraints/breccia_ibr_func.sdc
SDC_SHIFT     ?= constraints/breccia_ibr_shift.sdc
SDC_COMMON    ?= constraints/breccia_ibr_common.sdc

export PLATFORM_DIR FLOW_DIR DESIGN_TOP RTL_FILE_LIST SDC_FUNC
export SYNTH_DIR = $(FLOW_DIR)/synth

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan place flow-ci check-floorplan-case check-constraints-cases eqcheck-ci flow-picture flow-congestion FORCE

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
STAGE_SCRIPTS = flow/settings.tcl flow/kit.tcl flow/checks.tcl

$(FLOW_DIR)/synth/inputs.sha: FORCE
	@$(call content_digest,$(SYNTH_INPUTS))

$(FLOW_DIR)/synth/synth.v: $(FLOW_DIR)/synth/inputs.sha
	$(run_synthesis)

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own .odb and
# .def under $(FLOW_DIR)/<stage>.
LAYOUT_STAGES = floorplan pdn rules pins scan place
floorplan_from = $(FLOW_DIR)/synth/synth.v
pdn_from       = $(FLOW_DIR)/floorplan/floorplan.odb
rules_from     = $(FLOW_DIR)/pdn/pdn.odb
pins_from      = $(FLOW_DIR)/rules/rules.odb flow/rules.tcl
scan_from      = $(FLOW_DIR)/pins/pins.odb
place_from     = $(FLOW_DIR)/scan/scan.odb flow/rules.tcl $(SDC_FUNC) $(SDC_COMMON)

define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha: $$(filter $(FLOW_DIR)/%,$$($(1)_from)) FORCE
	@$$(call content_digest,flow/$(1).tcl $(STAGE_SCRIPTS) $$($(1)_from))

$(FLOW_DIR)/$(1)/$(1).odb: $(FLOW_DIR)/$(1)/inputs.sha
	$$(call run_stage,$(1))
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

synth: $(FLOW_DIR)/synth/synth.v

floorplan: $(FLOW_DIR)/scan/scan.odb

place: $(FLOW_DIR)/place/place.odb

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

eqcheck-ci: place
	$(run_equivalence)

# Picture of the placed block, drawn by OpenROAD's GUI library
flow-picture: place
	PICTURE_DEF=$(FLOW_DIR)/place/place.def PICTURE_PNG=$(FLOW_DIR)/place.png PICTURE_LAYERS="" \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# Congestion of the placed block by a global route that is not kept
flow-congestion: place
	$(call run_stage_script,congestion,$(FLOW_DIR)/place/congestion.log)
