# ==============================================================================
# check_floorplan.tcl : holds a layout to the floorplan and scan targets
# ==============================================================================

# openroad -exit scripts/check_floorplan.tcl, with CHECK_DEF (the layout),
# CHECK_ITEMS (a list of outline, utilization, keepout, macros, pins, layers,
# chains) and CHECK_CHAINS (the chain count, or 'unstitched' before the chains
# are stitched). Exits 1 on any fault and 2 when it cannot run.

if {[catch {
    foreach name {CHECK_DEF CHECK_ITEMS FLOW_DIR PLATFORM_DIR SDC_FUNC} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    source [file join [file dirname [info script]] .. flow settings.tcl]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} message]} {
    puts "check_floorplan: cannot run: $message"
    exit 2
}

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set faults 0

proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}

proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Core as the bounding box of the rows, which the DEF does not state
set core_x1 inf
set core_y1 inf
set core_x2 -inf
set core_y2 -inf
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_x1 [expr {min($core_x1, [$box xMin])}]
    set core_y1 [expr {min($core_y1, [$box yMin])}]
    set core_x2 [expr {max($core_x2, [$box xMax])}]
    set core_y2 [expr {max($core_y2, [$box yMax])}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

if {"outline" in $::env(CHECK_ITEMS)} {
    if {[$die xMin] != 0 || [$die yMin] != 0} {
        fault "outline: die does not start at the origin"
    }
    if {[$die dx] != 2 * [$die dy]} {
        fault "outline: die is [format %.3f $width] by [format %.3f $height] um, not twice as wide as high"
    }
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fault "outline: die is [format %.3f $width] by [format %.3f $height] um, not the frozen $die_width by $die_height um"
    }
    puts "Outline: [format %.3f $width] x [format %.3f $height] um"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

if {"utilization" in $::env(CHECK_ITEMS)} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    if {$core_x2 <= $core_x1} {
        fault "utilization: the layout has no rows"
    } else {
        set core_area [expr {($core_x2 - $core_x1) * double($core_y2 - $core_y1)}]
        set utilization [expr {100.0 * $area / $core_area}]
        puts "Utilization: [format %.2f $utilization]%"
        if {abs($utilization - 100 * $start_utilization) > 1.0} {
            fault "utilization: [format %.2f $utilization]% is more than a point from [expr {100 * $start_utilization}]%"
        }
    }
}

# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

if {"keepout" in $::env(CHECK_ITEMS)} {
    set side [expr {$keepout_side * $height}]
    set kx1  [expr {round(($keepout_center_x * $width - $side / 2) * $dbu)}]
    set ky1  [expr {round(($keepout_center_y * $height - $side / 2) * $dbu)}]
    set kx2  [expr {round(($keepout_center_x * $width + $side / 2) * $dbu)}]
    set ky2  [expr {round(($keepout_center_y * $height + $side / 2) * $dbu)}]
    set keepout [odb::Rect]
    $keepout init $kx1 $ky1 $kx2 $ky2

    proc same_box {box} {
        global kx1 ky1 kx2 ky2
        expr {abs([$box xMin] - $kx1) <= 1 && abs([$box yMin] - $ky1) <= 1 && abs([$box xMax] - $kx2) <= 1 && abs([$box yMax] - $ky2) <= 1}
    }

    set placement_blocked 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [same_box [$blockage getBBox]]} { set placement_blocked 1 }
    }
    if {!$placement_blocked} {
        fault "keepout: no placement blockage of [format %.3f $side] um square centred at ([expr {$keepout_center_x}] W, [expr {$keepout_center_y}] H)"
    }
    set blocked_layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[same_box $box]} { lappend blocked_layers [[$box getTechLayer] getName] }
    }
    foreach layer $keepout_layers {
        if {$layer ni $blocked_layers} { fault "keepout: $layer is not blocked over the keep-out" }
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [boxes_overlap [$inst getBBox] $keepout]} {
            if {$inside < 5} { fault "keepout: [$inst getName] lies in the keep-out" }
            incr inside
        }
    }
    foreach row [$block getRows] {
        if {[boxes_overlap [$row getBBox] $keepout]} { fault "keepout: row [$row getName] enters the keep-out" }
    }
    puts "Keep-out: [format %.3f $side] um square at ([format %.3f [expr {$kx1 / double($dbu)}]], [format %.3f [expr {$ky1 / double($dbu)}]]), $inside cells inside"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

