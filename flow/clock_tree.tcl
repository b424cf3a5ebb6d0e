# ==============================================================================
# clock_tree.tcl : regions, taps, spines and tap balance of the clock trees
# ==============================================================================

# Micron box of an instance
proc inst_box_um {inst} {
    global dbu
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# Centre of an instance in um
proc inst_center_um {inst} {
    lassign [inst_box_um $inst] x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Regions of the floorplan as {name x1 y1 x2 y2} in um, in the order in which
# a sink is matched; the last one takes the rest of the core. The boxes come
# from the placed macros and the keep-out.
proc clock_regions {} {
    global dbu west_port_strip
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }] \
        core_x1 core_y1 core_x2 core_y2

    set bank_columns {}
    set tag_box {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [inst_box_um $inst] x1 y1 x2 y2
        if {[string match u_reasm.* [$inst getName]]} {
            dict set bank_columns [format %.3f $x1] $x2
        } elseif {[string match u_xlate.* [$inst getName]]} {
            if {$tag_box eq ""} {
                set tag_box [list $x1 $y1 $x2 $y2]
            }
            lassign $tag_box tx1 ty1 tx2 ty2
            set tag_box [list [expr {min($tx1, $x1)}] [expr {min($ty1, $y1)}] [expr {max($tx2, $x2)}] [expr {max($ty2, $y2)}]]
        }
    }
    set columns [lsort -real [dict keys $bank_columns]]
    if {[llength $columns] != 4 || $tag_box eq ""} {
        error "clock regions: found [llength $columns] bank columns and tag box {$tag_box}"
    }
    set column_x1 [lmap x $columns { expr {double($x)} }]
    set column_x2 [lmap x $columns { dict get $bank_columns $x }]
    set channel_split [expr {([lindex $column_x2 1] + [lindex $column_x1 2]) / 2}]

    set keepout {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
        break
    }
    if {$keepout eq ""} {
        error "clock regions: no keep-out blockage"
    }
    lassign $keepout kx1 ky1 kx2 ky2
    set middle [expr {($core_y1 + $core_y2) / 2}]

    list \
        [list west_ports    $core_x1 $core_y1 [expr {$core_x1 + $west_port_strip}] $core_y2] \
        [list east_return   [lindex $column_x2 3] $core_y1 $core_x2 $core_y2] \
        [list channel_a     [lindex $column_x1 0] $core_y1 $channel_split $core_y2] \
        [list channel_b     $channel_split $core_y1 [lindex $column_x2 3] $core_y2] \
        [list tag_array     [lindex $tag_box 0] [lindex $tag_box 1] [lindex $tag_box 2] $core_y2] \
        [list north_strip   $kx1 $ky2 [lindex $column_x1 0] $core_y2] \
        [list central_north $core_x1 $middle [lindex $column_x1 0] $core_y2] \
        [list central_south $core_x1 $core_y1 [lindex $column_x1 0] $middle]
}

proc region_of {regions x y} {
    foreach region $regions {
        lassign $region name x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $name
        }
    }
    return [lindex $regions end 0]
}

# ------------------------------------------------------------------------------
# Clock sinks and their registers
# ------------------------------------------------------------------------------

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc is_clock_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Input pins of a net, with its driver left out
proc net_sinks {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# Register clock pins below a sink pin, through buffers and clock gates, as
# "instance/pin" names
proc registers_below {iterm} {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
        set output [[$inst findITerm GCLK] getNet]
    } elseif {[is_clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
        return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
    } else {
        return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {$output eq "NULL"} {
        return {}
    }
    set names {}
    foreach sink [net_sinks $output] {
        lappend names {*}[registers_below $sink]
    }
    return $names
}

# Buffer levels between a clock gate's output and its deepest register
proc gate_levels {inst} {
    set depth 0
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {1} {
        set next {}
        foreach net $nets {
            foreach sink [net_sinks $net] {
                if {[is_clock_buffer [$sink getInst]]} {
                    lappend next [buffer_output [$sink getInst]]
                }
            }
        }
        if {[llength $next] == 0} {
            return $depth
        }
        incr depth
        set nets $next
    }
}

# Clock arrival of a pin at SS and at FF, each taken back to the corner's
# mean between early and late: the late arrival is over the slow scene and
# the early one over the fast scene, each with its 5% derate.
proc pin_arrival {pin} {
    list [expr {[get_property $pin arrival_max_rise] / 1.05}] [expr {[get_property $pin arrival_min_rise] / 0.95}]
}

# Clock arrival at SS and FF of every register clock pin and every clock
# gate output, by name
proc clock_arrivals {} {
    set arrivals {}
    foreach clock {core_clk walker_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [$pin instance]
            set ref  [get_property $cell ref_name]
            if {[string match fakeram* $ref] || [string match ICG* $ref]} continue
            set iterm [sta::sta_to_db_pin $pin]
            dict set arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [pin_arrival $pin]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst]} {
            dict set arrivals [$inst getName]/GCLK [pin_arrival [get_pins [$inst getName]/GCLK]]
        } elseif {[[$inst getMaster] isBlock]} {
            dict set arrivals [$inst getName]/clk [pin_arrival [get_pins [$inst getName]/clk]]
        }
    }
    return $arrivals
}

