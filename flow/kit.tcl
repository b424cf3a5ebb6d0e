# ==============================================================================
# kit.tcl : reads the kit's views for every stage
# ==============================================================================

set_thread_count 8

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

foreach lib $slow_libs {
    read_liberty $lib
}
