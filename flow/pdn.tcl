# ==============================================================================
# pdn.tcl : power grid from M1 rails to M9 straps
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] short_pads.tcl]

set stage_dir $flow_dir/pdn
file mkdir $stage_dir

read_db $flow_dir/floorplan/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Placement of straps against the reserved tracks
# ------------------------------------------------------------------------------

# A via stack lands on M7 as wide as the upper strap. M9 straps and the macros'
# M5 straps are therefore centred between two reserved tracks, where the
# landing keeps clear of both. The track blockages come after the grid, since
# the grid builder keeps its stacks a full track away from any blockage.
set m7_tracks      [[$block findTrackGrid [[ord::get_db_tech] findLayer $reserved_layer]] getGridX]
set m7_pitch       [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
set reserved_pitch [expr {$reserved_period * $m7_pitch}]
set free_center    [expr {[lindex $m7_tracks $reserved_first] / double($dbu) + $reserved_pitch / 2}]
# Strap offsets place the strap's centre, counted from the grid's lower left.
set core_x         [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m9_offset      [expr {fmod($free_center - $core_x + 100 * $reserved_pitch, $reserved_pitch)}]

set m5_layer  [[ord::get_db_tech] findLayer M5]
set m5_tracks [[$block findTrackGrid $m5_layer] getGridX]
set m5_center ""
foreach x $m5_tracks {
    set distance [expr {abs(fmod($x / double($dbu) - $free_center, $reserved_pitch))}]
    set distance [expr {min($distance, $reserved_pitch - $distance)}]
    if {$m5_center eq "" || $distance < $best} {
        set m5_center [expr {$x / double($dbu)}]
        set best $distance
    }
    if {$x > 10 * $m5_m7_period * $dbu} break
}

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails join the M9 straps by via stacks, and the M9 straps are the block's
# supply pins. M8 straps run over the macros only: across the rows they would
# cover rails of both nets, and the rails under them would be left with no
# stack to M9.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# The stack's default cut arrays put V6 cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Each macro gets M5 straps across its M4 supply pins, on the common pitch of
# M5 and the reserved tracks, and narrow M8 straps across those, joined to the
# M9 straps above. Every M5 by M8 crossing is a via stack that takes the M6
# tracks under the M8 strap, and M6 carries every signal across the macros,
# so the M8 straps are kept narrow and the M5 straps stay off the pin edge,
# where the router reaches the pins from M5.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name   [$inst getName]
    set x_low  [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set width  [expr {[[$inst getBBox] getDX] / double($dbu)}]
    set height [expr {[[$inst getBBox] getDY] / double($dbu)}]
    switch [$inst getOrient] {
        R0      { set pin_edge 0.0 }
        MY      { set pin_edge $width }
        default { error "pdn: $name is turned [$inst getOrient], not R0 or MY" }
    }

    # Centres of the first strap of each pair kept clear of the pin edge. A
    # narrow macro takes a finer pitch, so that it gets two pairs. A small
    # macro takes the finest pitch and wide M8 straps: its supply current
    # enters through a few um2, and the static drop peaked there.
    set small [expr {$width * $height < $small_macro_area}]
    set m5_pitches [list $macro_m5_pitch [expr {$macro_m5_pitch / 2}] [expr {$macro_m5_pitch / 4}]]
    if {$small} {
        set m5_pitches [lrange $m5_pitches end end]
    }
    foreach m5_pitch $m5_pitches {
        set first [expr {fmod($m5_center - $x_low + 100 * $m5_pitch, $m5_pitch)}]
        set kept {}
        for {set x $first} {$x + $m5_pitch / 2 < $width} {set x [expr {$x + $m5_pitch}]} {
            set near [expr {min(abs($x - $pin_edge), abs($x + $m5_pitch / 2 - $pin_edge))}]
            if {$near >= $macro_pin_gap} {
                lappend kept $x
            }
        }
        if {[llength $kept] >= 2} break
    }
    if {[llength $kept] < 2} {
        error "pdn: $name has room for [llength $kept] M5 strap pairs"
    }

    define_pdn_grid -name macro_$name -macro -instances [list [string map {. \\. [ \\[ ] \\] $ \\$} $name]] \
        -grid_over_boundary
    add_pdn_stripe -grid macro_$name -layer M5 -width $macro_m5_width -pitch $m5_pitch \
        -offset [lindex $kept 0] -number_of_straps [llength $kept]
    set pitch    [expr {min($macro_m8_pitch, $height / 2)}]
    set m8_width $macro_m8_width
    if {$small} {
        if {$height < $small_m8_low_height} {
            set m8_width $small_m8_low_width
        } else {
            set m8_width $small_m8_width
            set pitch    [expr {min($macro_m8_pitch, $height / $small_m8_pairs)}]
        }
    }
    if {$m8_width - $stack_m6_inset > $m6_max_width + 1e-9} {
        error "pdn: $name would get M8 straps $m8_width um wide, whose stacks leave M6 pads over $m6_max_width um"
    }
    add_pdn_stripe -grid macro_$name -layer M8 -width $m8_width -pitch $pitch -offset [expr {$pitch / 4}]
    add_pdn_connect -grid macro_$name -layers {M4 M5}
    add_pdn_connect -grid macro_$name -layers {M5 M8} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid macro_$name -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
}

pdngen

# Short via pads on M3 are patched, so that no edge of theirs is short
# (short_pads.tcl).
puts "pdn: [patch_short_pads] short pads on $pad_keepout_layers patched to $pad_min_edge um across"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt
}

check_supply_pins

write_db  $stage_dir/pdn.odb
write_def $stage_dir/pdn.def
