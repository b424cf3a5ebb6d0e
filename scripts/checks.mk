# ==============================================================================
# checks.mk : the project's own checks beside sign-off
# ==============================================================================

FLOW_DIR      ?= build/flow
CHECKS_DIR    ?= build/checks
CHECK_STAGE   ?= place
CHECK_DB      ?= $(FLOW_DIR)/$(CHECK_STAGE)/$(CHECK_STAGE).def
CHECK_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE)/$(CHECK_STAGE).v
CHECK_CHAINS  ?= $(FLOW_DIR)/$(CHECK_STAGE)/chains.txt
CHECK_SPEF    ?=
CHECK_PLACED_DB ?= $(FLOW_DIR)/place/place.def
SKEW_CORNERS  ?= SS TT FF
# ps from the mean arrival at every corner for the register that the port
# budgets count from
REFERENCE_LIMIT ?= 10

.PHONY: reset-x-rtl reset-x-netlist vt-share manufacturability metal-rules clock-skew exceptions scan-shift \
        abstract-view model-arcs check-cases check-case-reset-x check-case-scan-shift

# A layout check in its own OpenROAD session: $(1) sets its environment, $(2)
# is the script, $(3) the log and $(4) the prefix of its result lines. A run
# that prints no result line has crashed and fails as one that cannot run.
define run_layout_check
	mkdir -p $(dir $(3))
	status=0; $(1) openroad -exit $(2) > $(3) 2>&1 || status=$$?; \
	    grep '^$(4):' $(3) || { tail -20 $(3); status=2; }; \
	    exit $$status
endef

# ------------------------------------------------------------------------------
# Four-state reset run
# ------------------------------------------------------------------------------

reset-x-rtl:
	scripts/reset_x_check files rtl $(CHECKS_DIR)/reset_x_rtl
	$(call run_reset_x,$(CHECKS_DIR)/reset_x_rtl/files.f,$(CHECKS_DIR)/reset_x_rtl/sim.log,rtl)
	scripts/reset_x_check judge $(CHECKS_DIR)/reset_x_rtl/sim.log

reset-x-netlist:
	scripts/reset_x_check files netlist $(CHECK_NETLIST) $(CHECKS_DIR)/reset_x_netlist
	$(call run_reset_x,$(CHECKS_DIR)/reset_x_netlist/files.f,$(CHECKS_DIR)/reset_x_netlist/sim.log,netlist)
	scripts/reset_x_check judge $(CHECKS_DIR)/reset_x_netlist/sim.log

# ------------------------------------------------------------------------------
# Layout counts
# ------------------------------------------------------------------------------

vt-share:
	$(call run_layout_check,CHECK_DB=$(CHECK_DB),scripts/vt_share.tcl,$(CHECKS_DIR)/vt_share.log,vt_share)

# The counts take this block's views and rule values from the layout settings.
manufacturability:
	$(call run_layout_check,CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=scripts/check_settings.tcl,scripts/manufacturability.tcl,$(CHECKS_DIR)/manufacturability.log,manufacturability)

# Two sessions for each corner. The first times each SRAM's shortest input
# path on the placed netlist, which sets the SRAM's least clock lead in the
# second, and the second writes each register's arrival for the reference
# check that follows. Every corner runs before the target fails.
clock-skew:
	mkdir -p $(CHECKS_DIR)/clock_skew
	failed=0; for corner in $(SKEW_CORNERS); do \
	    paths=$(CHECKS_DIR)/clock_skew/sram_paths_$$corner.txt; rm -f $$paths; \
	    log=$(CHECKS_DIR)/clock_skew/sram_paths_$$corner.log; status=0; \
	    CHECK_PLACED_DB=$(CHECK_PLACED_DB) CHECK_CORNER=$$corner CHECK_SRAM_PATHS=$$paths \
	        openroad -threads 4 -exit scripts/sram_paths.tcl > $$log 2>&1 || status=$$?; \
	    grep '^sram_paths:' $$log || { tail -20 $$log; status=2; }; \
	    test $$status -eq 0 || failed=1; \
	    log=$(CHECKS_DIR)/clock_skew/$$corner.log; status=0; \
	    arrivals=$(CHECKS_DIR)/clock_skew/arrivals_$$corner.tsv; rm -f $$arrivals; \
	    CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner CHECK_SRAM_PATHS=$$paths \
	        CHECK_ARRIVALS=$$arrivals openroad -threads 4 -exit scripts/clock_skew.tcl > $$log 2>&1 || status=$$?; \
	    grep '^clock_skew:' $$log || { tail -20 $$log; status=2; }; \
	    test $$status -eq 0 || failed=1; \
	done; \
	scripts/clock_reference $(REFERENCE_LIMIT) $(foreach corner,$(SKEW_CORNERS),$(CHECKS_DIR)/clock_skew/arrivals_$(corner).tsv) \
	    || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Metal rules over the whole die
