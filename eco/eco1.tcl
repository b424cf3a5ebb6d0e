# ==============================================================================
# eco1.tcl : ECO 1 on release 1.3's final database
# ==============================================================================

set flow_scripts [file join [file dirname [info script]] .. flow]
source $flow_scripts/settings.tcl
source $flow_scripts/kit.tcl
source $flow_scripts/checks.tcl
source $flow_scripts/timing.tcl

set stage_dir   $::env(ECO_STAGE_DIR)
set cones_file  $::env(ECO_CONES)
set chains_file $flow_dir/cts/chains.txt
file mkdir $stage_dir

read_fast_libraries
read_db $flow_dir/final/final.odb
read_modes
source $flow_scripts/rules.tcl
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db    [ord::get_db]
set unit  [$block getDbUnitsPerMicron]

# Place of every base cell but fill, to hold each step to the frozen
# placement
set base_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
proc check_base_places {step {restore 0}} {
    global base_places
    set block [ord::get_db_block]
    set moved {}
    dict for {name place} $base_places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
            if {$restore} {
                lassign $place location orient
                $inst setOrient $orient
                $inst setLocation {*}$location
            }
        }
    }
    if {[llength $moved] > 0 && !$restore} {
        error "eco1: $step moved [llength $moved] base cells, such as [lindex $moved 0]"
    }
    puts "eco1: $step moved [llength $moved] base cells[expr {$restore ? ", put back" : ""}]"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ------------------------------------------------------------------------------
# Clock arrivals of the base
# ------------------------------------------------------------------------------

# Each leaf net of the tree is timed once, at FF on the base's extracted
# wires, so that the new scan flops enter their chains where the tree stage's
# late-to-early order allows.
read_spef $flow_dir/trunk/trunk.spef
set leaf_arrival {}
proc leaf_arrival_of {inst} {
    global leaf_arrival
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    if {![dict exists $leaf_arrival $key]} {
        if {[catch {clock_arrival [get_pins [$inst getName]/CLK] func_fast} arrival]} {
            set arrival ""
        }
        dict set leaf_arrival $key $arrival
    }
    dict get $leaf_arrival $key
}

set chains {}
set channel [open $chains_file]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] ne "chain"} continue
    dict set chains [lindex $line 1] [list [lindex $line 2] [lrange $line 3 end]]
}
close $channel
if {[dict size $chains] != 16} {
    error "eco1: $chains_file holds [dict size $chains] chains, not 16"
}

# Arrival and place of every chain flop, before the netlist changes
set flop_info {}
dict for {chain entry} $chains {
    foreach name [lindex $entry 1] {
        set inst [find_inst $name]
        dict set flop_info $name [list [leaf_arrival_of $inst] [center $inst]]
    }
}

# New registers hang on the configuration gate and its copy on the same leaf,
# eight on each.
set new_gates {u_intake.u_config_gate.u_icg u_intake.u_config_gate.u_icg_clone1}
set gate_arrival {}
foreach gate $new_gates {
    set gclk [[find_inst $gate] findITerm GCLK]
    foreach iterm [[$gclk getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set gate_arrival $gate [leaf_arrival_of [$iterm getInst]]
            break
        }
    }
}
puts "eco1: gate arrivals at FF $gate_arrival"

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

global_route -start_incremental

set before_pins {}
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}
set before_pins [net_pins]

set freed_nets {}
set new_insts {}
set new_registers {}
set changed_registers {}
set removed {}
set new_index 0

proc new_net {name} {
    set block [ord::get_db_block]
    set full "eco1$name"
    set net [$block findNet $full]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $full]
    }
    return $net
}

proc base_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: $inst_name/$pin has no net in the base"
    }
    $iterm getNet
}

