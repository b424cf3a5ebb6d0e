# ==============================================================================
# Makefile : build, test and sign-off of breccia_ibr
# ==============================================================================

SHELL        := /bin/bash
.DEFAULT_GOAL := help

TOP          := breccia_ibr
SIGNOFF_CFG  := signoff/$(TOP).toml
BUILD        := build
THREADS      ?= 8

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include formal/formal.mk

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------

.PHONY: help test ci ci-function ci-early bench model clean signoff

help:
	@echo "make test      continuous integration checks (same as make ci)"
	@echo "make bench     testbench runs in the simulator"
	@echo "make model     protocol models (outside CI)"
	@echo "make mutant-proof   proof of mutant 20 (outside CI)"
	@echo "make synth floorplan place   layout stages"
	@echo "make signoff   full rebuild and sign-off"

test: ci

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Function checks of the sign-off command with coverage, the flow through
# placement with its own stops, equivalence of the placed netlist, the early
# sign-off of the placed layout, and the project's own checks that need no
# routing.
ci: ci-function flow-ci equivalence-ci ci-early reset-x-rtl reset-x-netlist vt-share check-cases

ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-function

ci-early: place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_DIR)/place/place.def -j $(THREADS) --out $(BUILD)/signoff/ci-early

# ------------------------------------------------------------------------------
# Testbench in the simulator
# ------------------------------------------------------------------------------

BENCH_DIR   := $(BUILD)/bench
BENCH_RUNS  := workload latency sizes config misses invalidate poison backpressure \
               core_reset walker_reset random1 random2 completer_id fill_at_reset reset_overlap \
               token_band rate
BENCH_FILES := sim/macros/fakeram7_64x256.sv sim/macros/fakeram7_64x28.sv \
               sim/macros/fakeram_32x46.sv sim/cells/ICGx1_ASAP7_75t_R.sv \
               $(shell cat rtl/files.f) \
               $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

bench_args_random1 := +test=random +seed=1
bench_args_random2 := +test=random +seed=2
bench_args = $(or $(bench_args_$(1)),+test=$(1))

$(BENCH_DIR)/files.f: design.json rtl/files.f
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) > $@

bench: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS)))

$(BENCH_DIR)/%.log: $(BENCH_DIR)/files.f FORCE
	$(call run_bench,$(BENCH_DIR)/files.f,$@,$(call bench_args,$*))

# ------------------------------------------------------------------------------
# Layout picture of the README, drawn from the final layout
# ------------------------------------------------------------------------------

doc/layout.png: $(FLOW_DIR)/overview.png
	cp $< $@

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------

model:
	bash model/run.sh

signoff: signoff-base

clean:
	rm -rf $(BUILD)/flow $(BUILD)/bench $(BUILD)/signoff $(BUILD)/ci $(BUILD)/formal
