# ==============================================================================
# abstract.tcl : abstract LEF with open reserved tracks and keep-out
# ==============================================================================

# Sourced by views.tcl with the routed database loaded. Writes $abstract_file.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# ------------------------------------------------------------------------------
# Open regions
# ------------------------------------------------------------------------------

# Keep-out as the floorplan drew it. Each of its layers must still carry the
# floorplan's obstruction, which kept the router out.
set die_width  [expr {($die_x2 - $die_x1) / double($dbu)}]
set die_height [expr {($die_y2 - $die_y1) / double($dbu)}]
set keepout_size [expr {$keepout_side * $die_height}]
set keepout [list \
    [expr {round(($keepout_center_x * $die_width - $keepout_size / 2) * $dbu)}] \
    [expr {round(($keepout_center_y * $die_height - $keepout_size / 2) * $dbu)}] \
    [expr {round(($keepout_center_x * $die_width + $keepout_size / 2) * $dbu)}] \
    [expr {round(($keepout_center_y * $die_height + $keepout_size / 2) * $dbu)}]]
lassign $keepout kx1 ky1 kx2 ky2

set keepout_blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([$box xMin] - $kx1) <= 1 && abs([$box yMin] - $ky1) <= 1 &&
        abs([$box xMax] - $kx2) <= 1 && abs([$box yMax] - $ky2) <= 1} {
        lappend keepout_blocked [[$box getTechLayer] getName]
    }
}
foreach layer_name $keepout_layers {
    if {$layer_name ni $keepout_blocked} {
        error "abstract: no keep-out obstruction on $layer_name at ([um $kx1], [um $ky1]) ([um $kx2], [um $ky2])"
    }
}

# Reserved tracks, found as rules.tcl finds them. Each is opened by its wire
# and one spacing on either side, so that the chip router can put a wire of
# minimum width on the track without a spacing fault against the obstruction.
set reserved_tech_layer [$tech findLayer $reserved_layer]
set reserved_x {}
set index 0
foreach x [[$block findTrackGrid $reserved_tech_layer] getGridX] {
    if {($index - $reserved_first) % $reserved_period == 0} {
        lappend reserved_x $x
    }
    incr index
}
if {[llength $reserved_x] < 2} {
    error "abstract: [llength $reserved_x] reserved $reserved_layer tracks found"
}
set channel_half [expr {[$reserved_tech_layer getWidth] / 2 + [$reserved_tech_layer getSpacing]}]
set reserved_start [lindex $reserved_x 0]
set reserved_step  [expr {[lindex $reserved_x 1] - $reserved_start}]

# ------------------------------------------------------------------------------
# Metal in the open regions
# ------------------------------------------------------------------------------

# The openings are only true if the block has no metal in them. Every wire,
# via and special wire is tested, and the build stops on any.
set keepout_levels {}
foreach layer_name $keepout_layers {
    lappend keepout_levels [[$tech findLayer $layer_name] getRoutingLevel]
}
set reserved_level [$reserved_tech_layer getRoutingLevel]

proc in_open_region {layer x1 y1 x2 y2} {
    global keepout_levels reserved_level kx1 ky1 kx2 ky2
    global reserved_start reserved_step channel_half
    set level [$layer getRoutingLevel]
    if {$level in $keepout_levels && $x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
        return 1
    }
    if {$level == $reserved_level} {
        set first [expr {max(0, int(floor(double($x1 - $channel_half - $reserved_start) / $reserved_step)) + 1)}]
        if {$reserved_start + $first * $reserved_step - $channel_half < $x2} {
            return 1
        }
    }
    return 0
}

set offenders {}
proc offend {text} {
    global offenders
    if {[llength $offenders] < 10} { puts "abstract: metal in an open region: $text" }
    lappend offenders $text
}

