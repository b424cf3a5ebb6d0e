# ==============================================================================
# rules.tcl : manufacturability rules of the yield team
# ==============================================================================

# Run alone, this is the stage after the power grid. Later stages source it
# with their design loaded: the track blockages stay in the database, while
# padding and layer limits are set again each time.
set rules_stage [expr {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"}]
if {$rules_stage} {
    source [file join [file dirname [info script]] settings.tcl]
    source [file join [file dirname [info script]] kit.tcl]
    read_db $flow_dir/pdn/pdn.odb
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reserved_tech_layer [[ord::get_db_tech] findLayer $reserved_layer]

# ------------------------------------------------------------------------------
# Reserved tracks for chip routing
# ------------------------------------------------------------------------------

set reserved_x {}
set index 0
foreach x [[$block findTrackGrid $reserved_tech_layer] getGridX] {
    if {($index - $reserved_first) % $reserved_period == 0} {
        lappend reserved_x $x
    }
    incr index
}
set reserved_half  [expr {[$reserved_tech_layer getWidth] / 2}]
set reserved_start [lindex $reserved_x 0]
set reserved_step  [expr {double([lindex $reserved_x 1] - $reserved_start)}]

# No supply shape on M7, via landings included, may touch a reserved track.
set on_reserved 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
            foreach shape $shapes {
                if {[$shape getTechLayer] ne $reserved_tech_layer} continue
                set first [expr {int(ceil(([$shape xMin] - $reserved_half - $reserved_start) / $reserved_step))}]
                if {$reserved_start + $first * $reserved_step - $reserved_half < [$shape xMax]} {
                    incr on_reserved
                }
            }
        }
    }
}
if {$on_reserved > 0} {
    error "rules: $on_reserved supply shapes on $reserved_layer lie on reserved tracks"
}

# Each reserved track is blocked from the die's south edge to its north edge,
# as wide as one wire, so that no wire of the block can take it.
set die [$block getDieArea]
set blocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved_tech_layer && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        incr blocked
    }
}
if {$blocked == 0} {
    foreach x $reserved_x {
        odb::dbObstruction_create $block $reserved_tech_layer \
            [expr {$x - $reserved_half}] [$die yMin] [expr {$x + $reserved_half}] [$die yMax]
    }
    puts "Rules: [llength $reserved_x] $reserved_layer tracks reserved"
} elseif {$blocked != [llength $reserved_x]} {
    error "rules: $blocked reserved track blockages found, [llength $reserved_x] expected"
}

# ------------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------------

# Scan flops have SI and SE, full adders A, B and CI with two outputs, and the
# four-input AOI and OAI cells four inputs under their family's name.
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} continue
        set inputs {}
        set outputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
            if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
        }
        set name [$master getName]
        set scan_flop  [expr {"SI" in $inputs && "SE" in $inputs}]
        set full_adder [expr {[lsort $inputs] eq {A B CI} && $outputs == 2}]
        set four_input [expr {[regexp {^(AOI|OAI)\d+} $name] && [llength $inputs] == 4}]
        if {$scan_flop || $full_adder || $four_input} {
            lappend padded_masters $name
        }
    }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
puts "Rules: padding on [llength $padded_masters] masters"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# Clock nets above the leaf level use M5 to M7, signals M2 to M7.
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$rules_stage} {
    file mkdir $flow_dir/rules
    write_db  $flow_dir/rules/rules.odb
    write_def $flow_dir/rules/rules.def
}
