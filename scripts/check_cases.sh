#!/usr/bin/env bash
# ==============================================================================
# check_cases.sh : the own checks on their bad inputs
# ==============================================================================

set -u

: "${CHECKS_DIR:=build/checks}"
: "${FLOW_DIR:=build/flow}"
: "${FLOW_HOME:=/opt/orfs/flow}"
: "${PLATFORM_DIR:=$FLOW_HOME/platforms/asap7}"
: "${SDC_FUNC:=constraints/breccia_ibr_func.sdc}"
export FLOW_DIR PLATFORM_DIR SDC_FUNC

cases_dir=$CHECKS_DIR/cases
mkdir -p "$cases_dir"
missed=0

# expect NAME EXIT 'LINE PATTERN' ... -- COMMAND
# The command must exit with EXIT and print a line matching each pattern.
expect() {
    local name=$1 exit_code=$2
    shift 2
    local patterns=()
    while [ "$1" != "--" ]; do
        patterns+=("$1")
        shift
    done
    shift
    local log=$cases_dir/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    local result="as expected"
    [ "$status" -eq "$exit_code" ] || result="MISSED (exit $status, not $exit_code)"
    for pattern in "${patterns[@]}"; do
        grep -q -E -- "$pattern" "$log" || result="MISSED (no line '$pattern')"
    done
    echo "check_cases: $result $name"
    if [ "$result" != "as expected" ]; then
        grep -E '^[a-z_]+: ' "$log" | head -10
        missed=$((missed + 1))
    fi
}

cases=tests/cases
settings=scripts/check_settings.tcl

# ------------------------------------------------------------------------------
# Threshold voltages
# ------------------------------------------------------------------------------

expect vt_share_slvt_heavy 1 '^vt_share: FAIL SLVT +60\.0%' -- \
    env CHECK_DB=$cases/vt_share_slvt_heavy.def openroad -exit scripts/vt_share.tcl
expect vt_share_missing_layout 2 '^vt_share: FAIL cannot run' -- \
    env CHECK_DB=$cases/no_such_layout.def openroad -exit scripts/vt_share.tcl

# ------------------------------------------------------------------------------
# Manufacturability counts
# ------------------------------------------------------------------------------

expect manufacturability_violations 1 \
    '^manufacturability: FAIL clock trunk below M5: 1 segments' \
    '^manufacturability: FAIL padding: 4 of 6 ' \
    '^manufacturability: FAIL reserved M7 tracks: 1 wires and 1 via landings of 2 nets' -- \
    env CHECK_DB=$cases/manufacturability_violations.def CHECK_SETTINGS=$settings \
    openroad -exit scripts/manufacturability.tcl
expect manufacturability_unrouted 1 \
    '^manufacturability: FAIL clock trunk below M5: not routed' \
    '^manufacturability: PASS padding' \
    '^manufacturability: FAIL reserved M7 tracks: not routed' -- \
    env CHECK_DB=$cases/manufacturability_unrouted.def CHECK_SETTINGS=$settings \
    openroad -exit scripts/manufacturability.tcl
expect manufacturability_clean 0 \
    '^manufacturability: PASS clock trunk below M5' \
    '^manufacturability: PASS padding' \
    '^manufacturability: PASS reserved M7 tracks' -- \
    env CHECK_DB=$cases/manufacturability_clean.def CHECK_SETTINGS=$settings \
    openroad -exit scripts/manufacturability.tcl
expect manufacturability_missing_layer 1 \
    '^manufacturability: FAIL reserved M10 tracks: cannot run, the technology has no routing layer M10' -- \
    env CHECK_DB=$cases/manufacturability_clean.def CHECK_SETTINGS=$settings RESERVED_LAYER=M10 \
    openroad -exit scripts/manufacturability.tcl

# ------------------------------------------------------------------------------
# Metal rules
# ------------------------------------------------------------------------------

# The layouts are written here: one miss of each of fourteen rules, the same
# shapes at their limits, and the clean one without M9.
metal_cases=$cases_dir/metal_rules
python3 $cases/metal_rules_cases.py $metal_cases > $cases_dir/metal_rules_cases.log 2>&1 \
    || { echo "check_cases: MISSED metal_rules_cases: the layouts were not written"; missed=$((missed + 1)); }