# ------------------------------------------------------------------------------

# The rules whose value turns on the length of the facing edges or on a
# shape's width, measured on every shape of the final GDS. Every place goes
# to the markers file.
METAL_RULES_GDS ?= $(FLOW_DIR)/final/final.gds

metal-rules:
	mkdir -p $(CHECKS_DIR)
	status=0; python3 scripts/metal_rules.py $(METAL_RULES_GDS) $(CHECKS_DIR)/metal_rules_markers.txt \
	    > $(CHECKS_DIR)/metal_rules.log 2>&1 || status=$$?; \
	    grep '^metal_rules:' $(CHECKS_DIR)/metal_rules.log || { tail -20 $(CHECKS_DIR)/metal_rules.log; status=2; }; \
	    exit $$status

# ------------------------------------------------------------------------------
# Path exceptions
# ------------------------------------------------------------------------------

EXCEPTION_MODES   ?= func shift
EXCEPTION_CORNERS ?= SS FF
EXCEPTION_TIMEOUT ?= 1800

# One session for each mode and corner. Every session runs before the target
# fails, and one that overruns its time fails as one that cannot run.
exceptions:
	mkdir -p $(CHECKS_DIR)/exceptions
	failed=0; for mode in $(EXCEPTION_MODES); do for corner in $(EXCEPTION_CORNERS); do \
	    log=$(CHECKS_DIR)/exceptions/$${mode}_$$corner.log; status=0; \
	    CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	        timeout $(EXCEPTION_TIMEOUT) openroad -threads 4 -exit scripts/check_exceptions.tcl > $$log 2>&1 \
	        || status=$$?; \
	    test $$status -ne 124 || echo "exceptions: FAIL cannot run: $$mode $$corner over $(EXCEPTION_TIMEOUT) s"; \
	    grep '^exceptions:' $$log || { tail -20 $$log; status=2; }; \
	    test $$status -eq 0 || failed=1; \
	done; done; exit $$failed

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR     ?= $(FLOW_DIR)/views

abstract-view:
	$(call run_layout_check,CHECK_LEF=$(VIEWS_DIR)/$(DESIGN_TOP).lef CHECK_DB=$(CHECK_DB),scripts/check_abstract.tcl,$(CHECKS_DIR)/abstract.log,abstract)

MODEL_CORNERS ?= SS TT FF
MODEL_SPEF    ?= $(VIEWS_DIR)/$(DESIGN_TOP).spef
MODEL_SDC     ?= $(VIEWS_DIR)/sdc/$(notdir $(SDC_FUNC))

# Three inputs and three outputs on each edge: the valid, ready and a data
# bit of each link, and scan chains 0, 8 and 15.
MODEL_PORTS ?= pcie_hdr_valid pcie_hdr_data[0] pcie_cpl_ready pcie_cpl_valid pcie_cpl_data[511] pcie_hdr_ready \
               fab_req_ready fab_rsp_valid fab_rsp_data[0] fab_req_valid fab_req_addr[45] fab_rsp_credit \
               wlk_req_ready wlk_rsp_valid wlk_rsp_data[31] wlk_req_valid wlk_req_data[0] wlk_rsp_ready \
               scan_in[0] scan_in[8] scan_in[15] scan_out[0] scan_out[8] scan_out[15]

# One session for each corner. Every corner runs before the target fails.
model-arcs:
	mkdir -p $(CHECKS_DIR)/model_arcs
	failed=0; for corner in $(MODEL_CORNERS); do \
	    log=$(CHECKS_DIR)/model_arcs/$$corner.log; status=0; \
	    CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(MODEL_SPEF) CHECK_SDC=$(MODEL_SDC) CHECK_CORNER=$$corner \
	    CHECK_MODEL=$(VIEWS_DIR)/$(DESIGN_TOP)_$$corner.lib CHECK_PORTS='$(MODEL_PORTS)' \
	        openroad -threads 4 -exit scripts/check_models.tcl > $$log 2>&1 || status=$$?; \
	    grep '^models:' $$log || { tail -20 $$log; status=2; }; \
	    test $$status -eq 0 || failed=1; \
	done; exit $$failed

# ------------------------------------------------------------------------------
# Scan shift run
# ------------------------------------------------------------------------------

scan-shift:
	scripts/scan_shift_sim prepare $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECKS_DIR)/scan_shift
	$(call run_scan_shift,$(CHECKS_DIR)/scan_shift/files.f,$(CHECKS_DIR)/scan_shift/sim.log)
	scripts/scan_shift_sim judge $(CHECKS_DIR)/scan_shift/sim.log

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each check must fail on its bad inputs in tests/cases, and with the reason
# given. The simulations run here, the rest in scripts/check_cases.sh.
CASES_DIR = $(CHECKS_DIR)/cases

