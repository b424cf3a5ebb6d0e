# ==============================================================================
# rules_case.tcl : the rule script on a small block, one case
# ==============================================================================

source scripts/check_settings.tcl
set libs $check_libs
switch $::env(RULES_CASE) {
    applied {}
    missing_layer {
        set reserved_layer M10
    }
    no_full_adder {
        # The kit's full adders are in its SIMPLE libraries.
        set libs [lsearch -all -inline -not $check_libs *_SIMPLE_*]
    }
    default {
        error "unknown case $::env(RULES_CASE)"
    }
}

foreach lef $check_lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def tests/cases/rules_block.def

set failed [catch {source flow/rules.tcl} message]
if {$failed} {
    puts "rules_case: $message"
}
puts "rules_case: [llength [[ord::get_db_block] getObstructions]] blockages"
exit $failed
