# ==============================================================================
# manufacturability.tcl : the three manufacturability counts of a layout
# ==============================================================================

# openroad -exit scripts/manufacturability.tcl, with CHECK_DB naming a DEF (or
# an ODB that OpenROAD wrote). Exits 1 on a miss, an unrouted layout included,
# and 2 when it cannot run.

if {[catch {
    foreach name {CHECK_DB FLOW_DIR PLATFORM_DIR SDC_FUNC} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    if {![file isfile $::env(CHECK_DB)]} { error "$::env(CHECK_DB) is missing" }
    source [file join [file dirname [info script]] .. flow settings.tcl]
    if {[file extension $::env(CHECK_DB)] eq ".odb"} {
        read_db $::env(CHECK_DB)
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $::env(CHECK_DB)
    }
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
} message]} {
    puts "manufacturability: FAIL cannot run: $message"
    exit 2
}

# A crash part way is a failure to run, not a pass.
if {[catch {

set misses 0

proc result {passed text} {
    global misses
    if {$passed} {
        puts "manufacturability: PASS $text"
    } else {
        puts "manufacturability: FAIL $text"
        incr misses
    }
}

proc detail {text} {
    puts "manufacturability:      $text"
}

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# Reused for every wire: the path iterator decodes segments and vias.
set path_iterator [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]

# ------------------------------------------------------------------------------
# Routing state
# ------------------------------------------------------------------------------

# A layout is taken as routed when every signal and clock net with two or
# more connections has a wire. Global routing alone leaves none.
set connected_nets 0
set unrouted_nets  0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr connected_nets
    if {[$net getWire] eq "NULL"} {
        incr unrouted_nets
    }
}
set routed [expr {$connected_nets > 0 && $unrouted_nets == 0}]
set not_routed "not routed ($unrouted_nets of $connected_nets connected nets have no wire)"

# ------------------------------------------------------------------------------
# Clock trunk wire below M5
# ------------------------------------------------------------------------------

# The clock network is traced from the input ports through buffers,
# inverters and clock gates. A port is a clock port when the trace reaches a
# register or SRAM clock pin. A trunk net is any net of the network that
# feeds a clock buffer, inverter or gate, so only the leaf nets that feed
# registers and SRAMs alone may use the lower layers.
proc master_role {master} {
    set inputs  {}
    set outputs {}
    set clock_inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT  { lappend inputs [$mterm getName]
                     if {[$mterm getSigType] eq "CLOCK"} { lappend clock_inputs [$mterm getName] } }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    set name [$master getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $name] && [llength $inputs] == 1 && [llength $outputs] == 1} {
        return [list buffer [lindex $inputs 0] [lindex $outputs 0]]
    }
    if {[llength $clock_inputs] == 1 && "GCLK" in $outputs} {
        return [list gate [lindex $clock_inputs 0] GCLK]
    }
    return [list other {} {}]
}

# The SRAMs' LEF gives their clock pin no CLOCK use, so it is found by name.
proc clock_sink {iterm} {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    expr {[[[$iterm getInst] getMaster] isBlock] && [string tolower [$mterm getName]] eq "clk"}
}

array set role {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set role([$master getName]) [master_role $master]
    }
}

# Nets of the clock network, each with its port
array set clock_net_port {}
set clock_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set reached_sink 0
    set visited [list [$bterm getNet]]
    set queue   $visited
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            lassign $role([[[$iterm getInst] getMaster] getName]) kind input output
            if {$kind in {buffer gate} && [[$iterm getMTerm] getName] eq $input} {
                set next [[[$iterm getInst] findITerm $output] getNet]
                if {$next ne "NULL" && $next ni $visited} {
                    lappend visited $next
                    lappend queue $next
                }
            } elseif {$kind eq "other" && [clock_sink $iterm]} {
                set reached_sink 1
            }
        }
    }
    if {$reached_sink} {
        lappend clock_ports [$bterm getName]
        foreach net $visited {
            set clock_net_port([$net getName]) [$bterm getName]
        }
    }
}

