# ==============================================================================
# hold_causes.tcl : hold buffer chains and the paths they pad
# ==============================================================================

# Run with -exit in an OpenROAD session, one corner and mode a session, with
# HOLD_DB naming the layout (ODB, or DEF with FLOW_DIR, PLATFORM_DIR and
# SDC_FUNC set for the LEF files), HOLD_SPEF its parasitics, HOLD_LIBS the
# corner's Liberty files in sign-off's order, HOLD_CORNER, HOLD_MODE (func or
# shift), HOLD_OUT the chain table and HOLD_TAPS the tap table. Exits 1 when
# a chain has no timed path, and 2 when it cannot run.

if {[catch {
    foreach name {HOLD_DB HOLD_SPEF HOLD_LIBS HOLD_CORNER HOLD_MODE HOLD_OUT HOLD_TAPS} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
    }
    set corner $::env(HOLD_CORNER)
    set mode   $::env(HOLD_MODE)
    if {$corner ni {SS TT FF}} { error "corner $corner is not SS, TT or FF" }
    if {$mode ni {func shift}} { error "mode $mode is not func or shift" }
    set repo [file normalize [file join [file dirname [info script]] ..]]
    set sdc  [file join $repo constraints breccia_ibr_$mode.sdc]
    set libs $::env(HOLD_LIBS)
    foreach file [concat [list $::env(HOLD_DB) $::env(HOLD_SPEF) $sdc] $libs] {
        if {![file isfile $file]} { error "$file is missing" }
    }
    foreach file [list $::env(HOLD_OUT) $::env(HOLD_TAPS)] {
        if {![file isdirectory [file dirname $file]]} { error "no folder for $file" }
        file delete $file
    }
} message]} {
    puts "hold_causes: FAIL cannot run: $message"
    exit 2
}

proc info_line {text} {
    global corner mode
    puts "hold_causes: INFO $corner $mode $text"
}

# A crash part way is a failure to run, never a pass.
if {[catch {

# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------

set_thread_count 4
suppress_message STA 1212

foreach lib $libs {
    read_liberty $lib
}
if {[file extension $::env(HOLD_DB)] eq ".odb"} {
    read_db $::env(HOLD_DB)
} else {
    source [file join $repo flow settings.tcl]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(HOLD_DB)
}
set block [ord::get_db_block]

# A divider other than '/' needs the timer's own command, which not every
# session has.
proc load_parasitics {spef} {
    set channel [open $spef]
    set divider ""
    for {set line 0} {$line < 100 && [gets $channel text] >= 0} {incr line} {
        if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} break
    }
    close $channel
    if {$divider eq ""} { error "$spef gives no *DIVIDER" }
    if {$divider eq "/"} {
        read_spef $spef
    } elseif {[info commands ::sta::set_path_divider] ne ""} {
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
    } else {
        error "$spef divides paths with '$divider', which this session cannot read"
    }
}
load_parasitics $::env(HOLD_SPEF)

set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_MODE $mode \
                          SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]] {
    set ::$name $value
    set ::env($name) $value
}
read_sdc $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
# Sign-off sets these where the timer has them. They are also the timer's
# defaults, so a session without the commands times the same.
foreach command {::sta::set_analysis_type_cmd ::sta::set_recovery_removal_checks_enabled ::sta::set_gated_clk_checks_enabled} \
        value   {on_chip_variation 1 1} {
    if {[info commands $command] ne ""} { $command $value }
}

# The timer keeps each net's reduced model from the first arrival that the
# SDC asked for, so the parasitics are read again after it.
load_parasitics $::env(HOLD_SPEF)
set_cmd_units -time ps
info_line "layout [file tail $::env(HOLD_DB)], parasitics [file tail $::env(HOLD_SPEF)], [llength $libs] libraries from [file tail [lindex $libs 0]]"

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

proc number {value what} {
    if {![string is double -strict $value]} { error "unparsed $what: '$value'" }
    return $value
}

proc picoseconds {seconds what} {
    expr {[number $seconds $what] * 1e12}
}

proc clock_arrival {pin side} {
    number [get_property $pin arrival_${side}_rise] "$side arrival at [get_full_name $pin]"
}

proc mean_arrival {pin} {
    expr {([clock_arrival $pin min] + [clock_arrival $pin max]) / 2.0}
}

