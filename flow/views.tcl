# ==============================================================================
# views.tcl : hand-off views of the routed block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set kind      $::env(VIEW_KIND)
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set view      $views_dir/$design_top

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$kind eq "lef"} {
    set_thread_count 4
    read_db $flow_dir/final/final.odb
    set abstract_file $view.lef
    source [file join [file dirname [info script]] abstract.tcl]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The same extraction as the ECO rounds', whose SPEF of this layout came
# within 2% of sign-off's clock delay. The timing models read this file.
if {$kind eq "spef"} {
    set_thread_count 4
    read_db $flow_dir/final/final.odb
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $view.spef
}

# ------------------------------------------------------------------------------
# Constraints of both modes
# ------------------------------------------------------------------------------

if {$kind eq "sdc"} {
    source [file join [file dirname [info script]] kit.tcl]
    source [file join [file dirname [info script]] timing.tcl]
    set_thread_count 4
    read_fast_libraries
    read_db $flow_dir/final/final.odb
    read_modes 0
    foreach mode {func shift} {
        write_sdc -mode $mode ${view}_$mode.sdc
    }
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# Each corner's model is written in a session that has that corner's cells
# alone. With two corners loaded, a cell's pins come from the first library
# read and its delays from the last, and the model mixes them. The SRAMs have
# one typical view, which every corner reads.
if {$kind eq "liberty"} {
    if {$corner ni {SS TT FF}} {
        error "views: corner $corner is not SS, TT or FF"
    }
    set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
    foreach lib $corner_libs {
        if {![file isfile $lib]} {
            error "views: no library $lib"
        }
    }
    if {![file isfile $view.spef]} {
        error "views: no parasitics $view.spef"
    }

    set_thread_count 4
    foreach lib $corner_libs {
        read_liberty $lib
    }
    read_db $flow_dir/final/final.odb

    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC_DIR)/[file tail $sdc_func]
    set_propagated_clock [all_clocks]
    read_spef $view.spef
    write_timing_model -library_name ${design_top}_$corner ${view}_$corner.lib
}
