# ==============================================================================
# cts.tcl : clock trees, SRAM clocks and timing repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]

set stage_dir $flow_dir/cts
file mkdir $stage_dir

read_fast_libraries
read_db $flow_dir/stitch/stitch.odb
read_constraints $sdc_func func
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty [concat $fast_libs $macro_libs]
source [file join [file dirname [info script]] rules.tcl]

set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_from_extraction_rules $rcx_rules

# The first timing update prints the fast libraries' warnings on arcs that the
# slow ones lack, which would otherwise land in the check below.
report_worst_slack -max
check_constrained
check_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a tree of their own, clocked well
# apart from the registers. Each SRAM gets a clock buffer at its pin instead,
# which hangs on an SRAM tap of its region below.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set clock_net [$clock_pin getNet]
    if {[$clock_net getName] ne "core_clk"} {
        error "cts: [$inst getName] is not clocked by core_clk"
    }
    $clock_pin disconnect
    set pin_box [$clock_pin getBBox]
    set sram_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] [$inst getName]_clock_buffer]
    set sram_net    [odb::dbNet_create $block [$inst getName]_clock]
    $sram_net setSigType CLOCK
    [$sram_buffer findITerm Y] connect $sram_net
    [$sram_buffer findITerm A] connect $clock_net
    $clock_pin connect $sram_net
    $sram_buffer setLocation [$pin_box xCenter] [$pin_box yCenter]
    $sram_buffer setPlacementStatus PLACED
    lappend srams $inst
}

source [file join [file dirname [info script]] clock_tree.tcl]
lassign [port_registers] capture_registers launch_registers
set regions [clock_regions]
foreach region $regions {
    puts [format "Clock regions: %-14s %7.1f %7.1f %7.1f %7.1f" {*}$region]
}

# Clock gates whose registers spread far are cloned, so that no gated
# subtree spans more than a region's corner.
set clones 0
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        incr clones [clone_clock_gate $inst $clone_gate_size $clone_gate_span]
    }
}
puts "Clock gates: $clones copies added"