proc average {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc register_clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "no clock pin on [get_full_name $inst]"
}

# The clock pin's net is followed up through buffers, inverters and clock
# gates to the first tap. The tree builder's own buffers below a tap carry
# the tap's name inside theirs, so a tap is known by its name's start.
array set net_source {}
proc clock_source {net} {
    global net_source
    if {[info exists net_source($net)]} { return $net_source($net) }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set answer [list - -]
    if {$driver ne ""} {
        set inst   [$driver getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        set input  ""
        if {[regexp {^[a-z]+_clk_tap_} $name]} {
            set answer [list $name -]
        } elseif {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [$inst findITerm A]
        }
        if {$input ni {"" NULL} && [$input getNet] ne "NULL"} {
            lassign [clock_source [$input getNet]] tap gates
            if {[string match ICG* $master]} {
                set gate [string map {\\ {}} $name]
                set gates [expr {$gates eq "-" ? $gate : "$gate,$gates"}]
            }
            set answer [list $tap $gates]
        }
    }
    set net_source($net) $answer
    return $answer
}

# Tap, clock gates and leaf net of a clock pin. The SRAMs hang above the
# taps, so for a pin with no tap the cell that its clock buffer hangs on
# stands in the tap's place.
proc pin_source {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return [list - - -]
    }
    set net [$iterm getNet]
    lassign [clock_source $net] tap gates
    set buffer [driver_inst $net]
    if {$tap eq "-" && $buffer ne "" && [$buffer findITerm A] ne "NULL" && [[$buffer findITerm A] getNet] ne "NULL"} {
        set parent [driver_inst [[$buffer findITerm A] getNet]]
        if {$parent ne ""} { set tap [$parent getName] }
    }
    return [list $tap $gates [$net getName]]
}

# Registers of a clock as the sign-off SDC procedure means to count them:
# rising edge, without SRAMs and clock gates
proc clock_registers {clock} {
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend registers $pin
    }
    return $registers
}

# Reference register of each clock's port budgets, as the SDC chose it
array set reference {}
foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "[get_name $clock] has no reference register" }
    set reference([get_name $clock]) [lindex $words $at+1]
}

# ------------------------------------------------------------------------------
# Tap table
# ------------------------------------------------------------------------------

proc tap_row {kind clock name values offset tap} {
    set mean [average $values]
    join [list $kind $clock $name [llength $values] [format %.2f $mean] \
        [format %.2f [tcl::mathfunc::min {*}$values]] [format %.2f [tcl::mathfunc::max {*}$values]] \
        [format %.2f [expr {$mean - $offset}]] $tap] \t
}

set taps [open $::env(HOLD_TAPS) w]
puts $taps [join {kind clock name count mean_ps min_ps max_ps offset_ps tap} \t]

array set clock_mean {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    array unset tap_arrivals
    set all_arrivals {}
    foreach pin [clock_registers $clock] {
        set arrival [mean_arrival $pin]
        lappend all_arrivals $arrival
        lappend tap_arrivals([lindex [pin_source $pin] 0]) $arrival
    }
    if {[llength $all_arrivals] == 0} { error "$clock reaches no register" }
    set mean [average $all_arrivals]
    set clock_mean($clock) $mean
    foreach tap [lsort [array names tap_arrivals]] {
        puts $taps [tap_row tap $clock $tap $tap_arrivals($tap) $mean $tap]
    }
    puts $taps [tap_row clock $clock all $all_arrivals $mean -]

    # The reference row holds its early and late arrival in the min and max columns.
    set pin $reference($clock)
    set arrival [mean_arrival $pin]
    puts $taps [join [list reference $clock [get_full_name $pin] 1 [format %.2f $arrival] \
        [format %.2f [clock_arrival $pin min]] [format %.2f [clock_arrival $pin max]] \
        [format %.2f [expr {$arrival - $mean}]] [lindex [pin_source $pin] 0]] \t]
    info_line [format "%s: %d registers, mean arrival %.2f ps, reference %s at %.2f ps" \
        $clock [llength $all_arrivals] $mean [get_full_name $pin] $arrival]
}