expect metal_rules_violations 1 \
    '^metal_rules: FAIL M4\.W\.2: 1 places wider than 480 nm, first at \(0\.000, 0\.000\) \(0\.500, 0\.481\)' \
    '^metal_rules: FAIL M5\.W\.2: 1 places ' \
    '^metal_rules: FAIL M6\.W\.2: 1 places wider than 640 nm, first at \(2\.000, 0\.000\) \(2\.054, 1\.174\)' \
    '^metal_rules: FAIL M7\.W\.2: 1 places ' \
    '^metal_rules: FAIL M8\.W\.5: 1 places ' \
    '^metal_rules: PASS M9\.W\.5: ' \
    '^metal_rules: FAIL M1\.S\.1: 1 places .* 17 nm between edges of 400 and 400 nm' \
    '^metal_rules: FAIL M1\.S\.6: 1 places .* 19\.8 nm between corners' \
    '^metal_rules: FAIL M2\.S\.3: 1 places .* 26 nm between edges of 30 and 30 nm' \
    '^metal_rules: FAIL M2\.S\.5: 1 places .* 30 nm between edges of 30 and 18 nm' \
    '^metal_rules: FAIL M3\.S\.2: 1 places .* 21 nm between edges of 600 and 34 nm' \
    '^metal_rules: FAIL M3\.S\.4: 1 places .* 28 nm between edges of 18 and 18 nm' \
    '^metal_rules: FAIL M8\.S\.2: 1 places .* 42 nm between edges of 800 and 60 nm' \
    '^metal_rules: FAIL M9\.S\.1: 1 places .* 39 nm between edges of 400 and 400 nm' \
    '^metal_rules: FAIL M9\.S\.3: 1 places .* 45 nm between edges of 60 and 60 nm' \
    '^metal_rules: FAIL 14 of 30 rules missed' -- \
    python3 scripts/metal_rules.py $metal_cases/metal_rules_violations.gds $metal_cases/violations.txt
expect metal_rules_clean 0 '^metal_rules: PASS 0 of 30 rules missed' -- \
    python3 scripts/metal_rules.py $metal_cases/metal_rules_clean.gds $metal_cases/clean.txt
expect metal_rules_no_m9 2 '^metal_rules: FAIL cannot run: .* has no M9 shapes' -- \
    python3 scripts/metal_rules.py $metal_cases/metal_rules_no_m9.gds $metal_cases/no_m9.txt
expect metal_rules_missing_layout 2 '^metal_rules: FAIL cannot run: ' -- \
    python3 scripts/metal_rules.py $cases/no_such_layout.gds $metal_cases/missing.txt

# ------------------------------------------------------------------------------
# Rule script
# ------------------------------------------------------------------------------

# A rule that cannot be applied stops the script before it changes the block.
expect rules_applied 0 '^Rules: 78 M7 tracks reserved' '^rules_case: 78 blockages' -- \
    env RULES_CASE=applied openroad -exit $cases/rules_case.tcl
expect rules_missing_layer 1 \
    '^rules_case: rules: the technology has no routing layer M10 ' '^rules_case: 0 blockages' -- \
    env RULES_CASE=missing_layer openroad -exit $cases/rules_case.tcl
expect rules_no_full_adder 1 \
    '^rules_case: rules: no cell of class full_adder ' '^rules_case: 0 blockages' -- \
    env RULES_CASE=no_full_adder openroad -exit $cases/rules_case.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

expect clock_skew_unbalanced 1 \
    '^clock_skew: FAIL SS core_clk register skew' \
    '^clock_skew: FAIL SS core_clk port registers: 2 of 2 ' -- \
    env CHECK_DB=$cases/clock_skew_unbalanced.def CHECK_SDC=$cases/clock_skew_unbalanced.sdc CHECK_CORNER=SS \
    openroad -exit scripts/clock_skew.tcl
expect clock_skew_flop_on_port 1 '^clock_skew: FAIL FF core_clk: no clock tree' -- \
    env CHECK_DB=$cases/clock_skew_flop_on_port.def CHECK_SDC=$cases/clock_skew_unbalanced.sdc CHECK_CORNER=FF \
    openroad -exit scripts/clock_skew.tcl
# The same tree with the capture register on the late branch and the launch
# register on the early one.
expect clock_skew_sides 1 \
    '^clock_skew: FAIL SS core_clk port register sides: 1 capture registers after the mean arrival, 1 launch registers before it' -- \
    env CHECK_DB=$cases/clock_skew_sides.def CHECK_SDC=$cases/clock_skew_unbalanced.sdc CHECK_CORNER=SS \
    openroad -exit scripts/clock_skew.tcl
