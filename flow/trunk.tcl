# ==============================================================================
# trunk.tcl : clock trunk nets routed again on M5 and above, on the routed block
# ==============================================================================

# The detailed router joins clock pins that lie within one or two gcells of
# each other on M2 to M4, even with the trunk guides moved up. A trunk net that
# keeps wire below M5 beyond the pin access allowance therefore loses its
# wires here and is routed again with M5 as the router's lowest layer: its
# pins are reached by via stacks, and every other net keeps its wires.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] short_pads.tcl]

set stage_dir $flow_dir/trunk
file mkdir $stage_dir

read_fast_libraries
read_db $flow_dir/eco2/eco2.odb
read_modes
source [file join [file dirname [info script]] rules.tcl]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Trunk nets with a wire below the lowest clock layer beyond the pin access
# allowance of the Design Specification
proc low_trunk_nets {} {
    global block tech dbu pin_access_um clock_layers
    set stub   [expr {round($pin_access_um * $dbu)}]
    set lowest [[$tech findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
    set path   [odb::dbWirePath]
    set shape  [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    set found  {}
    foreach net [clock_trunk_nets] {
        if {[$net getWire] eq "NULL"} continue
        set boxes {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend boxes [list [expr {[$box xMin] - $stub}] [expr {[$box yMin] - $stub}] \
                                [expr {[$box xMax] + $stub}] [expr {[$box yMax] + $stub}]]
        }
        set low 0
        $walker begin [$net getWire]
        while {!$low && [$walker getNextPath $path]} {
            while {[$walker getNextShape $shape]} {
                set wire [$shape cget -shape]
                if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] >= $lowest} continue
                set access 0
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2
                    if {[$wire xMin] >= $x1 && [$wire yMin] >= $y1 && [$wire xMax] <= $x2 && [$wire yMax] <= $y2} {
                        set access 1
                        break
                    }
                }
                if {!$access} {
                    set low 1
                    break
                }
            }
        }
        if {$low} {
            lappend found $net
        }
    }
    return $found
}

# The router's lowest layer holds for every net that it touches, and nets
# that it moves aside to make way for the trunk nets cannot reach their pins
# from M5 and up, so that a full route at M5 diverges when many trunk nets
# are ripped. Such a round runs the first pass alone at M5, for the trunk
# nets, and then a full route at the signal layers to clear what that pass
# left. A round with few trunk nets left routes them in full at M5, since
# the full route at the signal layers can take the same nets low again, and
# with a seed of its own, so that a net left low tries another way.
set out [open $stage_dir/trunk_nets.rpt w]
set low_nets [low_trunk_nets]
puts $out "trunk nets with wire below [lindex [split $clock_layers -] 0] before this stage: [llength $low_nets]"
foreach net $low_nets {
    puts $out "  [$net getName]"
}
set round 0
while {[llength $low_nets] > 0 && $round < $trunk_rounds} {
    incr round
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -start_incremental
    foreach net $low_nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    move_trunk_guides $low_nets
    set_thread_count $route_threads
    if {[llength $low_nets] > $trunk_full_route_nets} {
        detailed_route_with_keepouts -output_drc $stage_dir/drc_trunk.rpt -bottom_routing_layer [lindex [split $clock_layers -] 0] \
            -droute_end_iter 1 -verbose 1
        detailed_route_with_keepouts -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
            {*}$eco_route_options -verbose 1
    } else {
        detailed_route_with_keepouts -output_drc $stage_dir/drc.rpt -bottom_routing_layer [lindex [split $clock_layers -] 0] \
            -or_seed $round {*}$eco_route_options -verbose 1
    }
    check_antennas

    # Every ripped net is routed again.
    foreach net $low_nets {
        if {[$net getWire] eq "NULL"} {
            error "trunk: [$net getName] has no wire after routing"
        }
    }
    set low_nets [low_trunk_nets]
    puts $out "trunk nets with wire below [lindex [split $clock_layers -] 0] after round $round: [llength $low_nets]"
    foreach net $low_nets {
        puts $out "  [$net getName]"
    }
}
close $out

write_db  $stage_dir/trunk.odb
write_def $stage_dir/trunk.def

# Timing of the block as it leaves the layout, with the clock nets' new wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/trunk.spef
read_spef  $stage_dir/trunk.spef
report_scenes $stage_dir/slack.rpt