# SRAM clock pins
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    puts $taps [tap_row sram $clock [$inst getName] [list [mean_arrival $pin]] $clock_mean($clock) \
        [lindex [pin_source $pin] 0]]
}
close $taps

# ------------------------------------------------------------------------------
# Hold buffer chains
# ------------------------------------------------------------------------------

# Loads at a chain's end, named as the final stage's report names them
proc chain_end {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]]} {
            lappend ends {*}[chain_end [[$inst findITerm Y] getNet]]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend ends "SRAM input"
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend ends "scan input"
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
            lappend ends "register data"
        } else {
            lappend ends "other"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend ends "output port"
    }
    return $ends
}

# Driver at a chain's head, with an input port seen through its port buffer
proc chain_start {head} {
    set input  [[$head findITerm A] getNet]
    set driver [driver_inst $input]
    set port_net $input
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]
            && [[$driver findITerm A] getNet] ne "NULL"} {
        set port_net [[$driver findITerm A] getNet]
    }
    if {[llength [$input getBTerms]] > 0 || [llength [$port_net getBTerms]] > 0} {
        return "input port"
    } elseif {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
        return "register"
    }
    return "other"
}

set head_of {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set head $inst
    while {1} {
        set driver [driver_inst [[$head findITerm A] getNet]]
        if {$driver eq "" || ![string match hold* [$driver getName]]} break
        set head $driver
    }
    dict lappend head_of [$head getName] $inst
}
if {[dict size $head_of] == 0} { error "the layout has no hold buffers" }

# Buffers by class, each counted once for every kind of load it reaches
set class_counts {}
set total 0
dict for {head_name members} $head_of {
    set start [chain_start [$block findInst $head_name]]
    foreach inst $members {
        incr total
        foreach end [lsort -unique [chain_end [[$inst findITerm Y] getNet]]] {
            dict incr class_counts "$start to $end"
        }
    }
}
info_line "$total hold buffers in [dict size $head_of] chains"
dict for {class count} $class_counts {
    info_line [format "class %-30s %5d" $class $count]
}

# ------------------------------------------------------------------------------
# Worst hold path through each chain
# ------------------------------------------------------------------------------

set out [open $::env(HOLD_OUT) w]
puts $out [join {head buffers class startpoint endpoint launch_clock launch_arrival_ps capture_arrival_ps
    launch_tap launch_gate capture_tap capture_gate data_delay_ps buffer_delay_ps path_buffers
    hold_time_ps uncertainty_ps crpr_ps hold_requirement_ps slack_ps slack_without_buffers_ps
    launch_mean_ps capture_mean_ps same_leaf} \t]

# Launch arrivals are read on the rising edge, so any other start stops the run.
# The timer's path objects lack the uncertainty and the reconvergence
# credit, so they are read off the path's report, which prints a term only
# when it is not zero.
proc clock_terms {through end_pin slack} {
    with_output_to_variable text [list report_checks -path_delay min -through $through -to $end_pin \
                                      -format full_clock -digits 4]
    set uncertainty 0.0
    set crpr 0.0
    set reported ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\s*$} $line -> value]} {
            set uncertainty [number $value "uncertainty in the report of [get_full_name $through]"]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism\s*$} $line -> value]} {
            set crpr [expr {-[number $value "reconvergence credit in the report of [get_full_name $through]"]}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack\s} $line -> value]} {
            set reported $value
            break
        }
    }
    if {$reported eq "" || abs([number $reported "slack in the report of [get_full_name $through]"] - $slack) > 0.01} {
        error "the report through [get_full_name $through] gives another path than the search"
    }
    list $uncertainty $crpr
}

set rising {}
foreach clock [all_clocks] {
    foreach cell [all_registers -cells -edge_triggered -rise_clock $clock] {
        dict set rising [get_full_name $cell] 1
    }
}