# No register lies within 10 ps of the mean at both corners, and a table
# with an unparsed line cannot be read.
expect clock_reference_drift 1 '^clock_reference: FAIL core_clk reference reg_b: \+15\.0 ps at FF' -- \
    scripts/clock_reference 10 $cases/clock_reference_SS.tsv $cases/clock_reference_FF.tsv
expect clock_reference_unparsed 2 '^clock_reference: FAIL cannot run: .*unparsed line' -- \
    scripts/clock_reference 10 $cases/clock_reference_SS.tsv $cases/clock_reference_unparsed.tsv

# Two SRAMs with the same lead, one behind a register alone and one behind four
# buffers. Only the first must fail, on its own bound.
short_paths=$cases_dir/sram_lead_short_path_FF.txt
expect sram_paths_short_path 0 \
    '^sram_paths: INFO FF ram_short +d_min +38\.5 ps' \
    '^sram_paths: PASS FF 2 SRAMs measured' -- \
    env CHECK_PLACED_DB=$cases/sram_lead_short_path.def CHECK_SDC=$cases/sram_lead_short_path.sdc CHECK_CORNER=FF \
    CHECK_SRAM_PATHS=$short_paths openroad -exit scripts/sram_paths.tcl
expect clock_skew_sram_short_path 1 \
    '^clock_skew: FAIL FF core_clk SRAM ram_short: lead 9\.3 ps .* bounds 21\.4 to 240 ps' \
    '^clock_skew: PASS FF core_clk SRAM ram_long: lead 8\.3 ps .* bounds 0\.0 to 240 ps' -- \
    env CHECK_DB=$cases/sram_lead_short_path.def CHECK_SDC=$cases/sram_lead_short_path.sdc CHECK_CORNER=FF \
    CHECK_SRAM_PATHS=$short_paths openroad -exit scripts/clock_skew.tcl
expect clock_skew_sram_paths_missing 2 '^clock_skew: FAIL cannot run: .*no_such_paths\.txt is missing' -- \
    env CHECK_DB=$cases/sram_lead_short_path.def CHECK_SDC=$cases/sram_lead_short_path.sdc CHECK_CORNER=FF \
    CHECK_SRAM_PATHS=$cases_dir/no_such_paths.txt openroad -exit scripts/clock_skew.tcl
expect clock_skew_sram_paths_other_corner 2 '^clock_skew: FAIL cannot run: .* at another corner than SS' -- \
    env CHECK_DB=$cases/sram_lead_short_path.def CHECK_SDC=$cases/sram_lead_short_path.sdc CHECK_CORNER=SS \
    CHECK_SRAM_PATHS=$short_paths openroad -exit scripts/clock_skew.tcl
expect sram_paths_port_only 2 '^sram_paths: FAIL cannot run: ram_port: no register drives an input' -- \
    env CHECK_PLACED_DB=$cases/sram_lead_port_only.def CHECK_SDC=$cases/sram_lead_short_path.sdc CHECK_CORNER=FF \
    CHECK_SRAM_PATHS=$cases_dir/sram_lead_port_only_FF.txt openroad -exit scripts/sram_paths.tcl
expect sram_paths_missing_layout 2 '^sram_paths: FAIL cannot run: .*no_such_layout\.def is missing' -- \
    env CHECK_PLACED_DB=$cases/no_such_layout.def CHECK_SDC=$cases/sram_lead_short_path.sdc CHECK_CORNER=FF \
    CHECK_SRAM_PATHS=$cases_dir/no_such_layout_FF.txt openroad -exit scripts/sram_paths.tcl

# ------------------------------------------------------------------------------
# Path exceptions
# ------------------------------------------------------------------------------

# A on clk_a drives the scan input of B, also on clk_a, and C on clk_b its
# data pin. An exception that ends on B as a whole takes in A -> B/SI.
expect exceptions_whole_register 1 \
    '^exceptions: FAIL shift FF 1 set_max_delay .*: from 2 objects, 3 endpoints, 2 pairs, 1 of one clock' \
    '^exceptions: FAIL shift FF 2 set_false_path -hold: .* 1 of one clock' \
    '^exceptions: +A -> B/SI \(clk_a\)' \
    '^exceptions: FAIL shift FF scan inputs of 1 excepted registers: 1 without a hold check' -- \
    env CHECK_DB=$cases/exceptions_two_clocks.def CHECK_SDC=$cases/exceptions_whole_register.sdc \
    CHECK_MODE=shift CHECK_CORNER=FF CHECK_SCAN_INPUTS=B/SI openroad -threads 4 -exit scripts/check_exceptions.tcl
