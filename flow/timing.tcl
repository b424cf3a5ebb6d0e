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

# ------------------------------------------------------------------------------
# Late registers
# ------------------------------------------------------------------------------

# Driver of the net on a clock pin
proc clock_driver {pin} {
    set net [get_nets -of_objects $pin]
    get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}

# The size of one buffer that brings the given registers in most, left in
# place; returns the buffer, its new and its old size when it changed
proc size_for_late {name pins sizes report} {
    set inst     [[ord::get_db_block] findInst $name]
    set original [[$inst getMaster] getName]
    set latest   {}
    foreach size [concat $original $sizes] {
        $inst swapMaster [[ord::get_db] findMaster $size]
        dict set latest $size [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    }
    set best $original
    dict for {size arrival} $latest {
        if {$arrival < [dict get $latest $best] - 0.5} {
            set best $size
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts $report [format "%-36s %3d late, %-22s %6.1f ps, %-22s %6.1f ps" $name [llength $pins] \
                      $original [dict get $latest $original] $best [dict get $latest $best]]
    if {$best ne $original} {
        return [list $inst $best $original]
    }
    return {}
}

# The core_clk registers later than the mean arrival by more than the limit
# sit at the far ends of the tree, and the port registers of the fabric return
# edge are among them. Every buffer above them is upsized, from the root down,
# to the size that brings its late registers in most, and the sizes are left
# in place. Returns the swaps made.
proc bring_in_late_registers {limit sizes report} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
        set ref [get_property [$pin instance] ref_name]
        if {[string match ICG* $ref] || [string match fakeram* $ref]} continue
        lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]

    # Buffers above each late register, by depth from the root
    set above {}
    foreach entry $arrivals {
        lassign $entry pin arrival
        if {$arrival - $mean <= $limit} continue
        set path {}
        set driver [clock_driver $pin]
        while {[llength $driver] == 1 && [string match BUF* [get_property $driver ref_name]]} {
            set path [linsert $path 0 [get_full_name $driver]]
            set driver [clock_driver [get_pins -of_objects $driver -filter "direction == input"]]
        }
        set depth 0
        foreach name $path {
            dict lappend above $depth,$name $pin
            incr depth
        }
    }

    puts $report [format "core_clk mean arrival %.1f ps, limit %.1f ps past it, %d buffers above late registers" \
                      $mean $limit [dict size $above]]
    set swaps {}
    foreach key [lsort -dictionary [dict keys $above]] {
        set name [lindex [split $key ,] 1]
        set swap [size_for_late $name [dict get $above $key] $sizes $report]
        if {[llength $swap] > 0} {
            lappend swaps $swap
        }
    }
    return $swaps
}

# Clock pins of the core_clk registers, clock gates and SRAMs aside
proc core_register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
        set ref [get_property [$pin instance] ref_name]
        if {[string match ICG* $ref] || [string match fakeram* $ref]} continue
        lappend pins $pin
    }
    return $pins
}

# Mean, earliest and latest late arrival over the given clock pins
proc arrival_spread {pins} {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# The tree builder balances levels with buffers that drive one other buffer
# alone, and on the way to the late registers each such buffer only adds its
# own delay. One is taken out, and its load joined to its input net, when that
# brings the latest register in without putting the earliest further ahead of
# the mean than the limit or than it was. Returns the count taken out.
proc bypass_late_buffers {limit report} {
    set block [ord::get_db_block]
    set pins  [core_register_clock_pins]
    set removed 0
    set tried {}
    while {1} {
        lassign [arrival_spread $pins] mean earliest latest
        set candidates {}
        foreach pin $pins {
            if {[get_property $pin arrival_max_rise] - $mean <= $limit} continue
            set driver [clock_driver $pin]
            while {[llength $driver] == 1 && [string match BUF* [get_property $driver ref_name]]} {
                set name [get_full_name $driver]
                if {![dict exists $candidates $name]} {
                    dict set candidates $name 0
                }
                dict incr candidates $name
                set driver [clock_driver [get_pins -of_objects $driver -filter "direction == input"]]
            }
        }

        set accepted ""
        foreach name [lsort -command {apply {{a b} { upvar candidates c; expr {[dict get $c $b] - [dict get $c $a]}}}} [dict keys $candidates]] {
            if {$name in $tried} continue
            lappend tried $name
            set buffer [$block findInst $name]
            set input  [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} continue
            set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

            set load [lindex $loads 0]
            $load disconnect
            $load connect $input
            estimate_parasitics -placement
            lassign [arrival_spread $pins] new_mean new_earliest new_latest
            set ahead_before [expr {$mean - $earliest}]
            set ahead_after  [expr {$new_mean - $new_earliest}]
            if {$new_latest - $new_mean < $latest - $mean - 0.5 && $ahead_after <= max($limit, $ahead_before) + 0.5} {
                puts $report [format "bypassed %-32s latest %.1f -> %.1f ps, earliest %.1f -> %.1f ps from the mean" \
                                  $name [expr {$latest - $mean}] [expr {$new_latest - $new_mean}] \
                                  [expr {-$ahead_before}] [expr {-$ahead_after}]]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr removed
                set accepted $name
                break
            }
            puts $report [format "kept     %-32s latest %.1f -> %.1f ps, earliest %.1f -> %.1f ps from the mean" \
                              $name [expr {$latest - $mean}] [expr {$new_latest - $new_mean}] \
                              [expr {-$ahead_before}] [expr {-$ahead_after}]]
            $load disconnect
            $load connect $output
        }
        if {$accepted eq ""} break
        estimate_parasitics -placement
    }
    return $removed
}

# Clock pins of the registers that a leaf buffer drives
proc leaf_register_pins {buffer} {
    set pins {}
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        lappend pins [get_pins [[$iterm getInst] getName]/CLK]
    }
    return $pins
}

