# ==============================================================================
# eco.tcl : last repairs on the routed block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] short_pads.tcl]

# The second round sets these and sources this script on the first round's
# database.
if {![info exists eco_stage]} {
    set eco_stage eco
    set eco_input route
}

set stage_dir $flow_dir/$eco_stage
file mkdir $stage_dir

# Input ports are padded beyond this stage's own timing (input_hold_lead in
# the constraints).
set ::input_hold_lead $eco_input_hold_lead

read_fast_libraries
read_db $flow_dir/$eco_input/$eco_input.odb
read_modes
source [file join [file dirname [info script]] rules.tcl]

set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# Instances and their places on each signal net, to find the nets that a
# repair touched
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                                 [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

# Count of ends that miss setup or hold, and of slew, load and fanout faults
proc violations {} {
    set count 0
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        if {[sta::worst_slack -max -scene $scene] < 0} { incr count }
        if {[sta::worst_slack -min -scene $scene] < 0} { incr count }
    }
    free_scan_controls
    sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    hold_scan_controls
    if {[regexp {VIOLATED} $text]} { incr count }
    return $count
}

# ------------------------------------------------------------------------------
# Timing of the routed block
# ------------------------------------------------------------------------------

# Extraction here would drop the router's patches from the database that is
# written, so the routed block is timed from the previous stage's SPEF.
read_spef $flow_dir/$eco_input/$eco_input.spef
report_scenes $stage_dir/slack_before.rpt
set misses [violations]

# Markers that routing left count too, as a new detailed route goes on from
# the wires there.
set_thread_count $route_threads
detailed_route_with_keepouts {*}$route_check_options -output_drc $stage_dir/drc_before.rpt
set file    [open $stage_dir/drc_before.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "ECO: $markers routing markers"
incr misses $markers

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------

# Routing moves an SRAM's clock lead by up to 20 ps from the tree stage's
# estimate. Each round times every SRAM on the extracted wires at SS and FF,
# and only an SRAM whose lead lies outside the bounds gets the size of clock
# buffer that brings it nearest. The others keep theirs, because every change
# of an SRAM clock loads the tree net that it hangs on, and the port registers
# of the fabric return edge share the branch of bank 5. The repair below
# applies the new sizes.
set sram_swaps {}
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name   [$inst getName]
    set buffer [$block findInst ${name}_clock_buffer]
    if {$buffer eq "NULL"} {
        error "eco: $name has no clock buffer"
    }
    set feeding [sram_feeding_clocks $name]
    set slow_registers [feeding_arrival $feeding func_slow late]
    set fast_registers [feeding_arrival $feeding func_fast late]
    # The tree stage holds the SRAM clock buffers from repair, and lets
    # them go for the size trials alone.
    $buffer setDoNotTouch 0
    set original [$buffer getMaster]
    set leads {}
    foreach size [lsort -unique [concat [$original getName] $sram_clock_sizes]] {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set slow  [expr {$slow_registers - [clock_arrival [get_pins $name/clk] func_slow late]}]
        set fast  [expr {$fast_registers - [clock_arrival [get_pins $name/clk] func_fast late]}]
        dict set leads $size [list $slow $fast [sram_lead_score $slow $fast $sram_fast_floor]]
    }
    $buffer swapMaster $original
    $buffer setDoNotTouch 1

    set best [$original getName]
    if {[lindex [dict get $leads $best] 2] >= 1000} {
        dict for {size lead} $leads {
            if {[lindex $lead 2] < [lindex [dict get $leads $best] 2]} {
                set best $size
            }
        }
    }
    dict set srams $name [list $original $best $leads]
    if {$best ne [$original getName]} {
        lappend sram_swaps [list $buffer $best]
    }
}

set report [open $stage_dir/sram_clock.rpt w]
dict for {name entry} $srams {
    lassign $entry original best leads
    puts $report [format "%-28s %-22s %5.1f / %5.1f ps, %-22s %5.1f / %5.1f ps" $name [$original getName] \
                      {*}[lrange [dict get $leads [$original getName]] 0 1] $best {*}[lrange [dict get $leads $best] 0 1]]
}
close $report
puts "ECO: [llength $sram_swaps] SRAM clock buffers resized"
incr misses [llength $sram_swaps]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if {$misses == 0} {
    puts "ECO: no setup, hold, electrical or routing miss, nothing to repair"
} else {
    set before [net_pins]
    set kept {}
    foreach inst [$block getInsts] {
        dict set kept [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental
    foreach swap $sram_swaps {
        lassign $swap buffer size
        $buffer setDoNotTouch 0
        $buffer swapMaster [[ord::get_db] findMaster $size]
        $buffer setDoNotTouch 1
    }
    free_scan_controls
    repair_design
    hold_scan_controls
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
    set_dont_use $hold_cells

    # Only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed or moved lose their wires and are routed anew.
    set after [net_pins]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "ECO: $touched nets rerouted"
    global_route -end_incremental

    # Rerouted clock trunk nets get their guides moved up as in routing.
    set rerouted_trunk {}
    foreach net [clock_trunk_nets] {
        if {[$net getWire] eq "NULL"} {
            lappend rerouted_trunk $net
        }
    }
    puts "ECO: [move_trunk_guides $rerouted_trunk] of [llength $rerouted_trunk] rerouted clock trunk nets moved off M1 to M4"

    set_thread_count $route_threads
    detailed_route_with_keepouts -output_drc $stage_dir/drc.rpt {*}$eco_route_options -verbose 1
    check_antennas
    filler_placement [lmap cell $fill_cells { regsub {_R$} $cell {_*} }]
    global_connect
    check_placement -verbose
    check_supply_pins
}

write_db  $stage_dir/$eco_stage.odb
write_def $stage_dir/$eco_stage.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$eco_stage.spef
read_spef  $stage_dir/$eco_stage.spef
report_scenes $stage_dir/slack.rpt
report_tns -digits 1
free_scan_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
hold_scan_controls