set trunk_nets {}
foreach net_name [array names clock_net_port] {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
        lassign $role([[[$iterm getInst] getMaster] getName]) kind input
        if {$kind in {buffer gate} && [[$iterm getMTerm] getName] eq $input} {
            lappend trunk_nets $net
            break
        }
    }
}

# A segment below M5 is pin access when it lies wholly within 0.5 um of a pin
# of its own net. That covers the via stack and the short jogs that the router
# makes to reach an access point on M1. Any other segment below M5 counts as
# trunk wire, with its full length.
set stub_um        0.5
set stub           [expr {round($stub_um * $dbu)}]
set lowest_trunk   [[$tech findLayer M5] getRoutingLevel]
set trunk_segments 0
set trunk_length   0
set trunk_offenders {}

if {[llength $clock_ports] == 0} {
    result 0 "clock trunk below M5: cannot run, no input port reaches a register clock pin"
} elseif {!$routed} {
    result 0 "clock trunk below M5: $not_routed, [llength $trunk_nets] trunk nets of [join [lsort $clock_ports] {, }]"
} else {
    foreach net $trunk_nets {
        set pin_boxes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pin_boxes [list [expr {[$box xMin] - $stub}] [expr {[$box yMin] - $stub}] \
                                    [expr {[$box xMax] + $stub}] [expr {[$box yMax] + $stub}]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend pin_boxes [list [expr {[$box xMin] - $stub}] [expr {[$box yMin] - $stub}] \
                                    [expr {[$box xMax] + $stub}] [expr {[$box yMax] + $stub}]]
        }
        $path_iterator begin [$net getWire]
        while {[$path_iterator getNextPath $wire_path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] >= $lowest_trunk} continue
                set access 0
                foreach pin_box $pin_boxes {
                    lassign $pin_box x1 y1 x2 y2
                    if {[$shape xMin] >= $x1 && [$shape yMin] >= $y1 && [$shape xMax] <= $x2 && [$shape yMax] <= $y2} {
                        set access 1
                        break
                    }
                }
                if {$access} continue
                incr trunk_segments
                incr trunk_length [$shape getLength]
                if {[llength $trunk_offenders] < 5} {
                    lappend trunk_offenders "[$net getName]: [$layer getName] [um [$shape getLength]] um at\
                        ([um [$shape xMin]], [um [$shape yMin]])"
                }
            }
        }
    }
    result [expr {$trunk_segments == 0}] [format "clock trunk below M5: %d segments, %s um on %d trunk nets of %s (pin access %.1f um)" \
        $trunk_segments [um $trunk_length] [llength $trunk_nets] [join [lsort $clock_ports] ", "] $stub_um]
    foreach line $trunk_offenders { detail $line }
}

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# Padded cells are scan flops (SDF), full adders (FA) and AOI or OAI cells
# with four inputs. Their neighbours are every placed instance but fill and
# decap cells (LEF class CORE SPACER), which take free space after
# placement. Taps and macros count.
set rows [$block getRows]
if {[llength $rows] == 0} {
    result 0 "padding: cannot run, the layout has no rows"
} else {
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set bin        [expr {10 * $dbu}]
    array set bins {}
    set padded {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$master isFiller]} continue
        set box [$inst getBBox]
        for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
            for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
                lappend bins($i,$j) $inst
            }
        }
        set name [$master getName]
        if {![$master isCore]} continue
        if {[regexp {^(SDF|FA)} $name]} {
            lappend padded $inst
        } elseif {[regexp {^(AOI|OAI)} $name] && [lindex $role($name) 0] eq "other"} {
            set inputs 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
            }
            if {$inputs == 4} {
                lappend padded $inst
            }
        }
    }

    set crowded 0
    set crowded_examples {}
    foreach inst $padded {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $site_width}]
        set x2 [expr {[$box xMax] + $site_width}]
        set y1 [$box yMin]
        set y2 [$box yMax]
        set neighbours {}
        for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
            for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
                if {![info exists bins($i,$j)]} continue
                foreach other $bins($i,$j) {
                    if {$other eq $inst || $other in $neighbours} continue
                    set other_box [$other getBBox]
                    if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
                        lappend neighbours $other
                    }
                }
            }
        }
        if {[llength $neighbours] > 0} {
            incr crowded
            if {[llength $crowded_examples] < 5} {
                lappend crowded_examples "[$inst getName] ([[$inst getMaster] getName]) beside\
                    [join [lmap other $neighbours { $other getName }] ", "]"
            }
        }
    }
    result [expr {$crowded == 0}] [format "padding: %d of %d padded cells without one site (%s um) free on each side" \
        $crowded [llength $padded] [um $site_width]]
    foreach line $crowded_examples { detail $line }
}

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

