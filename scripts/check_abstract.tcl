# ==============================================================================
# check_abstract.tcl : abstract LEF against the routed layout
# ==============================================================================

# openroad -exit scripts/check_abstract.tcl, with CHECK_LEF naming the
# abstract and CHECK_DB the layout's DEF. Exits 1 on a miss and 2 when it
# cannot run.

if {[catch {
    foreach name {CHECK_LEF CHECK_DB FLOW_DIR PLATFORM_DIR SDC_FUNC} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    foreach file [list $::env(CHECK_LEF) $::env(CHECK_DB)] {
        if {![file isfile $file]} { error "$file is missing" }
    }
    source [file join [file dirname [info script]] .. flow settings.tcl]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_lef $::env(CHECK_LEF)
    read_def $::env(CHECK_DB)
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster [$block getName]]
    if {$master eq "NULL"} { error "$::env(CHECK_LEF) has no macro [$block getName]" }
} message]} {
    puts "abstract: FAIL cannot run: $message"
    exit 2
}

# A crash part way is a failure to run, not a pass.
if {[catch {

set misses 0

proc result {passed text} {
    global misses
    if {$passed} {
        puts "abstract: PASS $text"
    } else {
        puts "abstract: FAIL $text"
        incr misses
    }
}

proc detail {text} {
    puts "abstract:      $text"
}

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Layout coordinates from the die's lower-left corner, which is the
# abstract's origin
set die    [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set width  [$die dx]
set height [$die dy]

proc layout_box {box} {
    global origin_x origin_y
    list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
         [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]
}

proc edge_of {box} {
    global width height
    lassign $box x1 y1 x2 y2
    if {$x1 == 0}       { return west }
    if {$x2 == $width}  { return east }
    if {$y1 == 0}       { return south }
    if {$y2 == $height} { return north }
    return none
}

array set obstructions {}
foreach box [$master getObstructions] {
    lappend obstructions([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc layer_obstructions {layer_name} {
    global obstructions
    expr {[info exists obstructions($layer_name)] ? $obstructions($layer_name) : {}}
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

result [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
    "outline: [um [$master getWidth]] x [um [$master getHeight]] um, layout [um $width] x [um $height] um"

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

set side    [expr {$keepout_side * $height / double($dbu)}]
set keepout [list \
    [expr {round(($keepout_center_x * $width / $dbu - $side / 2) * $dbu)}] \
    [expr {round(($keepout_center_y * $height / $dbu - $side / 2) * $dbu)}] \
    [expr {round(($keepout_center_x * $width / $dbu + $side / 2) * $dbu)}] \
    [expr {round(($keepout_center_y * $height / $dbu + $side / 2) * $dbu)}]]
set covering {}
foreach layer_name $keepout_layers {
    foreach box [layer_obstructions $layer_name] {
        if {[overlap $box $keepout]} {
            lappend covering "$layer_name ([um [lindex $box 0]], [um [lindex $box 1]]) ([um [lindex $box 2]], [um [lindex $box 3]])"
        }
    }
}
lassign $keepout kx1 ky1 kx2 ky2
result [expr {[llength $covering] == 0}] [format "keep-out (%s, %s) (%s, %s) on %s: %d obstructions over it" \
    [um $kx1] [um $ky1] [um $kx2] [um $ky2] [join $keepout_layers ,] [llength $covering]]
foreach line [lrange $covering 0 4] { detail $line }

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

# A track is open when no obstruction comes within one spacing of a wire of
# minimum width on it, from the south edge to the north edge.
set reserved_tech_layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $reserved_tech_layer]
set reserved_x {}
if {$grid ne "NULL"} {
    set index 0
    foreach x [$grid getGridX] {
        if {($index - $reserved_first) % $reserved_period == 0} { lappend reserved_x [expr {$x - $origin_x}] }
        incr index
    }
}
if {[llength $reserved_x] == 0} {
    result 0 "reserved $reserved_layer tracks: cannot run, the layout has no $reserved_layer tracks"
} else {
    set clearance [expr {[$reserved_tech_layer getWidth] / 2 + [$reserved_tech_layer getSpacing]}]
    set boxes [lsort -integer -index 0 [layer_obstructions $reserved_layer]]
    set blocked {}
    foreach x $reserved_x {
        set lane [list [expr {$x - $clearance}] 0 [expr {$x + $clearance}] $height]
        foreach box $boxes {
            if {[lindex $box 0] >= [lindex $lane 2]} break
            if {[overlap $box $lane]} {
                lappend blocked "track at [um $x] um: obstruction ([um [lindex $box 0]], [um [lindex $box 1]])\
                    ([um [lindex $box 2]], [um [lindex $box 3]])"
                break
            }
        }
    }
    result [expr {[llength $blocked] == 0}] [format "reserved %s tracks: %d of %d blocked (first at %s um, pitch %s um, clearance %s um)" \
        $reserved_layer [llength $blocked] [llength $reserved_x] [um [lindex $reserved_x 0]] \
        [um [expr {[lindex $reserved_x 1] - [lindex $reserved_x 0]}]] [um $clearance]]
    foreach line [lrange $blocked 0 4] { detail $line }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Each signal port of the layout must be a pin of the abstract with the same
# shape on the same layer. West and east pins lie on the side layers, north
# and south pins on the end layers, and no obstruction may cover a pin.
array set edge_layers [list west $side_layers east $side_layers north $end_layers south $end_layers]
set supply_layer [lindex $supply_layers end]
set port_faults {}
set signal_ports 0
set supply_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_ports $name
        continue
    }
    incr signal_ports
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend port_faults "$name: no pin in the abstract"
        continue
    }
    set wanted {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend wanted [concat [[$box getTechLayer] getName] [layout_box $box]]
        }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $wanted] == 0} {
        lappend port_faults "$name: no pin in the layout"
        continue
    }
    if {[lsort $found] ne [lsort $wanted]} {
        lassign [lindex $found 0] layer_name
        set shape [lrange [lindex $found 0] 1 end]
        lassign [lindex $wanted 0] wanted_layer
        set wanted_edge [edge_of [lrange [lindex $wanted 0] 1 end]]
        if {[llength $found] == 0} {
            lappend port_faults "$name: pin has no shape"
        } elseif {$layer_name ne $wanted_layer} {
            lappend port_faults "$name: pin on $layer_name, layout on $wanted_layer"
        } elseif {[edge_of $shape] ne $wanted_edge} {
            lappend port_faults "$name: pin on the [edge_of $shape] edge, layout on the $wanted_edge edge"
        } else {
            lappend port_faults "$name: pin shape ([um [lindex $shape 0]], [um [lindex $shape 1]])\
                ([um [lindex $shape 2]], [um [lindex $shape 3]]) differs from the layout's"
        }
        continue
    }
    foreach shape $found {
        set layer_name [lindex $shape 0]
        set box [lrange $shape 1 end]
        set edge [edge_of $box]
        if {$edge eq "none"} {
            lappend port_faults "$name: $layer_name pin does not touch the outline"
        } elseif {$layer_name ni $edge_layers($edge)} {
            lappend port_faults "$name: $layer_name pin on the $edge edge, not [join $edge_layers($edge) { or }]"
        }
        foreach obstruction [layer_obstructions $layer_name] {
            if {[overlap $obstruction $box]} {
                lappend port_faults "$name: $layer_name pin under an obstruction"
                break
            }
        }
    }
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend port_faults "[$mterm getName]: pin of the abstract is no port of the layout"
    }
}
result [expr {$signal_ports > 0 && [llength $port_faults] == 0}] \
    "ports: [llength $port_faults] faults in $signal_ports signal ports (west and east on [join $side_layers ,], north and south on [join $end_layers ,])"
foreach line [lrange $port_faults 0 9] { detail $line }

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

set supply_faults {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    lappend supply_pins [$mterm getName]
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name ne $supply_layer} {
                lappend supply_faults "[$mterm getName]: shape on $layer_name"
            }
        }
    }
    if {$shapes == 0} {
        lappend supply_faults "[$mterm getName]: no shape"
    }
}
foreach name $supply_ports {
    if {$name ni $supply_pins} {
        lappend supply_faults "$name: no supply pin in the abstract"
    }
}
result [expr {[llength $supply_pins] > 0 && [llength $supply_faults] == 0}] \
    "supply pins [join [lsort $supply_pins] ,] on $supply_layer: [llength $supply_faults] faults"
foreach line [lrange [lsort -unique $supply_faults] 0 9] { detail $line }

if {$misses > 0} {
    puts "abstract: FAIL $misses items"
    exit 1
}
puts "abstract: PASS every item"

} message]} {
    puts "abstract: FAIL cannot run: $message"
    exit 2
}
exit 0