check-cases: check-case-reset-x check-case-scan-shift
	CHECKS_DIR=$(CHECKS_DIR) bash scripts/check_cases.sh

# A clock gate that latches an unknown enable, so pcie_cpl_valid stays unknown
check-case-reset-x:
	scripts/reset_x_check files netlist tests/cases/reset_x_gate_latches_x.v $(CASES_DIR)/reset_x
	$(call run_reset_x,$(CASES_DIR)/reset_x/files.f,$(CASES_DIR)/reset_x/sim.log,netlist)
	status=0; scripts/reset_x_check judge $(CASES_DIR)/reset_x/sim.log > $(CASES_DIR)/reset_x/judge.log || status=$$?; \
	    cat $(CASES_DIR)/reset_x/judge.log; \
	    test $$status -eq 1 && grep -q '^reset_x: FAIL pcie_cpl_valid ' $(CASES_DIR)/reset_x/judge.log

# Sixteen short chains shift clean, and fail on chain 5 once its second flop
# is held out of shift mode.
check-case-scan-shift:
	scripts/scan_shift_sim prepare tests/cases/scan_shift_two_flop_chains.v \
	    tests/cases/scan_shift_two_flop_chains.chains $(CASES_DIR)/scan_shift_good
	$(call run_scan_shift,$(CASES_DIR)/scan_shift_good/files.f,$(CASES_DIR)/scan_shift_good/sim.log)
	scripts/scan_shift_sim judge $(CASES_DIR)/scan_shift_good/sim.log
	scripts/scan_shift_sim prepare tests/cases/scan_shift_broken_chain.v \
	    tests/cases/scan_shift_two_flop_chains.chains $(CASES_DIR)/scan_shift_broken
	$(call run_scan_shift,$(CASES_DIR)/scan_shift_broken/files.f,$(CASES_DIR)/scan_shift_broken/sim.log)
	status=0; scripts/scan_shift_sim judge $(CASES_DIR)/scan_shift_broken/sim.log > $(CASES_DIR)/scan_shift_broken/judge.log \
	    || status=$$?; \
	    grep -v ' PASS ' $(CASES_DIR)/scan_shift_broken/judge.log; \
	    test $$status -eq 1 && grep -q '^scan_shift: FAIL chain  5 ' $(CASES_DIR)/scan_shift_broken/judge.log \
	    && test $$(grep -c ' FAIL ' $(CASES_DIR)/scan_shift_broken/judge.log) -eq 1

# ------------------------------------------------------------------------------
# Hold buffer causes
# ------------------------------------------------------------------------------

# The worst hold path through every chain of hold buffers, one corner and mode
# a session, on the final layout with sign-off's parasitics of that corner.
# It gives the run records their cause counts and is no check of its own.
HOLD_CORNERS  ?= FF
HOLD_MODES    ?= func shift
HOLD_SPEF_DIR ?= build/signoff/$(DESIGN_TOP)/parasitics
HOLD_MACROS    = fakeram7_64x256 fakeram7_64x28 fakeram_32x46

.PHONY: hold-causes
hold-causes:
	mkdir -p $(CHECKS_DIR)/hold_causes
	failed=0; for corner in $(HOLD_CORNERS); do \
	    libs=""; for vt in R L SL; do for group in AO INVBUF OA SEQ SIMPLE; do \
	        libs="$$libs $$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}VT_$${corner}_nldm_*.lib* | head -1)"; \
	    done; done; \
	    for macro in $(HOLD_MACROS); do libs="$$libs $(PLATFORM_DIR)/lib/NLDM/$$macro.lib"; done; \
	    for mode in $(HOLD_MODES); do \
	        out=$(CHECKS_DIR)/hold_causes/$${mode}_$$corner; status=0; \
	        HOLD_DB=$(FLOW_DIR)/final/final.odb HOLD_SPEF=$(HOLD_SPEF_DIR)/$$corner.spef HOLD_LIBS="$$libs" \
	            HOLD_CORNER=$$corner HOLD_MODE=$$mode HOLD_OUT=$$out.tsv HOLD_TAPS=$${out}_taps.tsv \
	            $(LAYOUT) -exit scripts/hold_causes.tcl > $$out.log 2>&1 || status=$$?; \
	        grep '^hold_causes: \(PASS\|FAIL\)' $$out.log || { tail -20 $$out.log; status=2; }; \
	        test $$status -eq 0 || failed=1; \
	    done; \
	done; exit $$failed
