# ==============================================================================
# rules.tcl : yield team's manufacturability rules on a loaded block
# ==============================================================================

# A value that the caller has set before sourcing this script is kept.
foreach {name value} {
    reserved_layer   M7
    reserved_period  4
    reserved_first   0
    padding_sites    1
    padded_classes   {scan_flop full_adder and_or_invert}
    scan_pins        {SI SE}
    clock_layers     M5-M7
    signal_layers    M2-M7
} {
    if {![info exists $name]} {
        set $name $value
    }
}

if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    error "rules: no block is loaded"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

namespace eval rules {}

# ------------------------------------------------------------------------------
# Reserved tracks for chip routing
# ------------------------------------------------------------------------------

set reserved_tech_layer [$tech findLayer $reserved_layer]
if {$reserved_tech_layer eq "NULL" || [$reserved_tech_layer getType] ne "ROUTING"} {
    error "rules: the technology has no routing layer $reserved_layer for the reserved tracks"
}
if {![string is integer -strict $reserved_period] || $reserved_period < 1
        || ![string is integer -strict $reserved_first] || $reserved_first < 0} {
    error "rules: reserved_period must be 1 or more and reserved_first 0 or more,\
        not $reserved_period and $reserved_first"
}

# The tracks of a vertical layer are x positions, of a horizontal one y.
set reserved_vertical [expr {[$reserved_tech_layer getDirection] ne "HORIZONTAL"}]
set track_grid [$block findTrackGrid $reserved_tech_layer]
set tracks {}
if {$track_grid ne "NULL"} {
    set tracks [expr {$reserved_vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]
    set tracks [lsort -integer -unique $tracks]
}

set reserved_tracks {}
set index 0
foreach track $tracks {
    if {$index >= $reserved_first && ($index - $reserved_first) % $reserved_period == 0} {
        lappend reserved_tracks $track
    }
    incr index
}
if {[llength $reserved_tracks] == 0} {
    error "rules: no $reserved_layer track to reserve, the block has [llength $tracks]\
        (first $reserved_first, every $reserved_period)"
}
set reserved_half [expr {[$reserved_tech_layer getWidth] / 2}]

proc rules::span {box vertical} {
    expr {$vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}
}

# First reserved track at or above low - half, then its overlap
proc rules::on_reserved_track {tracks half low high} {
    set below [lsearch -sorted -integer -bisect $tracks [expr {$low - $half - 1}]]
    set track [lindex $tracks [expr {$below + 1}]]
    expr {$track ne "" && $track - $half < $high}
}

# No supply shape on the layer, via landings included, may touch a reserved
# track. Via shapes come from the via's own boxes at its origin, since
# OpenROAD's getViaBoxes wants an output argument in Tcl.
set on_reserved 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                set offset [lindex [$sbox getViaXY] [expr {$reserved_vertical ? 0 : 1}]]
                set shapes [$via getBoxes]
            } else {
                set offset 0
                set shapes [list $sbox]
            }
            foreach shape $shapes {
                if {[$shape getTechLayer] ne $reserved_tech_layer} continue
                lassign [rules::span $shape $reserved_vertical] low high
                if {[rules::on_reserved_track $reserved_tracks $reserved_half \
                        [expr {$low + $offset}] [expr {$high + $offset}]]} {
                    incr on_reserved
                }
            }
        }
    }
}
if {$on_reserved > 0} {
    error "rules: $on_reserved supply shapes on $reserved_layer lie on reserved tracks"
}