set path_iterator [odb::dbWirePathItr]
set wire_path     [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $wire_path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    if {[in_open_region [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                        offend "[$net getName] [[$shape getTechLayer] getName] wire"
                    }
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set point [$path_shape cget -point]
                set px [$point getX]
                set py [$point getY]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    if {[in_open_region $layer [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                             [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]} {
                        offend "[$net getName] [$layer getName] via landing"
                    }
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach shape $shapes {
                set layer [$shape getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                if {[in_open_region $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    offend "[$net getName] [$layer getName] special wire"
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $kx2 && $kx1 < [$box xMax] && [$box yMin] < $ky2 && $ky1 < [$box yMax]} {
        offend "instance [$inst getName] in the keep-out"
    }
}
if {[llength $offenders] > 0} {
    error "abstract: [llength $offenders] shapes of the block lie in the keep-out or on the reserved tracks"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set supply_layer_name [lindex $supply_layers end]
set supply_layer      [$tech findLayer $supply_layer_name]

# Signal pins keep a window of one spacing around them open on their layer,
# so that the chip router can reach them past the obstruction.
array set holes {}
set pin_text ""
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set use  [string map {ANALOG SIGNAL RESET SIGNAL SCAN SIGNAL TIEOFF SIGNAL} [$bterm getSigType]]
    set shapes {}
    if {$use in {POWER GROUND}} {
        foreach swire [[$bterm getNet] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $supply_layer} {
                    lappend shapes [list $supply_layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
        if {[llength $shapes] == 0} {
            error "abstract: supply port $name has no $supply_layer_name strap"
        }
    } else {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set spacing [$layer getSpacing]
                lappend holes([$layer getName]) [list \
                    [expr {max($die_x1, [$box xMin] - $spacing)}] [expr {max($die_y1, [$box yMin] - $spacing)}] \
                    [expr {min($die_x2, [$box xMax] + $spacing)}] [expr {min($die_y2, [$box yMax] + $spacing)}]]
            }
        }
        if {[llength $shapes] == 0} {
            error "abstract: port $name has no pin shape"
        }
    }

    append pin_text "  PIN $name\n"
    append pin_text "    DIRECTION [$bterm getIoType] ;\n"
    append pin_text "    USE $use ;\n"
    if {$use in {POWER GROUND}} {
        append pin_text "    SHAPE ABUTMENT ;\n"
    }
    append pin_text "    PORT\n"
    set current ""
    foreach shape [lsort -index 0 $shapes] {
        lassign $shape layer_name x1 y1 x2 y2
        if {$layer_name ne $current} {
            append pin_text "      LAYER $layer_name ;\n"
            set current $layer_name
        }
        append pin_text "        RECT [um $x1] [um $y1] [um $x2] [um $y2] ;\n"
    }
    append pin_text "    END\n"
    append pin_text "  END $name\n"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Every routing layer below the supply pins is covered, less its openings.
foreach layer_name $keepout_layers {
    lappend holes($layer_name) $keepout
}
foreach x $reserved_x {
    lappend holes($reserved_layer) [list [expr {$x - $channel_half}] $die_y1 [expr {$x + $channel_half}] $die_y2]
}

# The die less a list of holes, as rectangles. The die is cut into vertical
# slabs at every hole edge, each slab keeps the spans that no hole covers, and
# neighbouring slabs with the same spans are joined.
proc cover_less {holes} {
    global die_x1 die_y1 die_x2 die_y2
    set xs [list $die_x1 $die_x2]
    set clipped {}
    foreach hole $holes {
        lassign $hole x1 y1 x2 y2
        set x1 [expr {max($x1, $die_x1)}]
        set y1 [expr {max($y1, $die_y1)}]
        set x2 [expr {min($x2, $die_x2)}]
        set y2 [expr {min($y2, $die_y2)}]
        if {$x1 >= $x2 || $y1 >= $y2} continue
        lappend clipped [list $x1 $y1 $x2 $y2]
        lappend xs $x1 $x2
    }
    set xs [lsort -integer -unique $xs]
    set holes [lsort -integer -index 0 $clipped]
    set rects {}
    set open_spans {}
    set open_from  $die_x1
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        set cuts {}
        foreach hole $holes {
            lassign $hole x1 y1 x2 y2
            if {$x1 > $xa} break
            if {$x2 >= $xb} { lappend cuts [list $y1 $y2] }
        }
        set spans {}
        set y $die_y1
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut y1 y2
            if {$y1 > $y} { lappend spans [list $y $y1] }
            set y [expr {max($y, $y2)}]
        }
        if {$y < $die_y2} { lappend spans [list $y $die_y2] }
        if {$spans ne $open_spans} {
            foreach span $open_spans {
                lappend rects [list $open_from [lindex $span 0] $xa [lindex $span 1]]
            }
            set open_spans $spans
            set open_from  $xa
        }
    }
    foreach span $open_spans {
        lappend rects [list $open_from [lindex $span 0] $die_x2 [lindex $span 1]]
    }
    return $rects
}

set obstruction_text ""
set supply_level [$supply_layer getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $supply_level} continue
    set layer_name [$layer getName]
    set layer_holes [expr {[info exists holes($layer_name)] ? $holes($layer_name) : {}}]
    append obstruction_text "    LAYER $layer_name ;\n"
    foreach rect [cover_less $layer_holes] {
        lassign $rect x1 y1 x2 y2
        append obstruction_text "      RECT [um $x1] [um $y1] [um $x2] [um $y2] ;\n"
    }
}

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

set lef [open $abstract_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design_top 0 0 ;"
puts $lef "  SIZE [um [expr {$die_x2 - $die_x1}]] BY [um [expr {$die_y2 - $die_y1}]] ;"
puts -nonewline $lef $pin_text
puts $lef "  OBS"
puts -nonewline $lef $obstruction_text
puts $lef "  END"
puts $lef "END $design_top\n"
puts $lef "END LIBRARY"
close $lef

puts [format "Abstract: %d ports, %d reserved %s tracks open (first at %s um, pitch %s um), keep-out open on %s" \
          [llength [$block getBTerms]] [llength $reserved_x] $reserved_layer [um $reserved_start] \
          [um $reserved_step] [join $keepout_layers ,]]
