# ==============================================================================
# check_exceptions.tcl : path exceptions cover only clock crossings
# ==============================================================================

# openroad -exit scripts/check_exceptions.tcl, with CHECK_DB naming a DEF,
# CHECK_MODE func or shift, CHECK_CORNER one of SS, TT and FF, and optionally
# CHECK_SDC (default the mode's), CHECK_SPEF and CHECK_SCAN_INPUTS. Exits 1 on
# a miss and 2 when it cannot run.

# Scan inputs whose hold slack is reported by name in shift mode. The stitch
# feeds each from a pointer register of its own clock.
set scan_inputs {
    u_walker_link.u_response_fifo.u_write_sync.first_q[2]$*/SI
    u_walker_link.u_request_fifo.u_write_sync.first_q[1]$*/SI
}
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}

if {[catch {
    foreach name {CHECK_DB CHECK_MODE CHECK_CORNER FLOW_DIR PLATFORM_DIR SDC_FUNC} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    set mode   $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    if {$mode ni {func shift}} { error "mode $mode is not func or shift" }
    if {$corner ni {SS TT FF}} { error "corner $corner is not SS, TT or FF" }
    if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
        set sdc $::env(CHECK_SDC)
    } elseif {$mode eq "func"} {
        set sdc $::env(SDC_FUNC)
    } elseif {[info exists ::env(SDC_SHIFT)]} {
        set sdc $::env(SDC_SHIFT)
    } else {
        error "SDC_SHIFT is not set"
    }
    set spef ""
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ni {"" none}} {
        set spef $::env(CHECK_SPEF)
    }
    if {[info exists ::env(CHECK_SCAN_INPUTS)]} {
        set scan_inputs $::env(CHECK_SCAN_INPUTS)
    }
    foreach file [concat [list $::env(CHECK_DB) $sdc] $spef] {
        if {![file isfile $file]} { error "$file is missing" }
    }
    source [file join [file dirname [info script]] .. flow settings.tcl]

    # The kit gives the SRAMs a typical view only, which serves every corner.
    set corner_libs {}
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
            if {[llength $found] == 0} { error "no $group ${vt}VT library at $corner" }
            lappend corner_libs [lindex $found 0]
        }
    }
    foreach master $sram_masters {
        lappend corner_libs $platform_dir/lib/NLDM/$master.lib
    }

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(CHECK_DB)
    foreach lib $corner_libs {
        read_liberty $lib
    }

    # The SDC's helper references port budgets to the tree once it is built.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_cmd_units -time ps
    set_propagated_clock [all_clocks]
    if {$spef ne ""} {
        read_spef $spef
    }
} message]} {
    puts "exceptions: FAIL cannot run: $message"
    exit 2
}

set misses 0

proc result {passed text} {
    global misses mode corner
    if {$passed} {
        puts "exceptions: PASS $mode $corner $text"
    } else {
        puts "exceptions: FAIL $mode $corner $text"
        incr misses
    }
}

proc info_line {text} {
    global mode corner
    puts "exceptions: INFO $mode $corner $text"
}

proc detail {text} {
    puts "exceptions:      $text"
}

