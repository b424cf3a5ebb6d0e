# ==============================================================================
# pins.tcl : block pins by edge
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set stage_dir $flow_dir/pins
file mkdir $stage_dir

read_db $flow_dir/rules/rules.odb
source [file join [file dirname [info script]] rules.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Ports that fit the patterns, in the order given, bus bits from the highest
set port_names [lmap bterm [$block getBTerms] { $bterm getName }]
proc ports {args} {
    global port_names
    set found {}
    foreach pattern $args {
        set group [lsearch -all -inline -glob $port_names $pattern]
        set group [lsort -command {apply {{a b} {
            regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
            regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
            if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
            return [expr {($index_b eq "" ? -1 : $index_b) - ($index_a eq "" ? -1 : $index_a)}]
        }}} $group]
        lappend found {*}$group
    }
    return $found
}

# Free tracks of a layer between two coordinates in um; M7 loses its reserved tracks
proc free_tracks {layer_name low high} {
    global block tech dbu reserved_layer reserved_tracks
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set found {}
    foreach c $coordinates {
        if {$c < $low * $dbu || $c > $high * $dbu} continue
        if {$layer_name eq $reserved_layer && $c in $reserved_tracks} continue
        lappend found $c
    }
    return $found
}

# Spreads ports evenly along one edge between two coordinates, alternating the
# layers, each on the free track nearest its share of the span.
proc place_edge {edge low high layers names} {
    global die_width die_height dbu
    set count [llength $names]
    if {$count == 0} return
    foreach layer $layers {
        set tracks($layer) [free_tracks $layer $low $high]
        set taken($layer) {}
    }
    set step [expr {($high - $low) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set wanted [expr {round(($low + ($i + 0.5) * $step) * $dbu)}]
        set best ""
        foreach c $tracks($layer) {
            if {$c in $taken($layer)} continue
            if {$best eq "" || abs($c - $wanted) < abs($best - $wanted)} { set best $c }
        }
        if {$best eq ""} {
            error "pins: no free $layer track left on the $edge edge for [lindex $names $i]"
        }
        lappend taken($layer) $best
        set along [expr {$best / double($dbu)}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name [lindex $names $i] -layer $layer -location $location -force_to_die_boundary
    }
}

# ------------------------------------------------------------------------------
# West edge, PCIe controller
# ------------------------------------------------------------------------------

set split [expr {$die_height * (1 - $pcie_hdr_share)}]
place_edge west $split [expr {$die_height - $pin_edge_margin}] $side_layers \
    [ports pcie_hdr_valid pcie_hdr_ready pcie_hdr_data*]
place_edge west $pin_edge_margin $split $side_layers \
    [ports pcie_cpl_valid pcie_cpl_ready pcie_cpl_sop pcie_cpl_eop pcie_cpl_hdr* pcie_cpl_dw_en* pcie_cpl_data*]

# ------------------------------------------------------------------------------
# East edge, fabric
# ------------------------------------------------------------------------------

set split [expr {$die_height * (1 - $fab_req_share)}]
place_edge east $split [expr {$die_height - $pin_edge_margin}] $side_layers \
    [ports fab_req_valid fab_req_ready fab_req_addr* fab_req_slot*]
place_edge east $pin_edge_margin $split $side_layers \
    [ports fab_rsp_valid fab_rsp_err fab_rsp_credit fab_rsp_slot* fab_rsp_data*]

# ------------------------------------------------------------------------------
# North edge, walker link
# ------------------------------------------------------------------------------

# Centred over the replay queue and walker link, between the keep-out and the
# westmost column of the reassembly buffer.
set keepout_east [expr {$keepout_center_x * $die_width + $keepout_side * $die_height / 2}]
set bank_west $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [string match $bank_pattern [$inst getName]]} {
        set bank_west [expr {min($bank_west, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set walker_center [expr {($keepout_east + $bank_west) / 2}]
place_edge north [expr {$walker_center - $walker_pin_span / 2}] [expr {$walker_center + $walker_pin_span / 2}] \
    $end_layers [ports walker_clk walker_rst_n wlk_req_* wlk_rsp_*]

# ------------------------------------------------------------------------------
# South edge, clock, reset and scan
# ------------------------------------------------------------------------------

set south_center [expr {$die_width / 2}]
place_edge south [expr {$south_center - $south_pin_span / 2}] [expr {$south_center + $south_pin_span / 2}] \
    $end_layers [ports scan_in* scan_en core_rst_n core_clk scan_mode scan_out*]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no pin"
    }
}

write_db  $stage_dir/pins.odb
write_def $stage_dir/pins.def