if {"macros" in $::env(CHECK_ITEMS)} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getOrient] ni {R0 MY}} { fault "macros: $name is turned [$inst getOrient], not R0 or MY" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "macros: $name is [$inst getPlacementStatus], not fixed" }
        set box [$inst getBBox]
        if {[$box xMin] < $core_x1 || [$box yMin] < $core_y1 || [$box xMax] > $core_x2 || [$box yMax] > $core_y2} {
            fault "macros: $name lies outside the core"
        }
        foreach other $macros {
            if {$other ne $inst && [string compare [$other getName] $name] > 0 && [boxes_overlap $box [$other getBBox]]} {
                fault "macros: $name overlaps [$other getName]"
            }
        }
    }
    puts "Macros: [llength $macros]"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge and layers of each port group; further rules below place groups along
# their edge.
set pin_rules {
    {pcie_*          west  {M4 M6}}
    {fab_*           east  {M4 M6}}
    {wlk_*           north {M5 M7}}
    {walker_clk      north {M5 M7}}
    {walker_rst_n    north {M5 M7}}
    {core_clk        south {M5 M7}}
    {core_rst_n      south {M5 M7}}
    {scan_*          south {M5 M7}}
}

if {"pins" in $::env(CHECK_ITEMS)} {
    set m7 [$tech findLayer $reserved_layer]
    set reserved_x {}
    set grid [$block findTrackGrid $m7]
    if {$grid ne "NULL"} {
        set index 0
        foreach x [$grid getGridX] {
            if {($index - $reserved_first) % $reserved_period == 0} { lappend reserved_x $x }
            incr index
        }
    }
    set wlk_low inf
    set wlk_high -inf
    set checked 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            fault "pins: $name has no pin"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {$layer ne "M9"} { fault "pins: supply pin $name on $layer, not M9" }
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } else {
            fault "pins: $name does not touch the die's edge"
            continue
        }
        set rule ""
        foreach candidate $pin_rules {
            if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
        }
        if {$rule eq ""} {
            fault "pins: $name has no rule"
            continue
        }
        lassign $rule pattern wanted_edge wanted_layers
        if {$edge ne $wanted_edge} { fault "pins: $name is on the $edge edge, not $wanted_edge" }
        if {$layer ni $wanted_layers} { fault "pins: $name is on $layer, not [join $wanted_layers { or }]" }
        if {$layer eq $reserved_layer} {
            foreach reserved $reserved_x {
                if {[$box xMin] < $reserved + [$m7 getWidth] / 2 && [$box xMax] > $reserved - [$m7 getWidth] / 2} {
                    fault "pins: $name lies on a reserved $reserved_layer track"
                }
            }
        }
        if {[string match pcie_hdr_* $name] && $y < $height * (1 - $pcie_hdr_share)} {
            fault "pins: $name lies below the north third of the west edge"
        }
        if {[string match pcie_cpl_* $name] && $y > $height * (1 - $pcie_hdr_share)} {
            fault "pins: $name lies in the north third of the west edge"
        }
        if {[string match fab_req_* $name] && $y < $height * (1 - $fab_req_share)} {
            fault "pins: $name lies below the north part of the east edge"
        }
        if {[string match fab_rsp_* $name] && $y > $height * (1 - $fab_req_share)} {
            fault "pins: $name lies in the north part of the east edge"
        }
        if {$name in {core_clk core_rst_n} && abs($x - $width / 2) > 0.05 * $width} {
            fault "pins: $name lies [format %.1f [expr {$x - $width / 2}]] um from the middle of the south edge"
        }
        if {[string match wlk_* $name]} {
            set wlk_low  [expr {min($wlk_low, $x)}]
            set wlk_high [expr {max($wlk_high, $x)}]
        }
        set walker_x($name) $x
        incr checked
    }
    foreach name {walker_clk walker_rst_n} {
        if {[info exists walker_x($name)] && ($walker_x($name) < $wlk_low - 5 || $walker_x($name) > $wlk_high + 5)} {
            fault "pins: $name lies more than 5 um from the wlk_ pins"
        }
    }
    puts "Pins: $checked signal pins checked"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