# A crash part way is a failure to run, not a pass.
if {[catch {

info_line "layout [file tail $::env(CHECK_DB)], constraints [file tail $sdc],\
    parasitics [expr {$spef eq "" ? "none" : [file tail $spef]}], libraries at $corner"

# ------------------------------------------------------------------------------
# Exceptions held by the timer
# ------------------------------------------------------------------------------

# write_sdc gives the exceptions as the timer holds them, after merging and
# with every object resolved, so the patterns of the source need no reading.
set channel [file tempfile written_sdc exceptions.sdc]
close $channel
write_sdc $written_sdc
set channel [open $written_sdc]
set written [read $channel]
close $channel
file delete $written_sdc

# Whole commands, continuation lines joined
set commands {}
set command ""
foreach line [split $written \n] {
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    if {[string trim $command] ne ""} { lappend commands [string trim $command] }
    set command ""
}
if {[string trim $command] ne ""} {
    error "the written constraints end inside a command"
}

# Object lookups from the written commands return tokens of kind and object.
proc resolve {kind name} {
    set objects [get_$kind -quiet $name]
    if {[llength $objects] == 0} { error "get_$kind $name finds nothing" }
    lmap object $objects { string cat $kind : $object }
}

set value_options {-from -to -through -rise_from -fall_from -rise_to -fall_to
                   -rise_through -fall_through -comment}
set flag_options  {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path}

proc record {command args} {
    global value_options flag_options exceptions
    set exception [dict create command $command flags {} value {} from {} to {} through {}]
    while {[llength $args] > 0} {
        set args [lassign $args word]
        if {$word in $flag_options} {
            dict lappend exception flags $word
        } elseif {$word in $value_options} {
            if {[llength $args] == 0} { error "$word without a value" }
            set args [lassign $args objects]
            set key [lindex [split [string range $word 1 end] _] end]
            if {$key eq "comment"} continue
            dict set exception $key [concat [dict get $exception $key] [concat {*}$objects]]
        } elseif {[string is double -strict $word] && [dict get $exception value] eq ""} {
            dict set exception value $word
        } else {
            error "option $word is not known"
        }
    }
    lappend exceptions $exception
}

set parser [interp create -safe]
foreach kind {cells pins ports clocks nets} {
    $parser alias get_$kind resolve $kind
}
foreach name $exception_commands {
    $parser alias $name record $name
}

set exceptions {}
set written_count 0
foreach command $commands {
    if {[lindex [regexp -inline {^\S+} $command] 0] ni $exception_commands} continue
    incr written_count
    if {[catch { $parser eval $command } message]} {
        result 0 "unparsed exception: $message"
        detail [string range [regsub -all {\s+} $command " "] 0 160]
    }
}
interp delete $parser

# A mention that does not open a command would otherwise go uncounted.
set mentioned [regexp -all -line "^\\s*([join $exception_commands |])\\M" $written]
if {$mentioned != $written_count} {
    result 0 "$mentioned exception commands written, $written_count found as whole commands"
}
info_line "$written_count exception commands written, [llength $exceptions] parsed"

# ------------------------------------------------------------------------------
# Launch and capture clocks of every excepted pair
# ------------------------------------------------------------------------------

proc objects_of {tokens kind} {
    set found {}
    foreach token $tokens {
        if {[string match "$kind:*" $token]} { lappend found [string range $token [string length $kind]+1 end] }
    }
    return $found
}

proc clock_names {pin} {
    lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc is_infinite {value} {
    expr {![string is double -strict $value] || [string match -nocase *inf* $value] || abs($value) > 1e20}
}

# The clocks that capture at a register's data pin, from its clock pins
proc capture_clocks {instance} {
    set names {}
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            lappend names {*}[clock_names $pin]
        }
    }
    lsort -unique $names
}

proc slack_text {value} {
    if {[is_infinite $value]} { return none }
    format %+.1f $value
}

proc arrival_text {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    string cat [expr {[is_infinite $rise] ? "none" : [format %.1f $rise]}] / \
        [expr {[is_infinite $fall] ? "none" : [format %.1f $fall]}]
}

# Rise and fall arrival at a register's clock pin
proc edges_of {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} { return [arrival_text $pin] }
    }
    return none
}

proc describe {exception} {
    set text [dict get $exception command]
    set value [dict get $exception value]
    if {$value ne ""} { append text " " [format %g $value] }
    foreach part [dict get $exception flags] {
        append text " " $part
    }
    return $text
}