set untimed {}
foreach head_name [lsort -dictionary [dict keys $head_of]] {
    set members [dict get $head_of $head_name]
    set member_names [lmap inst $members { $inst getName }]
    set head  [$block findInst $head_name]
    set start [chain_start $head]
    set ends  [lsort -unique [chain_end [[$head findITerm Y] getNet]]]
    set class [join [lmap end $ends { string cat $start " to " $end }] ", "]

    set worst ""
    foreach end [find_timing_paths -path_delay min -through [get_pins $head_name/A] -group_path_count 1] {
        if {[$end is_unconstrained]} continue
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} {
        lappend untimed $head_name
        continue
    }

    set start_pin    [get_property $worst startpoint]
    set end_pin      [get_property $worst endpoint]
    set launch_clock [get_name [get_property $worst startpoint_clock]]

    # An input port launches from its reference register.
    if {[get_property $start_pin is_port]} {
        set launch_pin $reference($launch_clock)
    } else {
        set launch_inst [get_cells -of_objects $start_pin]
        if {![dict exists $rising [get_full_name $launch_inst]]} {
            error "the worst path through $head_name starts at [get_full_name $start_pin], which no rising edge launches"
        }
        set launch_pin [register_clock_pin $launch_inst]
    }
    set capture_pin [[$worst target_clk_path] pin]
    set launch  [clock_arrival $launch_pin min]
    set capture [picoseconds [[$worst target_clk_path] arrival] "capture arrival through $head_name"]

    # Arrivals at the head's input and after the chain's last buffer on the path
    set head_arrival ""
    set tail_arrival ""
    set path_buffers 0
    foreach point [get_property $worst points] {
        set pin_name [get_full_name [get_property $point pin]]
        set inst_name [file dirname $pin_name]
        set port_name [file tail $pin_name]
        if {$inst_name ni $member_names} continue
        set arrival [number [get_property $point arrival] "arrival at $pin_name"]
        if {$port_name eq "A" && $inst_name eq $head_name} { set head_arrival $arrival }
        if {$port_name eq "Y"} {
            set tail_arrival $arrival
            incr path_buffers
        }
    }
    if {$head_arrival eq "" || $tail_arrival eq ""} { error "the worst path through $head_name misses the chain's pins" }

    set data_arrival [picoseconds [$worst data_arrival_time] "data arrival through $head_name"]
    set required     [picoseconds [$worst data_required_time] "required time through $head_name"]
    set slack        [picoseconds [$worst slack] "slack through $head_name"]
    set hold_time    [picoseconds [$worst margin] "hold time through $head_name"]
    lassign [clock_terms [get_pins $head_name/A] $end_pin $slack] uncertainty crpr
    if {abs($capture + $uncertainty + $hold_time - $crpr - $required) > 0.01} {
        error "the required time through $head_name is not the sum of its parts"
    }
    set data_delay   [expr {$data_arrival - $launch}]
    set buffer_delay [expr {$tail_arrival - $head_arrival}]
    if {abs($data_arrival - $required - $slack) > 0.01} {
        error "the slack through $head_name is not arrival less required time"
    }

    lassign [pin_source $launch_pin]  launch_tap  launch_gate  launch_net
    lassign [pin_source $capture_pin] capture_tap capture_gate capture_net
    set same_leaf [expr {$launch_net ne "-" && $launch_net eq $capture_net}]

    puts $out [join [list $head_name [llength $members] $class \
        [get_full_name $start_pin] [get_full_name $end_pin] $launch_clock \
        [format %.2f $launch] [format %.2f $capture] \
        $launch_tap $launch_gate $capture_tap $capture_gate \
        [format %.2f $data_delay] [format %.2f $buffer_delay] $path_buffers \
        [format %.2f $hold_time] [format %.2f $uncertainty] [format %.2f $crpr] \
        [format %.2f [expr {$hold_time + $uncertainty}]] \
        [format %.2f $slack] [format %.2f [expr {$slack - $buffer_delay}]] \
        [format %.2f [mean_arrival $launch_pin]] [format %.2f [mean_arrival $capture_pin]] \
        $same_leaf] \t]
}
close $out

} message]} {
    puts "hold_causes: FAIL $corner $mode cannot run: $message"
    exit 2
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

info_line "[expr {[dict size $head_of] - [llength $untimed]}] of [dict size $head_of] chains timed"
if {[llength $untimed] > 0} {
    foreach head_name $untimed {
        puts "hold_causes: FAIL $corner $mode no timed path through the chain at $head_name"
    }
    puts "hold_causes: FAIL $corner $mode [llength $untimed] chains have no timed path"
    exit 1
}
puts "hold_causes: PASS $corner $mode every chain has a timed path"
exit 0
