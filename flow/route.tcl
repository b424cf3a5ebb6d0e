# ==============================================================================
# route.tcl : global and detailed routing, fill
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] short_pads.tcl]

set stage_dir $flow_dir/route
file mkdir $stage_dir

read_fast_libraries
read_db $flow_dir/cts/cts.odb
read_modes
source [file join [file dirname [info script]] rules.tcl]

set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The reserved M7 tracks are blockages from the rules stage, and M8 and M9
# carry the supply alone.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -guide_file $stage_dir/route.guide -congestion_report_file $stage_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes $stage_dir/slack_global_route.rpt

# Repair on the global routes, rerouting what it touches
global_route -start_incremental
free_scan_controls
repair_design
hold_scan_controls
repair_timing -setup -setup_margin $route_setup_margin -skip_last_gasp
set before_hold [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
puts "Hold repair at global route: [expr {[llength [$block getInsts]] - $before_hold}] cells added"
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_scenes $stage_dir/slack_repair.rpt
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -digits 1 \
    > $stage_dir/worst_paths_global.rpt

# Detailed routing cannot win back a large miss, so the stage stops here and
# keeps the global routes for a look.
set worst [sta::worst_slack -max]
if {$worst < -$route_setup_stop} {
    write_db $stage_dir/global_route.odb
    error "route: setup misses by [format %.1f [expr {-$worst}]] ps at global route"
}

global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Clock trunk guides
# ------------------------------------------------------------------------------

# The strip between the core_clk pin and the first row is kept clear below
# M5, so that the port net reaches its root buffer on M5.
set clock_pin [[$block findBTerm core_clk] getBBox]
set strip     [expr {round($clock_strip_half_width * [$block getDbUnitsPerMicron])}]
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$clock_pin xCenter] - $strip}] [[$block getDieArea] yMin] \
        [expr {[$clock_pin xCenter] + $strip}] [[$block getCoreArea] yMin]
}

set trunk_nets [clock_trunk_nets]
set moved_nets [move_trunk_guides $trunk_nets]
puts "Clock trunk guides: [llength $trunk_nets] trunk nets, $moved_nets moved off M1 to M4"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count $route_threads
detailed_route_with_keepouts -output_drc $stage_dir/drc.rpt {*}$route_options -verbose 1

# The kit's technology LEF has no antenna rules, so the check must come out empty.
check_antennas
write_db $stage_dir/detailed_route.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Rows hold cells of all three thresholds, and each needs fill of its own
# implant.
filler_placement [lmap cell $fill_cells { regsub {_R$} $cell {_*} }]
global_connect
check_placement -verbose
check_supply_pins

write_db  $stage_dir/route.odb
write_def $stage_dir/route.def

# ------------------------------------------------------------------------------
# Reports on extracted wires
# ------------------------------------------------------------------------------

# The database is written first, as extraction drops the router's patches.
# The ECO stage times the routed block from this SPEF.
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/route.spef
read_spef  $stage_dir/route.spef
report_scenes $stage_dir/slack.rpt
report_tns -digits 1
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -digits 1 \
    > $stage_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count $worst_path_count -sort_by_slack -digits 1 \
    > $stage_dir/hold_paths.rpt
free_scan_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
hold_scan_controls