array set excepted_register {}
set register_exceptions 0
set index 0
foreach exception $exceptions {
    incr index
    set text "$index [describe $exception]"
    set from_tokens [dict get $exception from]
    set to_tokens   [dict get $exception to]

    if {[llength [dict get $exception through]] > 0} {
        result 0 "$text: -through is not judged by this check"
        continue
    }
    if {[llength [objects_of [concat $from_tokens $to_tokens] nets]] > 0} {
        result 0 "$text: nets as -from or -to are not judged by this check"
        continue
    }

    # From set, by register instance, pin, port and clock
    array unset from_instance
    array unset from_port
    foreach cell [objects_of $from_tokens cells] {
        set from_instance([get_full_name $cell]) 1
    }
    foreach pin [objects_of $from_tokens pins] {
        if {[get_property $pin is_port]} {
            set from_port([get_full_name $pin]) 1
        } else {
            set from_instance([get_full_name [$pin instance]]) 1
        }
    }
    foreach port [objects_of $from_tokens ports] {
        set from_port([get_full_name $port]) 1
    }
    set from_clocks [lmap clock [objects_of $from_tokens clocks] { get_name $clock }]
    set from_count  [llength $from_tokens]
    set any_start   [expr {$from_count == 0}]

    # Between clocks alone, a shared clock is the fault.
    set to_clocks [lmap clock [objects_of $to_tokens clocks] { get_name $clock }]
    if {[llength $to_clocks] > 0} {
        if {[llength $to_clocks] != [llength $to_tokens] || [llength $from_clocks] != $from_count} {
            result 0 "$text: clocks mixed with other objects are not judged by this check"
            continue
        }
        set shared [lmap name $from_clocks { if {$name ni $to_clocks} continue; set name }]
        result [expr {[llength $shared] == 0}] \
            "$text: from clocks [join $from_clocks ,] to clocks [join $to_clocks ,], [llength $shared] shared"
        continue
    }
    if {[llength $to_tokens] == 0} {
        result 0 "$text: an exception without -to is not judged by this check"
        continue
    }

    # Endpoints: a cell stands for every data input, the scan input included.
    set endpoints {}
    foreach cell [objects_of $to_tokens cells] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
            lappend endpoints $pin
        }
    }
    lappend endpoints {*}[objects_of $to_tokens pins]
    set port_ends [llength [objects_of $to_tokens ports]]

    # Pairs of a matching startpoint and an endpoint
    set pairs 0
    set port_pairs 0
    set same_clock {}
    set uncaptured 0
    foreach endpoint $endpoints {
        set end_name [get_full_name $endpoint]
        set instance [$endpoint instance]
        set captures [capture_clocks $instance]
        if {[llength $captures] == 0} {
            incr uncaptured
            continue
        }
        foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
            if {[get_property $start is_port]} {
                if {$any_start || [info exists from_port([get_full_name $start])]} { incr port_pairs }
                continue
            }
            set start_name [get_full_name [$start instance]]
            set launches [clock_names $start]
            if {!$any_start && ![info exists from_instance($start_name)]
                && [llength [lmap name $launches { if {$name ni $from_clocks} continue; set name }]] == 0} continue
            incr pairs
            set shared [lmap name $launches { if {$name ni $captures} continue; set name }]
            if {[llength $shared] > 0} {
                lappend same_clock "$start_name -> $end_name ([join $shared ,])"
            }
            set excepted_register([get_full_name $instance]) $instance
        }
    }

    if {$pairs == 0 && [array size from_instance] == 0 && [llength $from_clocks] == 0} {
        info_line [format "%s: from %d ports, no launching register, %d endpoints, %d paths from the ports" \
            $text [array size from_port] [llength $endpoints] $port_pairs]
        continue
    }
    if {$pairs == 0} {
        info_line [format "%s: from %d objects, %d endpoints, no pair of registers found" \
            $text $from_count [llength $endpoints]]
        continue
    }
    incr register_exceptions
    result [expr {[llength $same_clock] == 0}] [format \
        "%s: from %d objects, %d endpoints, %d pairs, %d of one clock" \
        $text $from_count [llength $endpoints] $pairs [llength $same_clock]]
    if {$uncaptured > 0 || $port_pairs > 0 || $port_ends > 0} {
        detail "also $port_pairs paths from ports, $port_ends port ends, $uncaptured endpoints without a capturing clock"
    }
    foreach pair [lrange $same_clock 0 4] {
        detail $pair
    }
}

if {$register_exceptions == 0} {
    result 0 "no exception between registers, so none was judged"
}

# ------------------------------------------------------------------------------
# Scan inputs of the excepted registers
# ------------------------------------------------------------------------------