# Each reserved track is blocked from one die edge to the other, as wide as
# one wire, so that no wire of the block can take it. Blockages left by an
# earlier run must sit exactly on the reserved tracks.
set die [$block getDieArea]
set blocked_tracks {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserved_tech_layer} continue
    if {[rules::span $box [expr {!$reserved_vertical}]] eq [rules::span $die [expr {!$reserved_vertical}]]} {
        lassign [rules::span $box $reserved_vertical] low high
        lappend blocked_tracks [expr {($low + $high) / 2}]
    }
}
if {[llength $blocked_tracks] > 0 && [lsort -integer $blocked_tracks] ne $reserved_tracks} {
    error "rules: [llength $blocked_tracks] $reserved_layer track blockages found that are not the\
        [llength $reserved_tracks] reserved tracks"
}

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] padded_cells.tcl]
if {[catch {padded_cells::find $padded_classes $scan_pins} class_masters]} {
    error "rules: $class_masters"
}
set padded_masters [concat {*}[dict values $class_masters]]

if {![string is integer -strict $padding_sites] || $padding_sites < 0} {
    error "rules: padding_sites must be 0 or more, not $padding_sites"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_levels {}
foreach range [list $signal_layers $clock_layers] {
    if {![regexp {^([^-\s]+)-([^-\s]+)$} $range -> low high]} {
        error "rules: layer range $range is not of the form LOW-HIGH"
    }
    foreach layer_name [list $low $high] {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            error "rules: the technology has no routing layer $layer_name (range $range)"
        }
    }
    if {[[$tech findLayer $low] getRoutingLevel] > [[$tech findLayer $high] getRoutingLevel]} {
        error "rules: layer range $range runs downward"
    }
    lappend top_levels [[$tech findLayer $high] getRoutingLevel]
}

# The router's layer settings fail on a routing layer without tracks from M1
# up to the top of either range.
set top_level [tcl::mathfunc::max {*}$top_levels]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    if {[$block findTrackGrid $layer] eq "NULL"} {
        error "rules: the block has no [$layer getName] track grid, which the routing layer settings need"
    }
}

# The clock layers apply to the nets that reach a clock pin, so at least one
# must exist. A clock pin has CLOCK use in the LEF or clocks a register in
# the Liberty view.
set clock_net ""
array unset clock_pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists clock_pins([$master getName])]} {
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        set clock_pins([$master getName]) {}
        foreach mterm [$master getMTerms] {
            set port [expr {$cell eq "" ? "" : [$cell find_liberty_port [$mterm getName]]}]
            if {[$mterm getSigType] eq "CLOCK"
                    || ($port ni {"" NULL} && [get_property $port is_register_clock])} {
                lappend clock_pins([$master getName]) [$mterm getName]
            }
        }
    }
    foreach pin $clock_pins([$master getName]) {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            set clock_net $net
            break
        }
    }
    if {$clock_net ne ""} break
}
if {$clock_net eq ""} {
    error "rules: no net reaches a clock pin, so the clock layers $clock_layers apply to nothing"
}

# ------------------------------------------------------------------------------
# Rules applied
# ------------------------------------------------------------------------------

# Every check above comes first, so that a rule that cannot be applied leaves
# the block as it was.
if {[llength $blocked_tracks] == 0} {
    foreach track $reserved_tracks {
        set low  [expr {$track - $reserved_half}]
        set high [expr {$track + $reserved_half}]
        if {$reserved_vertical} {
            odb::dbObstruction_create $block $reserved_tech_layer $low [$die yMin] $high [$die yMax]
        } else {
            odb::dbObstruction_create $block $reserved_tech_layer [$die xMin] $low [$die xMax] $high
        }
    }
    puts "Rules: [llength $reserved_tracks] $reserved_layer tracks reserved"
} else {
    puts "Rules: [llength $reserved_tracks] $reserved_layer tracks already reserved"
}

if {[llength $padded_masters] > 0} {
    set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
}
puts "Rules: padding of [expr {$padding_sites == 1 ? "one site" : "$padding_sites sites"}]\
    on [llength $padded_masters] masters\
    ([join [lmap {class masters} $class_masters { string cat $class " " [llength $masters] }] {, }])"

set_routing_layers -signal $signal_layers -clock $clock_layers
puts "Rules: signal nets on $signal_layers, clock nets on $clock_layers"