proc mean_of {values} {
    expr {[llength $values] == 0 ? 0.0 : [tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Registers that a data input reaches, and registers that reach a data
# output, as instance names in two dicts. The names are the database's, in
# which a bus bit's brackets are escaped, as in the tap classes and arrivals.
proc port_registers {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set capture {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[regexp {^(RESETN|SETN|RESET|SET|RN|SN)$} [get_property $pin lib_pin_name]]} continue
            dict set capture [[[sta::sta_to_db_pin $pin] getInst] getName] 1
        }
    }
    set launch {}
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set launch [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
    list $capture $launch
}

# Aim of a register against the common arrival, in ps. An SRAM clock pin
# is aimed its lead early.
proc register_aim {name} {
    global capture_registers launch_registers port_register_aim sram_early
    set inst [lindex [split $name /] 0]
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    if {[$master isBlock]} {
        return [expr {-$sram_early}]
    }
    set capture [dict exists $capture_registers $inst]
    set launch  [dict exists $launch_registers $inst]
    if {$capture && !$launch} {
        return [expr {-$port_register_aim}]
    }
    if {$launch && !$capture} {
        return $port_register_aim
    }
    return 0.0
}

# ------------------------------------------------------------------------------
# Building blocks
# ------------------------------------------------------------------------------

# A clock buffer placed at (x, y) um, driving a new net; returns the buffer
proc new_clock_buffer {name master x y} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc buffer_output {inst} {
    [$inst findITerm Y] getNet
}

# Clock input and output pins of a tap, delay buffer or clock gate
proc node_input {inst} {
    $inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
}
proc node_output {inst} {
    $inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]
}

# The lockup latches are kept from repair, and are let go only for the move.
proc move_sinks {iterms net} {
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
}

# Centroid of the instances of some pins, in um
proc centroid {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [inst_center_um [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    list [mean_of $xs] [mean_of $ys]
}

# Buffers of one spine from (x0, y0) to (x1, y1), north or south first,
# evenly along the way, the last at the end. The first takes its input from
# the net given. Returns the last buffer.
proc build_spine {name stages input_net x0 y0 x1 y1} {
    global spine_buffer
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set rise   [expr {abs($y1 - $y0)}]
    set net $input_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        set buffer [new_clock_buffer ${name}_$stage $spine_buffer $x $y]
        [$buffer findITerm A] connect $net
        set net [buffer_output $buffer]
    }
    return $buffer
}

# A delay buffer in front of a tap or clock gate, next to it
proc delay_tap {tap} {
    global tap_delay_buffer
    $tap setDoNotTouch 0
    set input [node_input $tap]
    set net   [$input getNet]
    set count 1
    while {[[ord::get_db_block] findInst [$tap getName]_delay$count] ne "NULL"} {
        incr count
    }
    lassign [inst_center_um $tap] x y
    set buffer [new_clock_buffer [$tap getName]_delay$count $tap_delay_buffer $x $y]
    [$buffer findITerm A] connect $net
    $input disconnect
    $input connect [buffer_output $buffer]
    $tap setDoNotTouch [expr {![is_clock_gate $tap]}]
    $buffer setDoNotTouch 1
    return $buffer
}

# Sinks split in halves across their longer side until each part holds at
# most size sinks within span um on either side
proc split_sinks {sinks size span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [inst_center_um [$sink getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width <= $span && $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach sink $sinks x $xs y $ys {
        lappend keyed [list [expr {$axis ? $y : $x}] $sink]
    }
    set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
           [split_sinks [lrange $sorted $half end] $size $span]
}

# A clock gate is cloned, one copy for each part of its registers, each at
# the part's centroid with the same enable, test enable and clock. Its
# registers are parted first by aim (input capture, output launch and the
# rest), so that each copy joins a tap of one aim, and then split where
# they spread wider than the span or number more than the size. Returns
# the count of copies added.
proc clone_clock_gate {gate size span} {
    global block dbu
    set output [[$gate findITerm GCLK] getNet]
    set by_aim {}
    foreach sink [net_sinks $output] {
        dict lappend by_aim [register_aim [[$sink getInst] getName]/[[$sink getMTerm] getName]] $sink
    }
    set parts {}
    dict for {aim sinks} $by_aim {
        lappend parts {*}[split_sinks $sinks $size $span]
    }
    if {[llength $parts] < 2} {
        return 0
    }
    set index 0
    foreach part $parts {
        lassign [centroid $part] x y
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
            foreach iterm [$gate getITerms] {
                set name [[$iterm getMTerm] getName]
                if {$name eq "GCLK" || [$iterm getNet] eq "NULL"} continue
                [$copy findITerm $name] connect [$iterm getNet]
            }
            set net [odb::dbNet_create $block [$gate getName]_clone${index}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            move_sinks $part $net
        }
        $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $copy setPlacementStatus PLACED
        incr index
    }
    return [expr {$index - 1}]
}

# ------------------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------------------

# Mean register arrival less aim at SS and at FF, register count and input
# arrival at FF of the registers below some sink pins
proc sink_lateness {sinks arrivals input_pin} {
    set slow {}
    set fast {}
    set aims {}
    foreach sink $sinks {
        foreach name [registers_below $sink] {
            if {![dict exists $arrivals $name]} {
                error "tap balance: no clock arrival at $name below $input_pin"
            }
            lassign [dict get $arrivals $name] slow_time fast_time
            lappend slow $slow_time
            lappend fast $fast_time
            lappend aims [register_aim $name]
        }
    }
    if {[llength $slow] == 0} {
        return {}
    }
    set aim [mean_of $aims]
    list [expr {[mean_of $slow] - $aim}] [expr {[mean_of $fast] - $aim}] [llength $slow] \
        [lindex [pin_arrival [get_pins $input_pin]] 1]
}

# Arrivals at SS and FF of the registers below some sink pins, by name
proc arrivals_below {sinks} {
    set arrivals {}
    foreach sink $sinks {
        foreach name [registers_below $sink] {
            set pin [get_pins $name]
            dict set arrivals $name [pin_arrival $pin]
        }
    }
    return $arrivals
}

# Lateness of each tap, by name
proc tap_lateness {taps} {
    set arrivals [clock_arrivals]
    set lateness {}
    foreach tap $taps {
        set entry [sink_lateness [net_sinks [[node_output $tap] getNet]] $arrivals \
                       [$tap getName]/[[[node_input $tap] getMTerm] getName]]
        if {[llength $entry] > 0} {
            dict set lateness [$tap getName] $entry
        }
    }
    return $lateness
}

# Delay buffers in front of the early taps of each group (the taps of one
# clock), until every member lies within the tolerance of the group's
# target at SS: its latest member when first timed. A round adds to a
# member the nearest count of buffers to its shortfall, at the delay that
# one buffer gave in the round before. The last round sizes each member's last
# delay buffer, or a tap with none, to the size whose worse miss of SS and
# FF is least, the FF miss scaled to SS by the ratio of the targets.
# Returns the count of buffers added.
proc balance_taps {taps_by_clock tolerance report} {
    global block tap_targets tap_delay_sizes
    set added 0
    set step 20.0
    set previous {}
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set inserted 0
        set gains {}
        dict for {clock taps} $taps_by_clock {
            set lateness [tap_lateness $taps]
            # The SRAM taps follow the target and set none. Nor does a tap
            # of fewer than tap_min_sinks registers, since one lone far gate
            # would delay the whole tree. Such a tap keeps its own lateness.
            if {![dict exists $tap_targets $clock]} {
                set setters [dict filter $lateness script {name entry} {
                    expr {![string match *_srams $name] && [lindex $entry 2] >= $::tap_min_sinks}
                }]
                set slow_latest [tcl::mathfunc::max {*}[lmap {name entry} $setters { lindex $entry 0 }]]
                set fast_latest [tcl::mathfunc::max {*}[lmap {name entry} $setters { lindex $entry 1 }]]
                dict set tap_targets $clock [list $slow_latest $fast_latest]
            }
            lassign [dict get $tap_targets $clock] slow_target fast_target
            dict for {name entry} $lateness {
                lassign $entry slow_late fast_late count input
                set short [expr {$slow_target - $slow_late}]
                set buffers 0
                set inst [$block findInst $name]
                if {[is_clock_buffer $inst] || [is_clock_gate $inst]} {
                    if {[dict exists $previous $name]} {
                        lassign [dict get $previous $name] old_late old_buffers
                        if {$old_buffers > 0} {
                            lappend gains [expr {($slow_late - $old_late) / $old_buffers}]
                        }
                    }
                    # The nearest count, since the sizing that follows
                    # takes up a part of a buffer either way.
                    if {$short > $tolerance} {
                        set buffers [expr {max(1, int(round($short / $step)))}]
                    }
                    for {set added_here 0} {$added_here < $buffers} {incr added_here} {
                        delay_tap $inst
                    }
                    dict set previous $name [list $slow_late $buffers]
                }
                puts $report [format "round %d %-10s %-44s %5d registers, input %6.1f ps at FF, below it %6.1f ps, %6.1f ps short of %6.1f ps at SS, %6.1f ps at FF, %d buffers" \
                                  $round $clock $name $count $input [expr {$fast_late - $input}] $short $slow_target \
                                  [expr {$fast_target - $fast_late}] $buffers]
                incr inserted $buffers
            }
        }
        if {[llength $gains] > 0} {
            set gains [lsort -real $gains]
            set step [expr {max(8.0, [lindex $gains [expr {[llength $gains] / 2}]])}]
        }
        puts $report [format "round %d: %d buffers added, %.1f ps a buffer at SS" $round $inserted $step]
        incr added $inserted
        if {$inserted == 0} break
    }

    # Sizes of each tap's last delay buffer, the tap itself where it has none
    estimate_parasitics -placement
    dict for {clock taps} $taps_by_clock {
        lassign [dict get $tap_targets $clock] slow_target fast_target
        foreach tap $taps {
            set input [node_input $tap]
            set driver [lindex [lmap iterm [[$input getNet] getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
            set sized [expr {[string match *_delay* [$driver getName]] ? $driver : $tap}]
            # A clock gate has one size.
            if {[is_clock_gate $sized]} continue
            set sizes [expr {$sized eq $tap ? $::tap_sizes : $tap_delay_sizes}]
            set sinks [net_sinks [[node_output $tap] getNet]]
            set best ""
            $sized setDoNotTouch 0
            foreach size $sizes {
                $sized swapMaster [[ord::get_db] findMaster $size]
                set entry [sink_lateness $sinks [arrivals_below $sinks] [$tap getName]/[[$input getMTerm] getName]]
                if {[llength $entry] == 0} break
                lassign $entry slow_late fast_late
                set miss [expr {max(abs($fast_target - $fast_late) * $slow_target / $fast_target, abs($slow_target - $slow_late))}]
                if {$best eq "" || $miss < $best_miss} {
                    set best $size
                    set best_miss $miss
                    set best_misses [list [expr {$slow_target - $slow_late}] [expr {$fast_target - $fast_late}]]
                }
            }
            if {$best ne ""} {
                $sized swapMaster [[ord::get_db] findMaster $best]
                $sized setDoNotTouch 1
                puts $report [format "sized %-10s %-44s %-24s %6.1f ps short at SS, %6.1f ps at FF" $clock [$sized getName] \
                                  $best {*}$best_misses]
            }
        }
    }
    estimate_parasitics -placement
    return $added
}