# Taps: one for each region of each clock for its registers, one for its
# clock gates, and one for its port registers. Nets into clock gates are
# trunk nets, which must route on M5 to M7, so no register shares them.
set tap_report [open $stage_dir/clock_taps.rpt w]
set taps_by_clock {}
set tap_nets {}
foreach clock {core_clk walker_clk} {
    set groups {}
    foreach sink [net_sinks [$block findNet $clock]] {
        set inst [$sink getInst]
        lassign [inst_center_um $inst] x y
        set region [expr {$clock eq "walker_clk" ? "north_strip" : [region_of $regions $x $y]}]
        if {[string match *_clock_buffer [$inst getName]]} {
            set class srams
        } elseif {[is_clock_gate $inst]} {
            # A gate whose registers are mostly port registers of one kind
            # joins that kind's gate tap.
            set aim [mean_of [lmap name [registers_below $sink] { register_aim $name }]]
            set class [expr {$aim < -$port_register_aim / 2.0 ? "gates_capture"
                             : ($aim > $port_register_aim / 2.0 ? "gates_launch" : "gates")}]
        } else {
            set aim [register_aim [$inst getName]/[[$sink getMTerm] getName]]
            set class [expr {$aim < 0 ? "capture" : ($aim > 0 ? "launch" : "registers")}]
        }
        dict lappend groups ${region}_$class $sink
    }

    # A port class too small for a tap of its own joins the nearest large
    # group of its class, so that it keeps its aim, or the region's other
    # registers where the clock has none.
    foreach group [dict keys $groups] {
        if {![regexp {^([a-z]+_[a-z]+)_(capture|launch)$} $group -> region class]} continue
        if {[llength [dict get $groups $group]] >= $tap_min_sinks} continue
        lassign [centroid [dict get $groups $group]] x y
        set nearest ""
        foreach other [dict keys $groups] {
            if {$other eq $group || ![string match *_$class $other] || [string match *_gates_* $other]
                || [llength [dict get $groups $other]] < $tap_min_sinks} continue
            lassign [centroid [dict get $groups $other]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} {
            set nearest ${region}_registers
        }
        dict lappend groups $nearest {*}[dict get $groups $group]
        dict unset groups $group
    }

    # A register group still too small for a tap of its own joins the
    # nearest large one, since a tap of a few registers at the end of a
    # padded branch drifts late once routed.
    set large [lmap group [dict keys $groups] {
        if {[string match *_gates* $group] || [string match *_srams $group]
            || [llength [dict get $groups $group]] < $tap_min_sinks} continue
        set group
    }]
    foreach group [dict keys $groups] {
        if {[string match *_gates* $group] || [string match *_srams $group] || $group in $large} continue
        lassign [centroid [dict get $groups $group]] x y
        set nearest ""
        foreach other $large {
            lassign [centroid [dict get $groups $other]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        if {$nearest eq ""} continue
        dict lappend groups $nearest {*}[dict get $groups $group]
        dict unset groups $group
    }

    # The root buffer, a spine to each region, and the taps
    set pin_box [[$block findBTerm $clock] getBBox]
    set root_x [expr {[$pin_box xCenter] / double($dbu)}]
    set root_y [expr {min(max([$pin_box yCenter], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax]) / double($dbu)}]
    set root [new_clock_buffer ${clock}_root $clock_root_buffer $root_x $root_y]
    [$root findITerm A] connect [$block findNet $clock]

    set region_sinks {}
    dict for {group sinks} $groups {
        set region [join [lrange [split $group _] 0 1] _]
        dict lappend region_sinks $region {*}$sinks
    }
    set drivers {}
    dict for {region sinks} $region_sinks {
        lassign [centroid $sinks] x y
        set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
        set stages [expr {max(1, int(ceil($length / $spine_stage_length)) - 1)}]
        dict set drivers $region [build_spine ${clock}_spine_$region $stages [buffer_output $root] $root_x $root_y $x $y]
        puts $tap_report [format "%-10s spine %-14s %d stages to (%.1f, %.1f), %d sinks" $clock $region $stages $x $y [llength $sinks]]
    }

    dict for {group sinks} $groups {
        set region [join [lrange [split $group _] 0 1] _]
        lassign [centroid $sinks] x y
        set tap [new_clock_buffer ${clock}_tap_$group $tap_buffer $x $y]
        [$tap findITerm A] connect [buffer_output [dict get $drivers $region]]
        move_sinks $sinks [buffer_output $tap]
        dict lappend taps_by_clock $clock $tap
        lappend tap_nets [[buffer_output $tap] getName]
        puts $tap_report [format "%-10s tap   %-30s %5d sinks at (%.1f, %.1f)" $clock $group [llength $sinks] $x $y]
    }
}
close $tap_report
puts "Clock taps: [llength $tap_nets]"

# The builder keeps the hand-placed root, spines and taps, and builds and
# balances every clock net around them, gates included. It treats the held
# cells as fixed and may buffer the nets between them, which is where it
# pads the register branches to the depth of the gated ones.
foreach inst [$block getInsts] {
    if {[regexp {^(core_clk|walker_clk)_(root|spine|tap)} [$inst getName]] || [string match *_clock_buffer [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -apply_ndr none -no_inverters -no_gate_clones

# The nets below the capture and launch register taps are built again to a
# tighter skew, because their spread counts against the port register bound
# where the other registers' does not. The gated port taps keep the first
# build, which balances their gates' subtrees against each other.
set port_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^(core_clk|walker_clk)_tap_[a-z]+_[a-z]+_(capture|launch)$} [$inst getName]]} continue
    lappend port_nets [[buffer_output $inst] getName]
}
clock_tree_synthesis -clk_nets $port_nets -buf_list $clock_buffers -max_skew $port_tap_skew -apply_ndr none \
    -no_inverters -no_gate_clones
puts "Clock ports: [llength $port_nets] port register nets built to $port_tap_skew ps"
detailed_placement

set balance_report [open $stage_dir/tap_balance.rpt w]
set tap_targets {}
puts "Tap balance: [balance_taps $taps_by_clock $tap_tolerance $balance_report] delay buffers"
close $balance_report

# ------------------------------------------------------------------------------
# SRAM clock leads
# ------------------------------------------------------------------------------

# Mean clock arrival of the registers that feed an SRAM, less that of the SRAM
proc sram_lead {name scene} {
    global sram_sampled
    expr {[feeding_arrival [dict get $sram_sampled $name] $scene] - [clock_arrival [get_pins $name/clk] $scene]}
}

set sram_report [open $stage_dir/sram_clock.rpt w]
foreach inst $srams {
    dict set sram_sampled [$inst getName] [sram_feeding_clocks [$inst getName]]
}

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

# The chains keep their flops and are ordered by leaf net, latest leaf first,
# so that a shift path between leaves is launched later than it is captured.
source [file join [file dirname [info script]] scan_order.tcl]

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree is
# there, so both modes are read again. Shift mode joins here, so that its
# paths get hold repair too.
read_modes

estimate_parasitics -placement

foreach scene {func_slow func_fast} {
    foreach inst $srams {
        set name [$inst getName]
        puts $sram_report [format "%-10s %-28s early by %5.1f ps" $scene $name [sram_lead $name $scene]]
    }
}
close $sram_report

report_clock_latency -digits 1
report_clock_skew -digits 1
report_scenes $stage_dir/slack_before_repair.rpt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design
# Setup repair leaves the tree alone, as its last steps would trade register
# skew for slack beyond the skew target.
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp

set before_hold [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
puts "Hold repair: $hold_buffers cells added"

# ------------------------------------------------------------------------------
# Clock gates and their first buffers
# ------------------------------------------------------------------------------

# The router joins a clock gate and the buffer it drives on M2 and M3 when
# they lie a micron or two apart, and that wire is clock trunk below M5. The
# buffer is put against the gate's output side, so that the two pins meet
# within pin access, and both are held FIRM for the rest of the flow. A
# buffer that drives only one buffer close by gets the same treatment.
set row_boxes {}
foreach row [$block getRows] {
    lappend row_boxes [$row getBBox]
}
# Cells that stay where they are, by name: fixed cells, clock gates and the
# clock tree's buffers, any of which may end up held as a driver
proc held_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set input  [$inst findITerm A]
        if {[$inst isFixed] || [string match ICG* $master]
            || ([string match BUF* $master] && $input ne "NULL" && [$input getNet] ne "NULL"
                && [[$input getNet] getSigType] eq "CLOCK")} {
            dict set held [$inst getName] [$inst getBBox]
        }
    }
    return $held
}

proc box_overlaps {x1 y1 x2 y2 held skipped} {
    dict for {name box} $held {
        if {$name in $skipped} continue
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
            return 1
        }
    }
    return 0
}

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    return ""
}