set channel [open $cones_file]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch [lindex $line 0] {
        register {
            lassign $line - kind name master
            if {$kind eq "new"} {
                if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} $master -> size suffix]} {
                    error "eco1: register $name is a $master, which has no scan flop"
                }
                set scan_master [$db findMaster SDFHx${size}_$suffix]
                set inst [odb::dbInst_create $block $scan_master [db_name $name]]
                lappend new_insts $inst
                lappend new_registers $inst
            } else {
                lappend changed_registers [find_inst $name]
            }
        }
        cell {
            lassign $line - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] [db_name "eco1$name"]]
            lappend new_insts $inst
        }
        connect {
            lassign $line - name pin kind
            set inst [$block findInst [db_name "eco1$name"]]
            if {$inst eq "NULL"} {
                set inst [find_inst $name]
            }
            switch $kind {
                new  { set net [new_net [lindex $line 4]] }
                base { set net [base_net [lindex $line 4] [lindex $line 5]] }
                default { error "eco1: unknown connection $line" }
            }
            set iterm [$inst findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                set old [$iterm getNet]
                $iterm disconnect
                lappend freed_nets $old
            }
            $iterm connect $net
        }
        default {
            error "eco1: unread line $line"
        }
    }
}

# New registers are spread over the two gates, in name order.
set index 0
set by_name {}
foreach inst $new_registers { dict set by_name [$inst getName] $inst }
foreach name [lsort -dictionary [dict keys $by_name]] {
    set inst [dict get $by_name $name]
    set gate [lindex $new_gates [expr {$index * [llength $new_gates] / [llength $new_registers]}]]
    set clock [[find_inst $gate] findITerm GCLK]
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect [$clock getNet]
    dict set register_gate [$inst getName] $gate
    incr index
}

