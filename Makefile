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

# ------------------------------------------------------------------------------
# Entry points
# ------------------------------------------------------------------------------

.PHONY: help test ci model signoff clean

help:
	@echo "make test      continuous integration checks (same as make ci)"
	@echo "make bench     testbench runs in the simulator"
	@echo "make model     protocol models (outside CI)"
	@echo "make synth floorplan place   layout stages"
	@echo "make signoff   full rebuild and sign-off"

test: ci

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------

model:
	bash model/run.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/bench $(BUILD)/signoff $(BUILD)/ci
