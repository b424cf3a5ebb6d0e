# ==============================================================================
# manufacturability.tcl : the three manufacturability counts of a layout
# ==============================================================================

# openroad -exit scripts/manufacturability.tcl, with CHECK_DB naming a routed
# DEF (or an ODB that OpenROAD wrote). Exits 1 on a miss, an unrouted layout
# included, and 2 when it cannot run.

if {[catch {
    if {[info exists ::env(CHECK_SETTINGS)]} {
        source $::env(CHECK_SETTINGS)
    }

    # The environment comes first, then a variable of the settings file, then
    # the rule's own value.
    foreach {name value} {
        check_lefs      {}
        check_libs      {}
        reserved_layer  M7
        reserved_period 4
        reserved_first  0
        padding_sites   1
        padded_classes  {scan_flop full_adder and_or_invert}
        scan_pins       {SI SE}
        clock_layers    M5-M7
        pin_access_um   0.5
    } {
        if {[info exists ::env([string toupper $name])]} {
            set $name $::env([string toupper $name])
        } elseif {![info exists $name]} {
            set $name $value
        }
    }

    if {![info exists ::env(CHECK_DB)]} { error "CHECK_DB is not set" }
    set check_db $::env(CHECK_DB)
    if {![file isfile $check_db]} { error "$check_db is missing" }
    if {[llength $check_libs] == 0} { error "CHECK_LIBS names no Liberty file" }
    foreach {name lowest} {reserved_period 1 reserved_first 0 padding_sites 0} {
        if {![string is integer -strict [set $name]] || [set $name] < $lowest} {
            error "$name must be a whole number of $lowest or more, not [set $name]"
        }
    }
    if {![string is double -strict $pin_access_um] || $pin_access_um < 0} {
        error "pin_access_um must be a length of 0 or more, not $pin_access_um"
    }

    if {[file extension $check_db] eq ".odb"} {
        read_db $check_db
    } else {
        if {[llength $check_lefs] == 0} { error "CHECK_LEFS names no LEF file for the DEF" }
        foreach lef $check_lefs {
            read_lef $lef
        }
        read_def $check_db
    }
    foreach lib $check_libs {
        read_liberty $lib
    }
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]

    if {![regexp {^([^-\s]+)-([^-\s]+)$} $clock_layers -> lowest_clock_layer]} {
        error "clock_layers $clock_layers is not of the form LOW-HIGH"
    }
    set layer [$tech findLayer $lowest_clock_layer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "the technology has no routing layer $lowest_clock_layer"
    }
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
# Clock trunk wire below the clock layers
# ------------------------------------------------------------------------------

# The clock network is traced from the input ports through buffers,
# inverters and clock gates. A port is a clock port when the trace reaches a
# register or SRAM clock pin. A trunk net is any net of the network that
# feeds a clock buffer, inverter or gate, so only the leaf nets that feed
# registers and SRAMs alone may use the lower layers. The roles come from the
# Liberty views. A clock gate has one clock input that clocks no register.
proc master_role {master} {
    set inputs  {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT  { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || [llength $outputs] != 1} {
        return [list other {} {}]
    }
    if {([get_property $cell is_buffer] || [get_property $cell is_inverter]) && [llength $inputs] == 1} {
        return [list buffer [lindex $inputs 0] [lindex $outputs 0]]
    }
    set clock_inputs {}
    foreach input $inputs {
        set port [$cell find_liberty_port $input]
        if {$port eq "NULL"} continue
        if {[get_property $port is_register_clock]} {
            return [list other {} {}]
        }
        if {[get_property $port is_clock]} {
            lappend clock_inputs $input
        }
    }
    if {[llength $clock_inputs] == 1} {
        return [list gate [lindex $clock_inputs 0] [lindex $outputs 0]]
    }
    return [list other {} {}]
}

# A pin with CLOCK use in the LEF, or one that clocks a register in the
# Liberty view, as the SRAMs' clock pins do
proc clock_sink {iterm} {
    global sink_pin
    set mterm [$iterm getMTerm]
    set key   [[$mterm getMaster] getName]/[$mterm getName]
    if {![info exists sink_pin($key)]} {
        set cell [lindex [get_lib_cells -quiet */[[$mterm getMaster] getName]] 0]
        set port [expr {$cell eq "" ? "NULL" : [$cell find_liberty_port [$mterm getName]]}]
        set sink_pin($key) [expr {[$mterm getSigType] eq "CLOCK"
                                  || ($port ne "NULL" && [get_property $port is_register_clock])}]
    }
    return $sink_pin($key)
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

# Class of a trunk net for the report: the port's own net, a clock gate's
# output, a net into clock gates, or a net between buffers alone
proc trunk_class {net} {
    global role
    if {[llength [$net getBTerms]] > 0} { return port }
    foreach iterm [$net getITerms] {
        lassign $role([[[$iterm getInst] getMaster] getName]) kind input output
        if {$kind eq "gate" && [$iterm isOutputSignal]} { return gate-output }
    }
    foreach iterm [$net getITerms] {
        lassign $role([[[$iterm getInst] getMaster] getName]) kind input
        if {$kind eq "gate" && [[$iterm getMTerm] getName] eq $input} { return gate-input }
    }
    return buffer
}

# A segment below the lowest clock layer is pin access when it lies wholly
# within pin_access_um of a pin of its own net. That covers the via stack and
# the short jogs that the router makes to reach an access point on M1. Any
# other segment below that layer counts as trunk wire, with its full length.
set stub           [expr {round($pin_access_um * $dbu)}]
set lowest_trunk   [[$tech findLayer $lowest_clock_layer] getRoutingLevel]
set trunk_segments 0
set trunk_length   0
set trunk_offenders {}

if {[llength $clock_ports] == 0} {
    result 0 "clock trunk below $lowest_clock_layer: cannot run, no input port reaches a register clock pin"
} elseif {!$routed} {
    result 0 "clock trunk below $lowest_clock_layer: $not_routed, [llength $trunk_nets] trunk nets of [join [lsort $clock_ports] {, }]"
} else {
    array set class_segments {}
    array set class_length {}
    foreach net $trunk_nets {
        set class [trunk_class $net]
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
                incr class_segments($class)
                incr class_length($class) [$shape getLength]
                if {[llength $trunk_offenders] < 5} {
                    lappend trunk_offenders "[$net getName]: [$layer getName] [um [$shape getLength]] um at\
                        ([um [$shape xMin]], [um [$shape yMin]])"
                }
            }
        }
    }
    result [expr {$trunk_segments == 0}] [format "clock trunk below %s: %d segments, %s um on %d trunk nets of %s (pin access %s um)" \
        $lowest_clock_layer $trunk_segments [um $trunk_length] [llength $trunk_nets] [join [lsort $clock_ports] ", "] \
        [format %.1f $pin_access_um]]
    foreach line $trunk_offenders { detail $line }
    set classes {}
    foreach class {port gate-output gate-input buffer} {
        if {[info exists class_segments($class)]} {
            lappend classes "$class nets $class_segments($class) segments [um $class_length($class)] um"
        }
    }
    if {[llength $classes] > 0} {
        detail "by net class: [join $classes {, }]"
    }
}

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# The padded cells are found by function as the rule script finds them. Their
# neighbours are every placed instance but fill and decap cells (LEF class
# CORE SPACER), which take free space after placement. Taps and macros count.
source [file join [file dirname [info script]] .. flow padded_cells.tcl]
set rows [$block getRows]
if {[llength $rows] == 0} {
    result 0 "padding: cannot run, the layout has no rows"
} elseif {[catch {padded_cells::find $padded_classes $scan_pins} class_masters]} {
    result 0 "padding: cannot run, $class_masters"
} else {
    array set padded_master {}
    foreach name [concat {*}[dict values $class_masters]] {
        set padded_master($name) 1
    }
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set clearance  [expr {$padding_sites * $site_width}]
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
        if {[$master isCore] && [info exists padded_master([$master getName])]} {
            lappend padded $inst
        }
    }

    set crowded 0
    set crowded_examples {}
    foreach inst $padded {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $clearance}]
        set x2 [expr {[$box xMax] + $clearance}]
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
    set sites [expr {$padding_sites == 1 ? "one site" : "$padding_sites sites"}]
    result [expr {$crowded == 0}] [format "padding: %d of %d padded cells without %s (%s um) free on each side" \
        $crowded [llength $padded] $sites [um $clearance]]
    foreach line $crowded_examples { detail $line }
}

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