# Drivers that the change leaves without a load are removed, with their nets.
foreach net [lsort -unique $freed_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach driver $drivers {
        set others 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { incr others }
        }
        if {$others > 0} {
            error "eco1: [$driver getName] lost a load but has other connections"
        }
        lappend removed "[$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}
puts "eco1: [llength $new_insts] cells added, [llength $changed_registers] registers rewired, [llength $removed] cells removed"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# The new registers sit in a block of four by four beside their gate, so
# that their clock wire is as short as their neighbours' and the tree keeps
# its balance. Each other new cell goes to the centre of the cells that it
# connects to, the clock and scan nets aside, in a few rounds so that a cone
# settles between its ends.
set register_pitch_x [expr {round(2.0 * $unit)}]
set placed {}
foreach inst $new_insts {
    dict set placed [$inst getName] ""
}
set slot {}
foreach name [lsort -dictionary [dict keys $register_gate]] {
    set gate [dict get $register_gate $name]
    dict incr slot $gate
    set index [dict get $slot $gate]
    lassign [center [find_inst $gate]] x y
    set x [expr {$x + (($index - 1) % 4 - 1) * $register_pitch_x}]
    set y [expr {$y + (($index - 1) / 4 - 1) * $row_height}]
    set inst [find_inst $name]
    $inst setLocation $x $y
    dict set placed [$inst getName] [list $x $y]
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $register_gate [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {SE SI}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                if {[dict exists $placed [$peer getName]] && [dict get $placed [$peer getName]] eq ""} continue
                lassign [center $peer] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        dict set placed [$inst getName] [list $x $y]
    }
}
foreach inst $new_insts {
    if {[dict get $placed [$inst getName]] eq ""} {
        error "eco1: no place for [$inst getName]"
    }
    $inst setPlacementStatus PLACED
}

# Fill cells in a window around each cell to be legalized give way, and
# every other cell stays where it is.
set fill_window_x [expr {round(3.0 * $unit)}]
proc clear_fill {insts} {
    global fill_window_x row_height removed_fill
    set block [ord::get_db_block]
    set windows {}
    foreach inst $insts {
        lassign [center $inst] x y
        set low  [expr {$y - 3 * $row_height / 2}]
        set high [expr {$y + 3 * $row_height / 2}]
        set window [list [expr {$x - $fill_window_x}] [expr {$x + $fill_window_x}] $low $high]
        for {set bucket [expr {$low / $row_height}]} {$bucket <= $high / $row_height} {incr bucket} {
            dict lappend windows $bucket $window
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$inst getLocation] x y
        set bucket [expr {$y / $row_height}]
        if {![dict exists $windows $bucket]} continue
        foreach window [dict get $windows $bucket] {
            lassign $window x_low x_high y_low y_high
            if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
                incr removed_fill
                incr count
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $count
}

proc legalize {insts} {
    set block [ord::get_db_block]
    set moving {}
    foreach inst $insts { dict set moving [$inst getName] 1 }
    # Every other cell is locked whatever its status, and gets it back.
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status in {LOCKED FIXED COVER}} continue
        lappend locked [list $inst $status [$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    set moved 0
    foreach entry $locked {
        lassign $entry inst status location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
        $inst setPlacementStatus $status
    }
    if {$moved > 0} {
        error "eco1: legalization moved $moved cells of the base"
    }
}

set removed_fill 0
puts "eco1: [clear_fill $new_insts] fill cells cleared for the new cells"
legalize $new_insts
check_base_places "placement of the new cells"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A chain of 639 flops can take two new flops and one of 640 one, so that the
# chains stay within one flop. Each new flop enters between two core_clk flops
# of a chain where the one before is clocked no earlier than the new flop and
# the one after no later, at the nearest such place.
set capacity {}
set longest [tcl::mathfunc::max {*}[lmap entry [dict values $chains] { llength [lindex $entry 1] }]]
dict for {chain entry} $chains {
    dict set capacity $chain [expr {$longest + 1 - [llength [lindex $entry 1]]}]
}

# The chains run from late to early leaves, and the configuration gate's
# leaf is among the earliest, so some chains have no place between a later
# and an earlier flop. There the new flop may follow a flop up to
# scan_skew_allowance earlier, or precede one up to that much later, and each
# ps over counts as scan_skew_weight of wire. Chain ends are left alone,
# since the scan ports carry a budget in the functional mode as well.
set scan_skew_allowance 5.0          ;# ps
set scan_skew_weight    20.0         ;# um per ps

set candidates {}
foreach inst $new_registers {
    set arrival [dict get $gate_arrival [dict get $register_gate [$inst getName]]]
    set here [center $inst]
    dict for {chain entry} $chains {
        set flops [lindex $entry 1]
        set best ""
        for {set i 0} {$i < [llength $flops] - 1} {incr i} {
            lassign [dict get $flop_info [lindex $flops $i]] launch before_place
            lassign [dict get $flop_info [lindex $flops [expr {$i + 1}]]] capture after_place
            if {$launch eq "" || $capture eq ""} continue
            set excess [expr {max(0.0, $arrival - $launch) + max(0.0, $capture - $arrival)}]
            if {$excess > $scan_skew_allowance} continue
            set cost [expr {([distance $here $before_place] + [distance $here $after_place]) / double($unit)
                            + $scan_skew_weight * $excess}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $i $launch $capture]
            }
        }
        if {$best ne ""} {
            lappend candidates [list [lindex $best 0] [$inst getName] $chain [lindex $best 1] \
                                    $arrival [lindex $best 2] [lindex $best 3]]
        }
    }
}

dict for {chain entry} $chains {
    set times [lmap name [lindex $entry 1] { lindex [dict get $flop_info $name] 0 }]
    set times [lsearch -all -inline -not -exact $times ""]
    set places [llength [lsearch -all -index 2 -exact $candidates $chain]]
    puts [format "eco1: chain %2d of %d, arrivals %.1f to %.1f ps at FF, first %.1f, %d places" $chain \
              [llength [lindex $entry 1]] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
              [lindex $times 0] $places]
}
# A chain shorter than the longest must take one new flop at least, so the
# cheapest places of those chains are taken first, one for each, and the rest
# go where room is left.
set need {}
dict for {chain entry} $chains {
    dict set need $chain [expr {$longest - [llength [lindex $entry 1]]}]
}
set assigned {}
foreach phase {need room} {
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate cost name chain position arrival launch capture
        if {[dict exists $assigned $name] || [dict get $capacity $chain] == 0} continue
        if {$phase eq "need" && [dict get $need $chain] <= 0} continue
        dict set assigned $name [list $chain $position $arrival $launch $capture $cost]
        dict incr capacity $chain -1
        dict incr need $chain -1
    }
}
if {[dict size $assigned] != [llength $new_registers]} {
    error "eco1: [expr {[llength $new_registers] - [dict size $assigned]}] new flops found no place in a chain"
}
dict for {chain missing} $need {
    if {$missing > 0} {
        error "eco1: chain $chain would stay $missing flops short of the longest"
    }
}

# Insertion from the end of each chain first, so that positions stay valid.
set report [open $stage_dir/scan_insertions.rpt w]
puts $report [format "%-40s %5s %-46s %9s %9s %9s %8s" flop chain after launch flop capture cost]
foreach name [lsort -dictionary [dict keys $assigned]] {
    lassign [dict get $assigned $name] chain position arrival launch capture cost
    dict lappend by_chain $chain [list $position $name $arrival $launch $capture $cost]
}
dict for {chain entries} $by_chain {
    set flops [lindex [dict get $chains $chain] 1]
    foreach entry [lsort -integer -decreasing -index 0 $entries] {
        lassign $entry position name arrival launch capture cost
        set inst     [find_inst $name]
        set before   [find_inst [lindex $flops $position]]
        set after    [find_inst [lindex $flops [expr {$position + 1}]]]
        set after_si [$after findITerm SI]
        set scan_net [$after_si getNet]
        $after_si disconnect
        [$inst findITerm SI] connect $scan_net
        $after_si connect [[$inst findITerm QN] getNet]
        [$inst findITerm SE] connect [[$before findITerm SE] getNet]
        set flops [linsert $flops [expr {$position + 1}] [string map {\\ ""} $name]]
        puts $report [format "%-40s %5d %-46s %9.1f %9.1f %9.1f %8.1f" [string map {\\ ""} $name] $chain \
                          [lindex $flops $position] $launch $arrival $capture $cost]
    }
    dict set chains $chain [list [lindex [dict get $chains $chain] 0] $flops]
}
close $report

set channel [open $stage_dir/chains.txt w]
puts $channel "# Every flop's QN drives the next SI, so the shifted value inverts at each flop,"
puts $channel "# and scan_out is the last flop's QN through a buffer. Chain 15 passes from"
puts $channel "# walker_clk to core_clk through the lockup latch scan_chain15_lockup_latch."
puts $channel "# ECO 1 adds one or two completer_id flops to chains, as scan_insertions.rpt lists."
foreach chain [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain] clocks flops
    puts $channel "chain $chain $clocks [join $flops " "]"
}
close $channel

# ------------------------------------------------------------------------------
# Routing of the change
# ------------------------------------------------------------------------------

# Nets whose pins changed or moved lose their wires and are routed anew.
proc reroute_changed {before} {
    set block [ord::get_db_block]
    set names {}
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend names $name
    }
    return $names
}