# Every fourth track of the database's M7 grid, counted from the west edge,
# is reserved. A wire or via landing that covers any part of a reserved
# track's wire width is counted.
set reserved_layer      M7
set reserved_period     4
set reserved_tech_layer [$tech findLayer $reserved_layer]
set track_grid [$block findTrackGrid $reserved_tech_layer]
if {$track_grid eq "NULL" || [llength [$track_grid getGridX]] == 0} {
    result 0 "reserved $reserved_layer tracks: cannot run, the layout has no $reserved_layer track grid"
} elseif {!$routed} {
    result 0 "reserved $reserved_layer tracks: $not_routed"
} else {
    set reserved_x {}
    set index 0
    foreach x [lsort -integer [$track_grid getGridX]] {
        if {$index % $reserved_period == 0} {
            lappend reserved_x $x
        }
        incr index
    }
    set half_width [expr {[$reserved_tech_layer getWidth] / 2}]

    # First reserved track right of x_min - half_width, then its overlap
    proc on_reserved_track {x_min x_max} {
        global reserved_x half_width
        set below [lsearch -sorted -integer -bisect $reserved_x [expr {$x_min - $half_width}]]
        set track [lindex $reserved_x [expr {$below + 1}]]
        expr {$track ne "" && $track - $half_width < $x_max}
    }

    set reserved_wires 0
    set reserved_vias  0
    set reserved_nets  {}
    set reserved_examples {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        $path_iterator begin [$net getWire]
        while {[$path_iterator getNextPath $wire_path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    # Vias that the router generates are block vias, not tech vias.
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set x [[$path_shape cget -point] getX]
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne $reserved_tech_layer} continue
                        if {[on_reserved_track [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]} {
                            incr reserved_vias
                            lappend reserved_nets [$net getName]
                            if {[llength $reserved_examples] < 5} {
                                lappend reserved_examples "[$net getName]: via [$via getName] at ([um $x], [um [[$path_shape cget -point] getY]])"
                            }
                        }
                    }
                    continue
                }
                if {[$shape getTechLayer] ne $reserved_tech_layer} continue
                if {[on_reserved_track [$shape xMin] [$shape xMax]]} {
                    incr reserved_wires
                    lappend reserved_nets [$net getName]
                    if {[llength $reserved_examples] < 5} {
                        lappend reserved_examples "[$net getName]: wire [um [$shape getLength]] um at ([um [$shape xMin]], [um [$shape yMin]])"
                    }
                }
            }
        }
    }
    set offending_nets [llength [lsort -unique $reserved_nets]]
    result [expr {$reserved_wires + $reserved_vias == 0}] [format \
        "reserved %s tracks: %d wires and %d via landings of %d nets on %d reserved tracks (every %d of %d)" \
        $reserved_layer $reserved_wires $reserved_vias $offending_nets [llength $reserved_x] $reserved_period \
        [llength [$track_grid getGridX]]]
    foreach line $reserved_examples { detail $line }
}

} message]} {
    puts "manufacturability: FAIL cannot run: $message"
    exit 2
}

exit [expr {$misses == 0 ? 0 : 1}]
