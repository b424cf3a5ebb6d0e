# ==============================================================================
# eco.mk : ECO 1, the completer_id register, on release 1.3
# ==============================================================================

ECO_DIR      := build/eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW     := $(ECO_DIR)/flow
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_FILES    := $(ECO_SRC)/files.f
ECO_STAGE    := $(ECO_FLOW)/final
ECO_SCRIPTS  := eco/eco1.tcl eco/cones.py eco/registers.txt
ECO_BASE_FLOW := build/flow
ECO_BASE     := $(ECO_BASE_FLOW)/final/final.odb

.PHONY: eco1-source eco1-synth eco1 eco1-gds eco1-views eco1-picture eco1-bench signoff-eco1 ci-eco1 eco1-floorplan

# The flow's GDS, view and check rules build the ECO's files in a make of
# their own with FLOW_DIR at the ECO, which reads no rule of this file.
ifndef ECO_SUBMAKE

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The frozen RTL and testbench are copied and patched under build/, and the
# copy's file list names the copied files, so that nothing reads the frozen
# sources by mistake. The patches must apply without fuzz.
$(ECO_SRC)/inputs.sha: FORCE
	@$(call content_digest,$(ECO_PATCHES) rtl/files.f $(RTL_SOURCES) $(wildcard tb/*.sv) design.json eco/design.json)

$(ECO_FILES): $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -F0 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f > $@

eco1-source: $(ECO_FILES)

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

$(ECO_FLOW)/synth/inputs.sha: $(ECO_FILES) FORCE
	@$(call content_digest,$(ECO_FILES) $(wildcard $(ECO_SRC)/rtl/*.sv) $(SDC_FUNC) $(SDC_COMMON) tools/synth.tcl)

$(ECO_FLOW)/synth/synth.v: FLOW_DIR := $(ECO_FLOW)
$(ECO_FLOW)/synth/synth.v: RTL_FILE_LIST := $(ECO_FILES)
$(ECO_FLOW)/synth/synth.v: SYNTH_DIR := $(ECO_FLOW)/synth
$(ECO_FLOW)/synth/synth.v: $(ECO_FLOW)/synth/inputs.sha
	$(run_synthesis)

eco1-synth: $(ECO_FLOW)/synth/synth.v

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------

# The registers that eco/registers.txt names get their fan-in cones from the
# patched netlist, then the stage places, routes and repairs the change on
# release 1.3's final database. Its database, DEF, netlist and chain list
# take the final stage's names under $(ECO_FLOW), so that the GDS, views and
# checks of the flow read them as they read the base's.
ECO_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeram_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)

$(ECO_STAGE)/inputs.sha: $(ECO_BASE) $(ECO_FLOW)/synth/synth.v FORCE
	@$(call content_digest,$(ECO_SCRIPTS) $(STAGE_SCRIPTS) $(TIMED_INPUTS) $(ECO_BASE) $(ECO_BASE_FLOW)/cts/chains.txt \
	    $(ECO_BASE_FLOW)/trunk/trunk.spef $(ECO_FLOW)/synth/synth.v)

$(ECO_STAGE)/final.odb: $(ECO_STAGE)/inputs.sha
	mkdir -p $(@D)
	python3 eco/cones.py --patched $(ECO_FLOW)/synth/synth.v --base $(ECO_BASE_FLOW)/final/final.v \
	    --lef $(ECO_LEFS) --registers eco/registers.txt --out $(@D)/cones.txt > $(@D)/cones.log 2>&1 \
	    || { cat $(@D)/cones.log; exit 1; }
	grep -v 'structure only' $(@D)/cones.log
	FLOW_DIR=$(ECO_BASE_FLOW) ECO_STAGE_DIR=$(@D) ECO_CONES=$(@D)/cones.txt $(LAYOUT) -exit eco/eco1.tcl > $(@D)/eco1.log 2>&1 \
	    || { tail -20 $(@D)/eco1.log; exit 1; }
	grep '^eco1:' $(@D)/eco1.log

eco1: $(ECO_STAGE)/final.odb

# ------------------------------------------------------------------------------
# GDS, views and picture
# ------------------------------------------------------------------------------

ECO_MAKE = $(MAKE) --no-print-directory ECO_SUBMAKE=1 FLOW_DIR=$(ECO_FLOW) -o $(ECO_STAGE)/final.odb

eco1-gds: $(ECO_STAGE)/final.odb
	$(ECO_MAKE) $(ECO_STAGE)/final.gds

eco1-views: eco1-gds
	$(ECO_MAKE) views

# The base's overview picture, with every cell that the ECO added ringed
eco1-picture: $(ECO_STAGE)/final.odb flow/overview.py
	python3 flow/overview.py --def $(ECO_STAGE)/final.def --lef $(GDS_LEFS) --mark $(ECO_STAGE)/new_cells.txt \
	    --mark-label "cells added by ECO 1" --width 640 --out $(ECO_DIR)/eco1.png > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	cat $(ECO_DIR)/picture.log

doc/eco1.png: eco1-picture
	cp $(ECO_DIR)/eco1.png $@

# ------------------------------------------------------------------------------
# Testbench and sign-off
# ------------------------------------------------------------------------------

ECO_BENCH_DIR  := $(ECO_DIR)/bench
ECO_BENCH_RUNS := $(BENCH_RUNS) completer_id
ECO_BENCH_FILES = sim/macros/fakeram7_64x256.sv sim/macros/fakeram7_64x28.sv sim/macros/fakeram_32x46.sv \
                  sim/cells/ICGx1_ASAP7_75t_R.sv $(shell cat $(ECO_FILES) 2>/dev/null) \
                  $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')

$(ECO_BENCH_DIR)/files.f: $(ECO_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(ECO_BENCH_FILES) > $@

eco1-bench: $(addprefix $(ECO_BENCH_DIR)/,$(addsuffix .log,$(ECO_BENCH_RUNS)))

$(ECO_BENCH_DIR)/%.log: $(ECO_BENCH_DIR)/files.f FORCE
	$(call run_bench,$(ECO_BENCH_DIR)/files.f,$@,$(call bench_args,$*))

# The ECO's own checks read its database, chain list and views, sign-off's
# parasitics of it, and the base's placed DEF for the SRAM input paths, which
# the ECO leaves alone.
ECO_CHECK_SETTINGS = ECO_SUBMAKE=1 FLOW_DIR=$(ECO_FLOW) CHECKS_DIR=build/checks_eco1 CHECK_STAGE=final \
                     CHECK_CHAINS=$(ECO_STAGE)/chains.txt CHECK_SPEF=build/signoff/$(DESIGN_TOP)_eco1/parasitics/TT.spef \
                     CHECK_PLACED_DB=$(ECO_BASE_FLOW)/place/place.def RESET_X_FILE_LIST=$(ECO_FILES)

signoff-eco1: eco1-gds eco1-views $(ECO_FLOW)/synth/synth.v
	failed=0; \
	signoff run signoff/$(DESIGN_TOP)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(ECO_CHECK_SETTINGS) $(PROJECT_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory eco1-floorplan || failed=1; \
	exit $$failed

# The floorplan check of the placed design on the ECO's final DEF, with the
# sixteen chains traced and their lengths held within one flop. Its layer
# item reads placed designs only, so it is left out on the routed one.
ECO_FLOORPLAN_ITEMS = outline keepout macros pins chains

eco1-floorplan: $(ECO_STAGE)/final.odb
	mkdir -p build/checks_eco1
	CHECK_DEF=$(ECO_STAGE)/final.def CHECK_ITEMS="$(ECO_FLOORPLAN_ITEMS)" CHECK_CHAINS=16 \
	    $(CHECK_FLOORPLAN) > build/checks_eco1/floorplan.log 2>&1 || { cat build/checks_eco1/floorplan.log; exit 1; }
	grep -h -E '^(Outline|Utilization|Keep-out|Macros|Pins|Layers|Chains|check_floorplan)' build/checks_eco1/floorplan.log

# Function checks of the ECO configuration on the patched copy
ci-eco1: $(ECO_FILES)
	signoff run signoff/$(DESIGN_TOP)_eco1.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci-eco1

endif