set touched [reroute_changed $before_pins]
puts "eco1: [llength $touched] nets rerouted for the change"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_base_places "global routing of the change"
set_thread_count $route_threads
detailed_route -output_drc $stage_dir/drc_change.rpt {*}$eco_route_options -verbose 1
check_base_places "detailed routing of the change"

# ------------------------------------------------------------------------------
# Repair of what the change touches
# ------------------------------------------------------------------------------

# The routed change is extracted and timed. Everything of the base is held
# from repair but the nets that the change touched, the new cells, and the
# data and scan input nets of the registers whose clock net took new sinks.
# Clock nets are held too. A pass that adds cells is routed, extracted and
# repaired again, up to repair_passes times.
set repair_passes 3
set gate_sink_nets {}
foreach gate $new_gates {
    foreach iterm [[[[find_inst $gate] findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        foreach pin {D SI} {
            lappend gate_sink_nets [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
}

set rerouted_names $touched
for {set pass 1} {$pass <= $repair_passes} {incr pass} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $stage_dir/repair_$pass.spef
    read_spef  $stage_dir/repair_$pass.spef
    report_scenes $stage_dir/slack_repair_$pass.rpt
    set report [open $stage_dir/paths_repair_$pass.rpt w]
    foreach {scene delay} {func_slow max func_fast min shift_slow min shift_fast min} {
        sta::with_output_to_variable text {
            report_checks -scene $scene -path_delay $delay -group_path_count 3 -fields {cap slew fanout} -digits 1
        }
        puts $report "$scene $delay\n$text"
    }
    close $report

    set held_insts {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} continue
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
    foreach inst $new_insts {
        $inst setDoNotTouch 0
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    set repairable $gate_sink_nets
    foreach name [lsort -unique $rerouted_names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend repairable $net }
    }
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend repairable [$iterm getNet]
            }
        }
    }
    set freed 0
    foreach net [lsort -unique $repairable] {
        set clock 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK GCLK}} { set clock 1 }
        }
        if {$clock} continue
        $net setDoNotTouch 0
        incr freed
    }
    puts "eco1: repair pass $pass, $freed nets open to repair"

    global_route -start_incremental
    set before_repair [net_pins]
    set cells_before {}
    foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }

    free_scan_controls
    repair_design
    hold_scan_controls
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
    set_dont_use $hold_cells

    foreach inst $held_insts { $inst setDoNotTouch 0 }
    foreach net $held_nets { $net setDoNotTouch 0 }

    # Repair shifts a neighbour now and then to seat a buffer, though the
    # neighbour is held. Such cells go back to their places, and
    # legalization finds the buffer a free site instead.
    check_base_places "repair pass $pass" 1

    set repair_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            lappend repair_insts $inst
            lappend new_insts $inst
        }
    }
    puts "eco1: repair pass $pass, [llength $repair_insts] cells added"
    if {[llength $repair_insts] > 0} {
        puts "eco1: [clear_fill $repair_insts] fill cells cleared for repair"
        legalize $repair_insts
    }
    check_base_places "legalization of repair pass $pass"
    set repaired [reroute_changed $before_repair]
    lappend rerouted_names {*}$repaired
    puts "eco1: repair pass $pass, [llength $repaired] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc.rpt {*}$eco_route_options -verbose 1
    check_base_places "routing of repair pass $pass"
    if {[llength $repaired] == 0} break
}
set rerouted [llength [lsort -unique $rerouted_names]]