proc inside_row {x1 y1 x2 y2} {
    global row_boxes
    foreach box $row_boxes {
        if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Nearest place for a clock gate and its buffer side by side, in the gate's
# row or the rows within clock_pair_rows of it, searched out to
# clock_pair_reach; returns the gate's x, the row's y and orientation, or
# nothing
proc free_pair_spot {box pair_width height held skipped} {
    global dbu clock_pair_rows clock_pair_reach
    set best {}
    set reach [expr {round($clock_pair_reach * $dbu)}]
    for {set step [expr {-$clock_pair_rows}]} {$step <= $clock_pair_rows} {incr step} {
        set y [expr {[$box yMin] + $step * $height}]
        set row [row_at $y]
        if {$row eq ""} continue
        set x0   [lindex [$row getOrigin] 0]
        set site [$row getSpacing]
        set start [expr {$x0 + round(([$box xMin] - $x0) / double($site)) * $site}]
        for {set offset 0} {$offset <= $reach} {incr offset $site} {
            set cost [expr {$offset + abs($y - [$box yMin])}]
            if {[llength $best] > 0 && $cost >= [lindex $best 0]} break
            foreach x [list [expr {$start - $offset}] [expr {$start + $offset}]] {
                set x2 [expr {$x + $pair_width}]
                set y2 [expr {$y + $height}]
                if {[inside_row $x $y $x2 $y2] && ![box_overlaps $x $y $x2 $y2 $held $skipped]} {
                    set best [list $cost $x $y [$row getOrient]]
                    break
                }
            }
        }
    }
    lrange $best 1 end
}

# Drivers of the pattern, each with one buffer load, get that load put
# against their output side. The drivers must stand legally placed.
proc pair_clock_buffers {driver_pattern report} {
    global block dbu clock_pair_distance
    set held [held_cells]
    set pair_limit [expr {round($clock_pair_distance * $dbu)}]
    set paired 0
    foreach driver [$block getInsts] {
        set master [[$driver getMaster] getName]
        if {![string match $driver_pattern $master]} continue
        if {[string match ICG* $master]} {
            set output [$driver findITerm GCLK]
        } else {
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
            set output [$driver findITerm Y]
        }
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads] != 1} continue
        set load [[lindex $loads 0] getInst]
        if {![string match BUF* [[$load getMaster] getName]] || [$load isFixed]} continue

        set driver_box [$driver getBBox]
        set load_box   [$load getBBox]
        set distance [expr {abs([$driver_box xMax] - [$load_box xMin]) + abs([$driver_box yMin] - [$load_box yMin])}]
        if {$distance > $pair_limit && ![string match ICG* $master]} continue

        # Beside the output on the driver's row, the east side unless the
        # driver is mirrored, else in the row above or below with the load's
        # input over the output pin
        set orient [$driver getOrient]
        set width  [[$load getMaster] getWidth]
        set height [[$load getMaster] getHeight]
        if {$orient in {R0 MX}} {
            set spots [list [list [$driver_box xMax] [$driver_box yMin] $orient]]
        } else {
            set spots [list [list [expr {[$driver_box xMin] - $width}] [$driver_box yMin] $orient]]
        }
        set output_x [[$output getBBox] xCenter]
        set input_x  [[[[$load getMaster] findMTerm A] getBBox] xCenter]
        foreach y [list [expr {[$driver_box yMin] + $height}] [expr {[$driver_box yMin] - $height}]] {
            set row [row_at $y]
            if {$row eq ""} continue
            set row_orient [$row getOrient]
            set offset [expr {$row_orient in {R0 MX} ? $input_x : $width - $input_x}]
            set x0   [lindex [$row getOrigin] 0]
            set site [$row getSpacing]
            set x    [expr {$x0 + round(($output_x - $offset - $x0) / double($site)) * $site}]
            lappend spots [list $x $y $row_orient]
        }
        set placed 0
        foreach spot $spots {
            lassign $spot x y spot_orient
            set x2 [expr {$x + $width}]
            set y2 [expr {$y + $height}]
            if {[inside_row $x $y $x2 $y2] && ![box_overlaps $x $y $x2 $y2 $held [list [$load getName] [$driver getName]]]} {
                set placed 1
                break
            }
        }
        # A clock gate with no free site beside it moves, with its buffer,
        # to the nearest place in its own or a nearby row where both fit
        set moved_driver 0
        if {!$placed && [string match ICG* $master] && ![$driver isFixed]} {
            set pair_width [expr {[[$driver getMaster] getWidth] + $width}]
            set spot [free_pair_spot $driver_box $pair_width $height $held [list [$load getName] [$driver getName]]]
            if {[llength $spot] > 0} {
                lassign $spot gate_x y spot_orient
                $driver setOrient $spot_orient
                $driver setLocation $gate_x $y
                set x [expr {$gate_x + [[$driver getMaster] getWidth]}]
                set placed 1
                set moved_driver 1
            }
        }
        if {!$placed} {
            puts $report "kept   [$load getName] after [$driver getName]: no free site"
            continue
        }
        $load setOrient $spot_orient
        $load setLocation $x $y
        $load setPlacementStatus FIRM
        if {![$driver isFixed]} {
            $driver setPlacementStatus FIRM
            dict set held [$driver getName] [$driver getBBox]
        }
        if {$moved_driver} {
            puts $report [format "moved  %s with %s by %.2f um, no free site beside it" [$driver getName] \
                              [$load getName] [expr {(abs([[$driver getBBox] xMin] - [$driver_box xMin]) \
                              + abs([[$driver getBBox] yMin] - [$driver_box yMin])) / double($dbu)}]]
        }
        dict set held [$load getName] [$load getBBox]
        puts $report [format "moved  %s after %s by %.2f um" [$load getName] [$driver getName] [expr {$distance / double($dbu)}]]
        incr paired
    }
    return $paired
}

