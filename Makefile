# ==============================================================================
# Makefile : build, test and sign-off of breccia_ibr
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DEFAULT_GOAL := help

TOP          := breccia_ibr
SIGNOFF_CFG  := signoff/$(TOP).toml
BUILD        := build
THREADS      ?= 8

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------

.PHONY: help test ci ci-function ci-early model clean

help:
	@echo "make test      continuous integration checks (same as make ci)"
	@echo "make bench     testbench runs in the simulator"
	@echo "make model     protocol models (outside CI)"
	@echo "make synth floorplan place   layout stages"
	@echo "make signoff   full rebuild and sign-off"

test: ci

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Function checks of the sign-off command, the flow through placement with
# its own stops, equivalence of the placed netlist, the early sign-off of
# the placed layout, and the project's own checks that need no routing.
ci: ci-function flow-ci eqcheck-ci ci-early reset-x-rtl reset-x-netlist vt-share check-cases

ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci-function

ci-early: place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_DIR)/place/place.def -j $(THREADS) --out $(BUILD)/signoff/ci-early

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------

model:
	bash model/run.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/bench $(BUILD)/signoff $(BUILD)/ci