# The exceptions are common to both modes, and so is this judgement. The
# timer checks the scan inputs in the functional mode too, where no clock
# gate is held in test.
if {$mode in {func shift}} {
    set unconstrained {}
    set edgeless 0
    set plain 0
    set worst_hold  {}
    set worst_setup {}
    puts [format "%-72s %9s %9s %15s %15s" "scan input of excepted register" "hold ps" "setup ps" "clock at end" "clock at start"]
    foreach name [lsort [array names excepted_register]] {
        set instance $excepted_register($name)
        set pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name == SI"]
        if {[llength $pin] != 1} {
            incr plain
            continue
        }
        set hold  [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        set end_edges [edges_of $instance]
        set start [lindex [get_fanin -to $pin -startpoints_only -flat] 0]
        set start_edges [expr {$start eq "" || [get_property $start is_port] ? "port" : [arrival_text $start]}]
        puts [format "%-72s %9s %9s %15s %15s" [get_full_name $pin] [slack_text $hold] [slack_text $setup] $end_edges $start_edges]
        if {![is_infinite $setup] && ($worst_setup eq "" || $setup < [lindex $worst_setup 0])} {
            set worst_setup [list $setup [get_full_name $pin]]
        }
        # A register behind a clock gate whose SE pin is held at 1 gets no
        # rising clock edge in this timer, which then checks nothing at its
        # scan input. Sign-off's timer clocks it. Only a scan input whose two
        # registers both see the rising edge can have lost its check to an
        # exception.
        if {[is_infinite $hold]} {
            if {[string match none/* $end_edges] || [string match none/* $start_edges]} {
                incr edgeless
                continue
            }
            lappend unconstrained "[get_full_name $pin]: no hold check, clock rise/fall at the register $end_edges ps, at the one driving it $start_edges ps"
            continue
        }
        if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} { set worst_hold [list $hold [get_full_name $pin]] }
    }
    set scanned [expr {[array size excepted_register] - $plain}]
    if {$scanned == 0} {
        result 0 "scan inputs of excepted registers: none found among [array size excepted_register] registers"
    } else {
        set hold_text  none
        set setup_text none
        if {$worst_hold  ne ""} { set hold_text  [format "%+.1f ps (%s)" {*}$worst_hold] }
        if {$worst_setup ne ""} { set setup_text [format "%+.1f ps (%s)" {*}$worst_setup] }
        result [expr {[llength $unconstrained] == 0}] [format \
            "scan inputs of %d excepted registers: %d without a hold check, worst hold %s, worst setup %s" \
            $scanned [llength $unconstrained] $hold_text $setup_text]
        foreach miss [lrange $unconstrained 0 4] {
            detail $miss
        }
        if {$plain > 0} {
            info_line "$plain excepted registers have no scan input"
        }
        if {$edgeless > 0} {
            info_line "$edgeless scan inputs not timed here, as the rising clock edge stops at a clock gate held in test"
        }
    }

    # The named scan connections, with the register that drives each
    foreach pattern $scan_inputs {
        set pin [get_pins -quiet $pattern]
        if {[llength $pin] != 1} {
            result 0 "scan connection to $pattern: [llength $pin] pins match"
            continue
        }
        set starts {}
        set launches {}
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_property $start is_port]} {
                lappend starts [get_full_name $start]
            } else {
                lappend starts [get_full_name [$start instance]]
                lappend launches {*}[clock_names $start]
            }
        }
        set hold    [get_property $pin slack_min]
        set setup   [get_property $pin slack_max]
        set launch  [join [lsort -unique $launches] ,]
        set capture [join [capture_clocks [$pin instance]] ,]
        if {[is_infinite $hold]} {
            result 0 "scan connection [join $starts ,] -> [get_full_name $pin] ($launch to $capture): no hold check"
        } else {
            result 1 [format "scan connection %s -> %s (%s to %s): hold %+.1f ps, setup %s ps" \
                [join $starts ,] [get_full_name $pin] $launch $capture $hold [slack_text $setup]]
        }
    }
}

} message]} {
    puts "exceptions: FAIL cannot run: $message"
    exit 2
}

exit [expr {$misses == 0 ? 0 : 1}]
