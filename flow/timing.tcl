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

# Clock arrival at a pin, in ps: the mean of early and late, or the late
# arrival that the skew script measures
proc clock_arrival {pin scene {edge mean}} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set at [string first "(core_clk ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
        error "no core_clk arrival at [get_full_name $pin]: $text"
    }
    expr {$edge eq "late" ? $late : ($early + $late) / 2}
}

# Score of an SRAM's clock lead at the slow and the fast corner: leads inside
# the bounds score by their distance from the aim at SS, and leads outside
# score worse than any inside, by how far they are out.
proc sram_lead_score {slow fast fast_floor} {
    global sram_early sram_slow_ceiling
    set outside [expr {max(0, $fast_floor - $fast) + max(0, $slow - $sram_slow_ceiling)}]
    if {$outside > 0} {
        return [expr {1000 + $outside}]
    }
    return [expr {abs($slow - $sram_early)}]
}

# Clock pins of the registers that feed an SRAM, in name order
proc sram_feeding_clocks {name} {
    set block  [ord::get_db_block]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set clocks {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $pin is_register_clock]} continue
        set source [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$source ne "NULL" && ![[$source getMaster] isBlock]} {
            lappend clocks [list [get_full_name $pin] $pin]
        }
    }
    if {[llength $clocks] == 0} {
        error "no register feeds $name"
    }
    lmap entry [lsort -dictionary -index 0 $clocks] { lindex $entry 1 }
}

# Mean clock arrival over an even sample of the pins, in ps
proc feeding_arrival {pins scene {edge mean}} {
    global sram_sample
    set step  [expr {max(1, [llength $pins] / $sram_sample)}]
    set times {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        lappend times [clock_arrival [lindex $pins $i] $scene $edge]
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The scan controls are constant in both modes, so the timer gives their nets
# no slew and repair leaves the scan enable tree alone, while sign-off judges
# its slew. Electrical repair and reports run with them free in the
# functional mode.
proc free_scan_controls {} {
    set_mode func
    unset_case_analysis [get_ports {scan_mode scan_en}]
}

proc hold_scan_controls {} {
    set_mode func
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# ------------------------------------------------------------------------------
# Clock trunk guides
# ------------------------------------------------------------------------------

# The global router keeps a clock net on the clock layers only when the net
# reaches no register clock pin, and it takes a clock gate's pin for one, so
# the nets into the gates get signal layers. Their guides are moved up before
# detailed routing: away from the gcells of their pins, M1 and M3 go to M5
# and M2 and M4 to M6, and each pin's gcell keeps its own layers and gets the
# stack up to M6.

# Clock nets that feed a buffer or a clock gate, from both clock ports
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set trunk_nets {}
    set pending [lmap port {core_clk walker_clk} { [$block findBTerm $port] getNet }]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set is_trunk 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                continue
            }
            set is_trunk 1
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
        if {$is_trunk} {
            lappend trunk_nets $net
        }
    }
    return $trunk_nets
}

# Guides of the given trunk nets moved off M1 to M4 outside their pins'
# gcells; returns the count of nets moved
proc move_trunk_guides {nets} {
    set block       [ord::get_db_block]
    set tech        [ord::get_db_tech]
    set gcell       [lindex [[$block getGCellGrid] getGridX] 1]
    set layer_up    {M1 M5 M2 M6 M3 M5 M4 M6}
    set stack       {M1 M2 M3 M4 M5 M6}
    set die_x       [[$block getDieArea] xMax]
    set die_y       [[$block getDieArea] yMax]
    set moved_nets  0
    foreach net $nets {
        set pin_cells {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            for {set gx [expr {[$box xMin] / $gcell}]} {$gx <= [$box xMax] / $gcell} {incr gx} {
                for {set gy [expr {[$box yMin] / $gcell}]} {$gy <= [$box yMax] / $gcell} {incr gy} {
                    dict set pin_cells $gx,$gy 1
                }
            }
        }

        # Layers of each gcell, after the move
        set cells {}
        set moved 0
        foreach guide [$net getGuides] {
            set box   [$guide getBox]
            set layer [[$guide getLayer] getName]
            for {set gx [expr {[$box xMin] / $gcell}]} {$gx * $gcell < [$box xMax]} {incr gx} {
                for {set gy [expr {[$box yMin] / $gcell}]} {$gy * $gcell < [$box yMax]} {incr gy} {
                    set target $layer
                    if {![dict exists $pin_cells $gx,$gy] && [dict exists $layer_up $layer]} {
                        set target [dict get $layer_up $layer]
                        set moved 1
                    }
                    dict set cells $gx,$gy $target 1
                }
            }
        }
        if {!$moved} continue
        incr moved_nets
        dict for {cell_key unused} $pin_cells {
            if {![dict exists $cells $cell_key]} continue
            foreach layer $stack {
                dict set cells $cell_key $layer 1
            }
        }

        # One guide a gcell and layer, each naming the next layer up or down in
        # its gcell as the layer of its via
        $net clearGuides
        dict for {cell_key layers} $cells {
            lassign [split $cell_key ,] gx gy
            set names [lsort [dict keys $layers]]
            set rect  [odb::Rect x [expr {$gx * $gcell}] [expr {$gy * $gcell}] \
                           [expr {min(($gx + 1) * $gcell, $die_x)}] [expr {min(($gy + 1) * $gcell, $die_y)}]]
            foreach layer $names {
                set index [lsearch $names $layer]
                set via   [lindex $names [expr {$index + 1 < [llength $names] ? $index + 1 : max(0, $index - 1)}]]
                set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
                if {[dict exists $pin_cells $cell_key]} {
                    $guide setIsConnectedToTerm 1
                }
            }
        }
    }
    return $moved_nets
}

