# ==============================================================================
# views.tcl : hand-off views of the routed block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set kind      $::env(VIEW_KIND)
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set view      $views_dir/$design_top

# ------------------------------------------------------------------------------
# Abstract, parasitics and constraints
# ------------------------------------------------------------------------------

if {$kind in {lef spef sdc}} {
    source [file join [file dirname [info script]] timing.tcl]
    if {$kind eq "sdc"} {
        read_fast_libraries
    }
    read_db $flow_dir/final/final.odb
}

if {$kind eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view.lef
}

if {$kind eq "spef"} {
    extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
    write_spef $view.spef
}

if {$kind eq "sdc"} {
    read_modes 0
    foreach mode {func shift} {
        write_sdc -mode $mode ${view}_$mode.sdc
    }
}

# ------------------------------------------------------------------------------
# Timing model of one corner
# ------------------------------------------------------------------------------

# Each corner's model is written in a session that has that corner's cells
# alone, so that no arc of one corner leaks into the other's model.
if {$kind eq "liberty"} {
    if {$corner eq "fast"} {
        foreach lib $fast_libs {
            read_liberty $lib
        }
        set libs [concat $fast_libs $macro_libs]
    } elseif {$corner eq "slow"} {
        set libs $slow_libs
    } else {
        error "views: corner $corner is not slow or fast"
    }
    read_db $flow_dir/final/final.odb
    set ::clock_tree_built 1
    read_sdc -mode func $::env(VIEW_SDC_DIR)/[file tail $sdc_func]
    define_scene $corner -mode func -liberty $libs
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
    write_spef $views_dir/extracted_$corner.spef
    read_spef  $views_dir/extracted_$corner.spef
    write_timing_model -scene $corner -library_name ${design_top}_$corner ${view}_$corner.lib
}
