# ==============================================================================
# timing.tcl : modes and corners of the stages after the tree
# ==============================================================================

proc read_fast_libraries {} {
    global fast_libs
    foreach lib $fast_libs {
        read_liberty $lib
    }
}

# Both modes at the slow and the fast corner, with the tree built, so that
# port budgets count from the registers' mean clock arrival. The views leave
# out the layout's own exception.
proc read_modes {{layout_exceptions 1}} {
    global sdc_func slow_libs fast_libs macro_libs
    set ::clock_tree_built 1
    set sdc_shift $::env(SDC_SHIFT)
    read_sdc -mode func  $sdc_func
    read_sdc -mode shift $sdc_shift
    set defined [lmap scene [sta::scenes] { $scene name }]
    foreach mode {func shift} {
        if {"${mode}_slow" ni $defined} {
            define_scene ${mode}_slow -mode $mode -liberty $slow_libs
            define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
        }
    }
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }

    # With scan_en at 0 no SI pin is sampled in the functional mode, yet the
    # layout's timer checks SI whatever the cell's conditions say, which would
    # pad and time the chains against the functional clocks. Shift mode times
    # them.
    if {!$layout_exceptions} return
    set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
}

# Setup and hold of every scene, into the log and a report file
proc report_scenes {file} {
    set report [open $file w]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set line [format "%-10s setup %7.1f  hold %7.1f" $scene \
                      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
        puts $line
        puts $report $line
    }
    close $report
}