filler_placement [lmap cell $fill_cells { regsub {_R$} $cell {_*} }]
global_connect
check_placement -verbose
check_supply_pins
check_base_places "fill"

# ------------------------------------------------------------------------------
# Database, parasitics and timing
# ------------------------------------------------------------------------------

write_db      $stage_dir/final.odb
write_def     $stage_dir/final.def
write_verilog $stage_dir/final.v

set report [open $stage_dir/changes.rpt w]
puts $report "cells added      [llength $new_insts]"
puts $report "cells removed    [llength $removed]"
foreach entry $removed { puts $report "  removed $entry" }
puts $report "fill removed     $removed_fill"
puts $report "nets rerouted    $rerouted"
foreach inst $new_insts {
    puts $report "  added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $report
set channel [open $stage_dir/new_cells.txt w]
foreach inst $new_insts {
    puts $channel [$inst getName]
}
close $channel

extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/final.spef
read_spef  $stage_dir/final.spef
report_scenes $stage_dir/slack.rpt
report_tns -digits 1
free_scan_controls
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
hold_scan_controls

# Worst paths into the new and changed registers, both modes, both corners
set ends [concat [lmap inst $new_registers { $inst getName }] [lmap inst $changed_registers { $inst getName }]]
set ends [lmap name $ends { string map {\\ ""} $name }]
set report [open $stage_dir/new_paths.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach delay {max min} {
        sta::with_output_to_variable text {
            report_checks -scene $scene -path_delay $delay -to [get_pins -of_objects [get_cells $ends] -filter "direction == input"] \
                -format end -group_path_count 40
        }
        puts $report "$scene $delay\n$text"
    }
}
close $report
puts "eco1: done"