if {"layers" in $::env(CHECK_ITEMS)} {
    foreach range [list $signal_layers $clock_layers] {
        set top [lindex [split $range -] 1]
        if {[[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer $routing_top_layer] getRoutingLevel]} {
            fault "layers: the flow routes signals up to $top"
        }
    }
    set supply_levels [lmap layer $supply_layers { [$tech findLayer $layer] getRoutingLevel }]
    set signal_top [[$tech findLayer $routing_top_layer] getRoutingLevel]
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                set level [[$sbox getTechLayer] getRoutingLevel]
                if {!$supply && $level > $signal_top} {
                    fault "layers: signal net [$net getName] has a special wire on [[$sbox getTechLayer] getName]"
                }
            }
        }
        if {$supply} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            set shape  [odb::dbShape]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_top} {
                    fault "layers: signal net [$net getName] is routed on [$layer getName]"
                    break
                }
            }
        }
    }
    puts "Layers: signals up to $routing_top_layer, supply on [join $supply_layers { and }] above"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Drivers are followed back through buffers, inverters and lockup latches to
# the scan flop or port that starts a net: {flop INST}, {port NAME} or
# {other TEXT}.
proc source_of {net} {
    for {set step 0} {$step < 1000} {incr step} {
        if {$net eq "NULL"} { return {other "an open pin"} }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
            }
            return {other "an undriven net"}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL"} { return [list flop $inst] }
        # A lockup latch passes the chain from its D pin.
        if {[string match DLL* [$master getName]] && [$inst findITerm D] ne "NULL"} {
            set net [[$inst findITerm D] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return [list other "[$inst getName] ([$master getName])"] }
        set net [[lindex $inputs 0] getNet]
    }
    return {other "a loop"}
}

if {"chains" in $::env(CHECK_ITEMS)} {
    set scan_flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} { lappend scan_flops $inst }
    }
    set wanted $::env(CHECK_CHAINS)
    if {$wanted eq "unstitched"} {
        set own_loop 0
        foreach inst $scan_flops {
            if {[source_of [[$inst findITerm SI] getNet]] eq [list flop $inst]} { incr own_loop }
        }
        if {$own_loop != [llength $scan_flops]} {
            fault "chains: [expr {[llength $scan_flops] - $own_loop}] of [llength $scan_flops] scan flops are neither stitched nor looped on their own QN"
        }
        puts "Chains: not stitched yet, all [llength $scan_flops] scan flops read their own QN on SI"
    } else {
        set lengths {}
        set seen 0
        for {set chain 0} {$chain < $wanted} {incr chain} {
            set out [$block findBTerm "scan_out\[$chain\]"]
            if {$out eq "NULL"} {
                fault "chains: no port scan_out\[$chain\]"
                continue
            }
            set length 0
            set found [source_of [$out getNet]]
            while {[lindex $found 0] eq "flop" && $length <= [llength $scan_flops]} {
                incr length
                set found [source_of [[[lindex $found 1] findITerm SI] getNet]]
            }
            if {$found ne [list port "scan_in\[$chain\]"]} {
                fault "chains: scan_out\[$chain\] traces back to [lindex $found 1], not scan_in\[$chain\]"
            }
            lappend lengths $length
            incr seen $length
        }
        if {[llength $lengths] > 0} {
            set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
            if {$spread > 1} { fault "chains: lengths [join $lengths { }] differ by $spread flops" }
        }
        if {$seen != [llength $scan_flops]} {
            fault "chains: $seen flops on the chains, [llength $scan_flops] scan flops in the layout"
        }
        puts "Chains: [llength $lengths] of [join [lsort -integer -unique $lengths] { to }] flops"
    }
}

if {$faults > 0} {
    puts "check_floorplan: $faults faults in $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: $::env(CHECK_DEF) holds ($::env(CHECK_ITEMS))"
exit 0