# Every reserved_period-th track of the layer's grid in the database, from
# track reserved_first counted from the west (or south) edge, is reserved. A
# wire or via landing that covers any part of a reserved track's wire width
# is counted.
set reserved_tech_layer [$tech findLayer $reserved_layer]
set track_grid "NULL"
set tracks {}
if {$reserved_tech_layer ne "NULL" && [$reserved_tech_layer getType] eq "ROUTING"} {
    set vertical   [expr {[$reserved_tech_layer getDirection] ne "HORIZONTAL"}]
    set track_grid [$block findTrackGrid $reserved_tech_layer]
}
if {$track_grid ne "NULL"} {
    set tracks [lsort -integer -unique [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]]
}
if {$reserved_tech_layer eq "NULL" || [$reserved_tech_layer getType] ne "ROUTING"} {
    result 0 "reserved $reserved_layer tracks: cannot run, the technology has no routing layer $reserved_layer"
} elseif {[llength $tracks] <= $reserved_first} {
    result 0 "reserved $reserved_layer tracks: cannot run, the layout has [llength $tracks] $reserved_layer tracks"
} elseif {!$routed} {
    result 0 "reserved $reserved_layer tracks: $not_routed"
} else {
    set reserved_tracks {}
    set index 0
    foreach track $tracks {
        if {$index >= $reserved_first && ($index - $reserved_first) % $reserved_period == 0} {
            lappend reserved_tracks $track
        }
        incr index
    }
    set half_width [expr {[$reserved_tech_layer getWidth] / 2}]

    # First reserved track above low - half_width, then its overlap
    proc on_reserved_track {low high} {
        global reserved_tracks half_width
        set below [lsearch -sorted -integer -bisect $reserved_tracks [expr {$low - $half_width}]]
        set track [lindex $reserved_tracks [expr {$below + 1}]]
        expr {$track ne "" && $track - $half_width < $high}
    }

    proc span {box} {
        global vertical
        expr {$vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}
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
                    set point  [$path_shape cget -point]
                    set offset [expr {$vertical ? [$point getX] : [$point getY]}]
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] ne $reserved_tech_layer} continue
                        lassign [span $box] low high
                        if {[on_reserved_track [expr {$offset + $low}] [expr {$offset + $high}]]} {
                            incr reserved_vias
                            lappend reserved_nets [$net getName]
                            if {[llength $reserved_examples] < 5} {
                                lappend reserved_examples "[$net getName]: via [$via getName] at ([um [$point getX]], [um [$point getY]])"
                            }
                        }
                    }
                    continue
                }
                if {[$shape getTechLayer] ne $reserved_tech_layer} continue
                if {[on_reserved_track {*}[span $shape]]} {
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
    set from [expr {$reserved_first == 0 ? "" : " from track $reserved_first"}]
    result [expr {$reserved_wires + $reserved_vias == 0}] [format \
        "reserved %s tracks: %d wires and %d via landings of %d nets on %d reserved tracks (every %d%s of %d)" \
        $reserved_layer $reserved_wires $reserved_vias $offending_nets [llength $reserved_tracks] $reserved_period \
        $from [llength $tracks]]
    foreach line $reserved_examples { detail $line }
}

} message]} {
    puts "manufacturability: FAIL cannot run: $message"
    exit 2
}

exit [expr {$misses == 0 ? 0 : 1}]
