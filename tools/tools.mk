# ==============================================================================
# tools.mk : tool commands and the recipes that call them
# ==============================================================================

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

SYNTHESIS   ?= gatesyn
LAYOUT      ?= laypnr
SIMULATOR   ?= poppy
EQUIVALENCE ?= eqcheck

# ------------------------------------------------------------------------------
# Presence of the tools
# ------------------------------------------------------------------------------

# Every tool is looked up before the target fails, so one run names all that
# are missing.
.PHONY: tools-check

tools-check:
	@missing=0; \
	for entry in SYNTHESIS=$(firstword $(SYNTHESIS)) LAYOUT=$(firstword $(LAYOUT)) \
	             SIMULATOR=$(firstword $(SIMULATOR)) EQUIVALENCE=$(firstword $(EQUIVALENCE)); do \
	    name=$${entry%%=*}; tool=$${entry#*=}; \
	    if [ -z "$$tool" ]; then \
	        echo "missing tool: $$name is empty"; missing=1; \
	    elif ! command -v "$$tool" > /dev/null; then \
	        echo "missing tool: $$tool ($$name)"; missing=1; \
	    fi; \
	done; \
	test $$missing -eq 0 && echo "tools-check: $(firstword $(SYNTHESIS)) $(firstword $(LAYOUT)) $(firstword $(SIMULATOR)) $(firstword $(EQUIVALENCE)) found"

# ------------------------------------------------------------------------------
# Recipes
# ------------------------------------------------------------------------------

# Synthesis of the file list into $(FLOW_DIR)/synth; log in synth.log.
define run_synthesis
	rm -rf $(FLOW_DIR)/synth/stages $(FLOW_DIR)/synth/synth.v
	mkdir -p $(FLOW_DIR)/synth
	$(SYNTHESIS) tools/synth.tcl > $(FLOW_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' $(FLOW_DIR)/synth/synth.log || true
endef

# One layout stage, $(1), into $(FLOW_DIR)/$(1) by the script $(2), which is
# flow/$(1).tcl when not given; log in $(1).log.
define run_stage
	mkdir -p $(FLOW_DIR)/$(1)
	$(LAYOUT) -exit $(or $(2),flow/$(1).tcl) > $(FLOW_DIR)/$(1)/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(1)/$(1).log; exit 1; }
endef

# A report script, flow/$(1).tcl, on a stage's database; log in $(2).
define run_stage_script
	$(LAYOUT) -exit flow/$(1).tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# One mode's constraints, $(1), on the placed design; log in $(2).
define run_mode_check
	SDC_MODE=$(1) $(LAYOUT) -exit flow/modes.tcl > $(2) 2>&1 \
	    || { tail -20 $(2); exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulations of the project's own checks
# ------------------------------------------------------------------------------

# Four-state reset run of the file list $(1) into the log $(2), with the
# simulator's exit code in $(2).status. $(3) is rtl or netlist. A netlist runs
# from X with the kit's cell models and no specify blocks.
define run_reset_x
	mkdir -p $(dir $(2))
	rm -f $(2) $(2).status
	status=0; $(SIMULATOR) sim -f $(1) --top reset_x_tb --seed 1 --threads 4 \
	    $(if $(filter netlist,$(3)),-nospecify --timescale 1ns/1ps) > $(2) 2>&1 || status=$$?; \
	    echo $$status > $(2).status
endef

# One testbench run of the file list $(1) with plusargs $(3) into the log $(2).
# The run passes only when the simulator exits 0 and its last line is the
# bench's pass line.
define run_bench
	mkdir -p $(dir $(2))
	$(SIMULATOR) sim -f $(1) --top breccia_ibr_tb --seed 1 --threads 2 $(3) +period_ns=1.1111 > $(2) 2>&1 \
	    || { tail -5 $(2); echo "bench: $(3) failed"; exit 1; }
	tail -1 $(2) | grep -qx 'BENCH PASS' || { tail -5 $(2); echo "bench: $(3) did not pass"; exit 1; }
	echo "bench: $(3) passed"
endef

# Shift of every scan chain of the netlist in the file list $(1) into the log
# $(2), with the simulator's exit code in $(2).status.
define run_scan_shift
	mkdir -p $(dir $(2))
	rm -f $(2) $(2).status
	status=0; $(SIMULATOR) sim -f $(1) --top scan_shift_tb --seed 1 --threads 4 \
	    -nospecify --timescale 1ns/1ps > $(2) 2>&1 || status=$$?; \
	    echo $$status > $(2).status
endef

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
EQ_DIR      = $(realpath $(FLOW_DIR))/eqcheck
EQ_LIBS     = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))) \
              $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeram_32x46,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQ_CLOCKS   = core_clk, walker_clk
EQ_BUDGET_S = 1800
EQ_RESET_CYCLES = 8

# Scan outputs leave both designs, as the chains will drive them in the
# netlist only; scan_en is held at 0. The run starts with both resets held,
# since without them the netlist's registers may power up in states that the
# RTL never reaches, and the check ends without an answer.
define run_equivalence
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/reference $(EQ_DIR)/netlist
	cp -r $(FLOW_DIR)/synth/stages $(EQ_DIR)/stages
	$(SYNTHESIS) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    -o $(EQ_DIR)/reference/reference.v --findings $(EQ_DIR)/reference/findings.txt -f $(RTL_FILE_LIST) \
	    > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	sed -e '/^module $(DESIGN_TOP) (/,/);/{/^ *scan_out,$$/d;s/^ *scan_out);$$/);/}' \
	    -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	    $(FLOW_DIR)/place/place.v > $(EQ_DIR)/netlist/place.v
	{ echo "input_paths:"; \
	  echo "  - ['reference/reference.v', 'reference/reference.v.boxes']"; \
	  echo "  - ['netlist/place.v', 'reference/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQ_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, walker_rst_n: 0}"; \
	  echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	  echo "hints: ['stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	    || { tail -30 run.log; echo "equivalence: not proved (exit code above)"; exit 1; }
	tail -5 $(EQ_DIR)/run.log
endef

comma := ,
space := $(subst ,, )

endif