expect exceptions_data_pin 0 \
    '^exceptions: PASS shift FF 1 set_max_delay .*: from 2 objects, 1 endpoints, 1 pairs, 0 of one clock' \
    '^exceptions: PASS shift FF 2 set_false_path -hold: .* 0 of one clock' \
    '^exceptions: PASS shift FF scan connection A -> B/SI \(clk_a to clk_a\): hold ' -- \
    env CHECK_DB=$cases/exceptions_two_clocks.def CHECK_SDC=$cases/exceptions_data_pin.sdc \
    CHECK_MODE=shift CHECK_CORNER=FF CHECK_SCAN_INPUTS=B/SI openroad -threads 4 -exit scripts/check_exceptions.tcl
expect exceptions_missing_layout 2 '^exceptions: FAIL cannot run' -- \
    env CHECK_DB=$cases/no_such_layout.def CHECK_SDC=$cases/exceptions_data_pin.sdc \
    CHECK_MODE=shift CHECK_CORNER=FF openroad -threads 4 -exit scripts/check_exceptions.tcl

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

expect abstract_whole_m7 1 \
    '^abstract: FAIL keep-out .*: 1 obstructions over it' \
    '^abstract: FAIL reserved M7 tracks: 80 of 80 blocked' \
    '^abstract: +wlk_b: M7 pin under an obstruction' \
    '^abstract: PASS supply pins VDD,VSS on M9' -- \
    env CHECK_LEF=$cases/abstract_whole_m7.lef CHECK_DB=$cases/abstract_ports.def \
    openroad -exit scripts/check_abstract.tcl
expect abstract_pins_moved 1 \
    '^abstract: PASS keep-out' \
    '^abstract: PASS reserved M7 tracks: 0 of 80 blocked' \
    '^abstract: FAIL ports: 4 faults' \
    '^abstract: +pcie_b: pin on M4, layout on M6' \
    '^abstract: +fab_a: pin on the north edge, layout on the east edge' \
    '^abstract: +wlk_a: no pin in the abstract' \
    '^abstract: FAIL supply pins VDD,VSS on M9: 1 faults' -- \
    env CHECK_LEF=$cases/abstract_pins_moved.lef CHECK_DB=$cases/abstract_ports.def \
    openroad -exit scripts/check_abstract.tcl
expect abstract_missing 2 '^abstract: FAIL cannot run' -- \
    env CHECK_LEF=$cases/no_such_abstract.lef CHECK_DB=$cases/abstract_ports.def \
    openroad -exit scripts/check_abstract.tcl

expect models_changed_arc 1 \
    '^models: FAIL SS data_in +setup to core_clk .* difference +\+40\.0 ps' \
    '^models: PASS SS data_out +core_clk to output' -- \
    env CHECK_DB=$cases/clock_skew_unbalanced.def CHECK_SPEF=none CHECK_SDC=$cases/clock_skew_unbalanced.sdc \
    CHECK_MODEL=$cases/models_changed_arc.lib CHECK_CORNER=SS CHECK_PORTS="data_in data_out" \
    openroad -exit scripts/check_models.tcl
expect models_missing 2 '^models: FAIL cannot run' -- \
    env CHECK_DB=$cases/clock_skew_unbalanced.def CHECK_SPEF=none CHECK_SDC=$cases/clock_skew_unbalanced.sdc \
    CHECK_MODEL=$cases/no_such_model.lib CHECK_CORNER=SS CHECK_PORTS="data_in data_out" \
    openroad -exit scripts/check_models.tcl

# ------------------------------------------------------------------------------
# Simulation inputs and logs
# ------------------------------------------------------------------------------

expect reset_x_ended_early 2 '^reset_x: FAIL cannot run: the run ended early' -- \
    scripts/reset_x_check judge $cases/reset_x_ended_early.txt
expect scan_shift_no_chain_list 1 '^scan_shift: FAIL chains not stitched' -- \
    scripts/scan_shift_sim prepare $cases/scan_shift_two_flop_chains.v $cases/no_such_chains.txt \
    "$cases_dir/scan_shift_no_chain_list"
expect scan_shift_wrong_order 1 '^scan_shift: FAIL chain list and netlist disagree: chain 0' -- \
    scripts/scan_shift_sim prepare $cases/scan_shift_two_flop_chains.v $cases/scan_shift_wrong_order.chains \
    "$cases_dir/scan_shift_wrong_order"

if [ "$missed" -gt 0 ]; then
    echo "check_cases: $missed cases missed"
    exit 1
fi
echo "check_cases: every case caught"
