# ==============================================================================
# floorplan.tcl : die, rows, keep-out, macros and taps
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]

set stage_dir $flow_dir/floorplan
file mkdir $stage_dir

read_verilog $flow_dir/synth/synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Die size
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is frozen with the RTL, so the die is given and the utilization
# follows from it.
set m $core_margin
set core_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m)}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, utilization %.2f%%" \
          $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Keep-out of the monitor
# ------------------------------------------------------------------------------

set keepout_size [expr {$keepout_side * $die_height}]
set keepout_x1   [expr {$keepout_center_x * $die_width - $keepout_size / 2}]
set keepout_y1   [expr {$keepout_center_y * $die_height - $keepout_size / 2}]
set keepout_x2   [expr {$keepout_x1 + $keepout_size}]
set keepout_y2   [expr {$keepout_y1 + $keepout_size}]

create_blockage -region [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
        [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
        [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]
}

# Rows are cut at the keep-out's edges, so that no cell, tap or rail enters it.
# A row that only touches it goes too, as its rail on the shared edge would
# reach into the keep-out by half a rail width.
set keepout_dbu [lmap value [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2] { expr {round($value * $dbu)} }]
lassign $keepout_dbu kx1 ky1 kx2 ky2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $ky1 || [$box yMin] > $ky2 || [$box xMax] <= $kx1 || [$box xMin] >= $kx2} continue
    lassign [$row getOrigin] x0 y0
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set orient  [$row getOrient]
    set name    [$row getName]
    set total   [$row getSiteCount]
    set west_sites [expr {max(0, ($kx1 - $x0) / $spacing)}]
    set east_first [expr {min($total, ($kx2 - $x0 + $spacing - 1) / $spacing)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_first < $total} {
        odb::dbRow_create $block ${name}_east $site [expr {$x0 + $east_first * $spacing}] $y0 $orient \
            HORIZONTAL [expr {$total - $east_first}] $spacing
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Instances of one master whose path fits the pattern, by name
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Lower-left corner in um, put down on the site grid of the core and on the
# M4 track grid. The SRAMs' M4 pins are only 24 nm tall, and the router finds
# no way into them off their track.
proc place_sram {inst x y orient} {
    global core_margin site_width macro_y_grid dbu
    set x [expr {$core_margin + floor(($x - $core_margin) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_margin + floor(($y - $core_margin) / $macro_y_grid + 1e-6) * $macro_y_grid}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set core_top   [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]

# Reassembly buffer: columns 1 and 2 face across channel A (banks 0 to 3),
# columns 3 and 4 across channel B (banks 4 to 7), bank 0 in the south row
set banks [macros_of $bank_master $bank_pattern]
if {[llength $banks] != 16} {
    error "floorplan: [llength $banks] reassembly macros match $bank_master $bank_pattern, 16 expected"
}
set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set column_x(4) [expr {$core_right - $return_strip - $bank_width}]
set column_x(3) [expr {$column_x(4) - $bank_channel - $bank_width}]
set column_x(2) [expr {$column_x(3) - $bank_column_gap - $bank_width}]
set column_x(1) [expr {$column_x(2) - $bank_channel - $bank_width}]
set array_height [expr {4 * $bank_height + 3 * $bank_row_gap}]
set array_y      [expr {$core_margin + ($die_height - 2 * $core_margin - $array_height) / 2}]

foreach inst $banks {
    if {![regexp $bank_regexp [$inst getName] -> bank half]} {
        error "floorplan: no bank number in [$inst getName]"
    }
    set channel_b [expr {$bank >= 4}]
    set column [expr {1 + 2 * $channel_b + ($half eq "hi")}]
    set orient [expr {$column % 2 ? "MY" : "R0"}]
    set y [expr {$array_y + ($bank % 4) * ($bank_height + $bank_row_gap)}]
    place_sram $inst $column_x($column) $y $orient
}

# Translation cache: two columns facing one channel at the north edge
set tags [macros_of $tag_master $tag_pattern]
if {[llength $tags] != 4} {
    error "floorplan: [llength $tags] tag macros match $tag_master $tag_pattern, 4 expected"
}
set tag_x(0) [expr {$core_margin + $tag_west_offset}]
set tag_x(1) [expr {$tag_x(0) + $bank_width + $tag_channel}]
set index 0
foreach inst $tags {
    set column [expr {$index % 2}]
    set row    [expr {$index / 2}]
    set y [expr {$core_top - ($row + 1) * $bank_height - $row * $tag_row_gap}]
    place_sram $inst $tag_x($column) $y [expr {$column ? "R0" : "MY"}]
    incr index
}

# Replay queue: under the walker pins, between keep-out and reassembly buffer
set replays [macros_of $replay_master $replay_pattern]
if {[llength $replays] != 2} {
    error "floorplan: [llength $replays] replay macros match $replay_master $replay_pattern, 2 expected"
}
set replay_width  [expr {[[[lindex $replays 0] getMaster] getWidth] / double($dbu)}]
set replay_height [expr {[[[lindex $replays 0] getMaster] getHeight] / double($dbu)}]
set replay_center [expr {($keepout_x2 + $column_x(1)) / 2}]
set replay_y      [expr {$core_top - $replay_height - $macro_halo}]
place_sram [lindex $replays 0] [expr {$replay_center - $replay_width - 1.0}] $replay_y R0
place_sram [lindex $replays 1] [expr {$replay_center + 1.0}] $replay_y MY

# Header store: south-west, pins facing the completion builder to the east
set headers [macros_of $header_master $header_pattern]
if {[llength $headers] != 2} {
    error "floorplan: [llength $headers] header macros match $header_master $header_pattern, 2 expected"
}
set header_height [expr {[[[lindex $headers 0] getMaster] getHeight] / double($dbu)}]
set index 0
foreach inst $headers {
    set y [expr {$core_margin + $macro_halo + $index * ($header_height + $macro_halo)}]
    place_sram $inst [expr {$core_margin + $tag_west_offset}] $y MY
    incr index
}

check_macros

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# A row piece narrower than the M9 strap pitch could miss the straps of one
# net, and the grid builder would then add a strap of its own, off the
# reserved-track pattern. Such pieces are dropped.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$m9_pitch + 1.0}]

write_db  $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