# The buffer that drives a net, or nothing
proc net_buffer_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock gate that drives a net, or nothing
proc net_gate_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Input pins and ports that a net drives
proc net_load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# A leaf buffer whose registers stay late after the bypass and the upsizing
# is hung on the net of a buffer above its own driver, up to levels buffers
# up, and keeps the level whose latest register lies nearest the mean
# without putting its earliest further ahead than the limit. Returns the
# count of leaves moved.
proc rehang_late_leaves {limit levels report} {
    set block [ord::get_db_block]
    set pins  [core_register_clock_pins]
    lassign [arrival_spread $pins] mean
    set leaves {}
    foreach pin $pins {
        if {[get_property $pin arrival_max_rise] - $mean <= $limit} continue
        set driver [clock_driver $pin]
        if {[llength $driver] != 1 || ![string match BUF* [get_property $driver ref_name]]} continue
        dict set leaves [get_full_name $driver] 1
    }

    set moved 0
    foreach name [dict keys $leaves] {
        set leaf   [$block findInst $name]
        set input  [$leaf findITerm A]
        set own    [$input getNet]
        set ladder [list $own]
        set net    $own
        # Nets that a buffer drives, and a clock gate's output net only while
        # the gate drives a single load: the gate's drive is weak, so it
        # takes at most one leaf beside its first buffer.
        while {[llength $ladder] <= $levels} {
            set driver [net_buffer_driver $net]
            if {$driver eq ""} break
            set net [[$driver findITerm A] getNet]
            if {[net_buffer_driver $net] eq ""} {
                if {[net_gate_driver $net] eq "" || [net_load_count $net] > 1} break
                lappend ladder $net
                break
            }
            lappend ladder $net
        }
        set registers [leaf_register_pins $leaf]
        if {[llength $ladder] < 2 || [llength $registers] == 0} continue

        set best 0
        set best_late ""
        set results {}
        for {set level 0} {$level < [llength $ladder]} {incr level} {
            $input disconnect
            $input connect [lindex $ladder $level]
            estimate_parasitics -placement
            lassign [arrival_spread $pins] level_mean
            set arrivals [lmap pin $registers { get_property $pin arrival_max_rise }]
            set late  [expr {[tcl::mathfunc::max {*}$arrivals] - $level_mean}]
            set ahead [expr {$level_mean - [tcl::mathfunc::min {*}$arrivals]}]
            lappend results [format "%.1f/%.1f" $late [expr {-$ahead}]]
            if {$ahead > $limit} continue
            if {$best_late eq "" || $late < $best_late - 0.5} {
                set best $level
                set best_late $late
            }
        }
        $input disconnect
        $input connect [lindex $ladder $best]
        puts $report [format "leaf %-28s %3d registers, level %d of %s (latest/earliest from the mean by level)" \
                          $name [llength $registers] $best [join $results " "]]
        if {$best > 0} {
            incr moved
        }
    }
    estimate_parasitics -placement
    return $moved
}

# Clock buffers left with no load, taken out from the leaves up; returns the
# count
proc remove_unloaded_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set input [$inst findITerm A]
            if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                if {[llength [$output getBTerms]] > 0} continue
                if {[llength [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]] > 0} continue
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
            incr removed
            set found 1
        }
    }
    return $removed
}