# The core_clk pin sits on the die edge, below the first row, and the router
# reaches the root buffer from it on M3 unless the buffer's input lies
# straight above the pin. The root buffer is put there, in the first row.
set clock_pin  [[$block findBTerm core_clk] getBBox]
set root_input [lindex [lmap iterm [[$block findNet core_clk] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
set root       [$root_input getInst]
set root_row   [row_at [[$block getCoreArea] yMin]]
set input_box  [[[$root getMaster] findMTerm A] getBBox]
set site       [$root_row getSpacing]
set row_x      [lindex [$root_row getOrigin] 0]
set root_x     [expr {[$clock_pin xCenter] - [$input_box xCenter]}]
set root_x     [expr {$row_x + round(($root_x - $row_x) / double($site)) * $site}]
$root setOrient [$root_row getOrient]
$root setLocation $root_x [[$block getCoreArea] yMin]
$root setPlacementStatus FIRM
puts [format "Clock root: %s put at (%.3f, %.3f) under the core_clk pin" [$root getName] \
          [expr {$root_x / double($dbu)}] [expr {[[$block getCoreArea] yMin] / double($dbu)}]]

# Clock gates stand where placement left them, and the tree's buffers only
# once legalized.
set pair_report [open $stage_dir/clock_pairs.rpt w]
set paired [pair_clock_buffers ICG* $pair_report]
detailed_placement
incr paired [pair_clock_buffers BUF* $pair_report]
close $pair_report
puts "Clock pairs: $paired buffers put against their drivers"

detailed_placement
check_placement -verbose

global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_scenes $stage_dir/slack.rpt
set summary [open $stage_dir/hold_cells.rpt w]
puts $summary "hold cells added $hold_buffers"
close $summary
report_tns -digits 1
report_clock_latency -digits 1 > $stage_dir/latency.rpt
report_clock_skew -digits 1    > $stage_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $stage_dir/skew.rpt
report_checks -path_delay max -group_path_count $worst_path_count -sort_by_slack -digits 1 \
    > $stage_dir/worst_paths.rpt
report_checks -path_delay min -group_path_count $worst_path_count -sort_by_slack -digits 1 \
    > $stage_dir/hold_paths.rpt
report_design_area

write_db      $stage_dir/cts.odb
write_def     $stage_dir/cts.def
write_verilog $stage_dir/cts.v
