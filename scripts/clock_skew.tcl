# ==============================================================================
# clock_skew.tcl : clock tree targets of one corner
# ==============================================================================

# openroad -exit scripts/clock_skew.tcl, with CHECK_DB naming a DEF (or an ODB
# that OpenROAD wrote), CHECK_CORNER one of SS, TT and FF, CHECK_SRAM_PATHS
# naming the corner's file from sram_paths.tcl when the block has SRAMs, and
# optionally CHECK_SDC (default SDC_FUNC), CHECK_SPEF and CHECK_ARRIVALS, a
# table of each register's clock arrival midway between early and late for
# the clock reference check. Exits 1 on a miss, no clock tree included, and 2
# when it cannot run.

set insertion_limit     350.0
set skew_limit          80.0
set port_register_limit 40.0
# Most SRAM clock lead by corner, from setup on the SRAM inputs at SS. The
# least is each SRAM's own, from hold on its shortest input path.
set sram_lead_limits    {SS 240.0 TT 240.0 FF 240.0}

if {[catch {
    foreach name {CHECK_DB CHECK_CORNER FLOW_DIR PLATFORM_DIR SDC_FUNC} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    set corner $::env(CHECK_CORNER)
    if {$corner ni {SS TT FF}} { error "corner $corner is not SS, TT or FF" }
    set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FUNC)}]
    foreach file [list $::env(CHECK_DB) $sdc] {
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

    if {[file extension $::env(CHECK_DB)] eq ".odb"} {
        read_db $::env(CHECK_DB)
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $::env(CHECK_DB)
    }
    foreach lib $corner_libs {
        read_liberty $lib
    }
    set block [ord::get_db_block]

    # Shortest input path of each SRAM at this corner, on the placed netlist
    set sram_names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend sram_names [$inst getName] }
    }
    array set sram_path {}
    if {[llength $sram_names] > 0} {
        if {![info exists ::env(CHECK_SRAM_PATHS)] || $::env(CHECK_SRAM_PATHS) eq ""} {
            error "CHECK_SRAM_PATHS is not set, and the block has [llength $sram_names] SRAMs"
        }
        set paths_file $::env(CHECK_SRAM_PATHS)
        if {![file isfile $paths_file]} { error "$paths_file is missing" }
        set channel [open $paths_file]
        set lines [split [read -nonewline $channel] \n]
        close $channel
        set paths_source ""
        foreach line $lines {
            if {[catch {llength $line} count] || $count % 2 != 0} {
                error "unparsed line in $paths_file: $line"
            }
            set fields [lrange $line 2 end]
            switch [lindex $line 0] {
                database {
                    set paths_source [lindex $line 1]
                }
                sram {
                    set name [lindex $line 1]
                    if {$name ni $sram_names} { error "$paths_file names $name, which is no SRAM of this block" }
                    if {[info exists sram_path($name)]} { error "$paths_file gives $name twice" }
                    if {![dict exists $fields corner] || [dict get $fields corner] ne $corner} {
                        error "$paths_file gives $name at another corner than $corner"
                    }
                    foreach key {pin register d_min arrival required} {
                        if {![dict exists $fields $key]} { error "no $key for $name in $paths_file" }
                    }
                    foreach key {d_min arrival required} {
                        if {![string is double -strict [dict get $fields $key]]} {
                            error "unparsed $key of $name in $paths_file"
                        }
                    }
                    set sram_path($name) $fields
                }
                default {
                    error "unparsed line in $paths_file: $line"
                }
            }
        }
        if {$paths_source eq ""} { error "$paths_file names no database" }
        foreach name $sram_names {
            if {![info exists sram_path($name)]} { error "$paths_file has no path into $name" }
        }
    }
} message]} {
    puts "clock_skew: FAIL cannot run: $message"
    exit 2
}

set misses 0

proc result {passed text} {
    global misses corner
    if {$passed} {
        puts "clock_skew: PASS $corner $text"
    } else {
        puts "clock_skew: FAIL $corner $text"
        incr misses
    }
}

proc info_line {text} {
    global corner
    puts "clock_skew: INFO $corner $text"
}

# A crash part way is a failure to run, not a pass.
if {[catch {

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each clock port's network is traced through buffers, inverters and clock
# gates to the register and SRAM clock pins. A clock has a tree when every
# such pin sits behind at least one buffer or inverter. Synthesis and
# placement leave the port driving the clock gates and registers directly.
proc master_role {master} {
    set inputs {}
    set outputs {}
    set clock_inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT  { lappend inputs [$mterm getName]
                     if {[$mterm getSigType] eq "CLOCK"} { lappend clock_inputs [$mterm getName] } }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    set name [$master getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $name] && [llength $inputs] == 1 && [llength $outputs] == 1} {
        return [list buffer [lindex $inputs 0] [lindex $outputs 0]]
    }
    if {[llength $clock_inputs] == 1 && "GCLK" in $outputs} {
        return [list gate [lindex $clock_inputs 0] GCLK]
    }
    return [list other {} {}]
}

array set role {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set role([$master getName]) [master_role $master]
    }
}

# The SRAMs' LEF gives their clock pin no CLOCK use, so it is found by name.
proc clock_sink {iterm} {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    expr {[[[$iterm getInst] getMaster] isBlock] && [string tolower [$mterm getName]] eq "clk"}
}

array set unbuffered {}
array set sinks {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set port [$bterm getName]
    set sinks($port) 0
    set unbuffered($port) 0
    set visited [list [$bterm getNet]]
    set queue   [list [$bterm getNet] 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net buffered]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            lassign $role([[[$iterm getInst] getMaster] getName]) kind input output
            if {$kind in {buffer gate} && [[$iterm getMTerm] getName] eq $input} {
                set next [[[$iterm getInst] findITerm $output] getNet]
                if {$next ne "NULL" && $next ni $visited} {
                    lappend visited $next
                    lappend queue $next [expr {$buffered || $kind eq "buffer"}]
                }
            } elseif {$kind eq "other" && [clock_sink $iterm]} {
                incr sinks($port)
                if {!$buffered} { incr unbuffered($port) }
            }
        }
    }
    if {$sinks($port) == 0} {
        unset sinks($port)
    }
}

if {[array size sinks] == 0} {
    error "no input port reaches a register clock pin"
}
set treed 1
foreach port [lsort [array names sinks]] {
    if {$unbuffered($port) > 0} {
        result 0 "$port: no clock tree ($unbuffered($port) of $sinks($port) clock pins hang on the port without a buffer)"
        set treed 0
    }
}
if {!$treed} {
    exit 1
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The SDC's helper references port budgets to the tree once it is built.
set ::clock_tree_built 1
read_sdc $sdc
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# Parasitics from a SPEF, from extraction of a routed layout, or estimated
# from placement
set routed 1
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        set routed 0
        break
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF [file tail $::env(CHECK_SPEF)]"
} elseif {$routed} {
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
info_line "parasitics $parasitics, libraries [file tail [lindex $corner_libs 0]] and the rest at $corner"

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no arrival at [get_full_name $pin]"
    }
    return $value
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {[info exists ::env(CHECK_ARRIVALS)] && $::env(CHECK_ARRIVALS) ne ""} {
    set arrival_table [open $::env(CHECK_ARRIVALS) w]
    puts $arrival_table "# clock register arrival_ps $corner"
}

# Ports that are clocks, resets or held by case analysis start no port path.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
proc is_reset_pin {pin} {
    regexp {^(RESETN|SETN|RESET|SET|RN|SN)$} [get_property $pin lib_pin_name]
}
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {[llength $endpoints] > 0 && [llength [lmap pin $endpoints { if {[is_reset_pin $pin]} continue; set pin }]] == 0} continue
    lappend data_inputs $port
}
set data_outputs [all_outputs]

# ------------------------------------------------------------------------------
# Each clock
# ------------------------------------------------------------------------------

foreach clock [all_clocks] {
    set clock_name [get_name $clock]

    # Registers of the clock, clock gates and SRAMs apart
    set block_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend block_masters [$master getName]
            }
        }
    }
    array unset register_arrival
    set sram_pins {}
    foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins] {
        if {[lindex $role([get_property [$pin instance] ref_name]) 0] eq "gate"} continue
        if {[get_property [$pin instance] ref_name] in $block_masters} continue
        set register_arrival([get_full_name [$pin instance]]) [arrival $pin]
        if {[info exists arrival_table]} {
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $early]} { error "no early arrival at [get_full_name $pin]" }
            puts $arrival_table [format "%s\t%s\t%.3f" $clock_name [get_full_name [$pin instance]] \
                                     [expr {($early + $register_arrival([get_full_name [$pin instance]])) / 2}]]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[clock_sink $iterm] && [$iterm getNet] ne "NULL"} {
                set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin ne "" && $clock_name in [lmap c [get_property $pin clocks] { get_name $c }]} {
                    lappend sram_pins $pin
                }
            }
        }
    }
    if {[array size register_arrival] == 0} {
        result 0 "$clock_name: cannot run, the clock reaches no register"
        continue
    }

    # Insertion delay and skew over registers
    set arrivals [lmap name [array names register_arrival] { set register_arrival($name) }]
    set mean_arrival [mean $arrivals]
    set max_arrival  [tcl::mathfunc::max {*}$arrivals]
    set min_arrival  [tcl::mathfunc::min {*}$arrivals]
    result [expr {$max_arrival <= $insertion_limit}] [format \
        "%s insertion delay: mean %.1f ps, max %.1f ps, limit %.0f ps" \
        $clock_name $mean_arrival $max_arrival $insertion_limit]
    result [expr {$max_arrival - $min_arrival <= $skew_limit}] [format \
        "%s register skew: %.1f ps (%.1f to %.1f) over %d registers, limit %.0f ps" \
        $clock_name [expr {$max_arrival - $min_arrival}] $min_arrival $max_arrival \
        [array size register_arrival] $skew_limit]

    # Port registers, traced from and to the data ports
    set capture_registers {}
    set side_captures {}
    set launch_registers {}
    if {[llength $data_inputs] > 0} {
        foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
            set name [get_full_name [$pin instance]]
            if {![info exists register_arrival($name)]} continue
            lappend capture_registers $name
            if {![is_reset_pin $pin]} { lappend side_captures $name }
        }
    }
    if {[llength $data_outputs] > 0} {
        foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            set name [get_full_name [$pin instance]]
            if {[info exists register_arrival($name)]} { lappend launch_registers $name }
        }
    }
    set capture_registers [lsort -unique $capture_registers]
    set launch_registers  [lsort -unique $launch_registers]
    set port_registers    [lsort -unique [concat $capture_registers $launch_registers]]
    if {[llength $port_registers] == 0} {
        info_line "$clock_name port registers: none"
    } else {
        set beyond 0
        set worst_gap 0.0
        set worst_name ""
        foreach name $port_registers {
            set gap [expr {abs($register_arrival($name) - $mean_arrival)}]
            if {$gap > $port_register_limit} { incr beyond }
            if {$gap > $worst_gap} {
                set worst_gap $gap
                set worst_name $name
            }
        }
        result [expr {$beyond == 0}] [format \
            "%s port registers: %d of %d beyond %.0f ps of the mean arrival, worst %.1f ps (%s)" \
            $clock_name $beyond [llength $port_registers] $port_register_limit $worst_gap $worst_name]

        # Input capture registers are clocked at or before the mean, output
        # launch registers at or after it. A register of both kinds is held
        # to the distance above alone, and so is one that an input reaches
        # only at its reset pin, which no port budget times.
        set late_captures 0
        set early_launches 0
        set worst_side 0.0
        set worst_side_name ""
        foreach name [lsort -unique $side_captures] {
            if {$name in $launch_registers} continue
            set over [expr {$register_arrival($name) - $mean_arrival}]
            if {$over > 0} { incr late_captures }
            if {$over > $worst_side} {
                set worst_side $over
                set worst_side_name $name
            }
        }
        foreach name $launch_registers {
            if {$name in $capture_registers} continue
            set over [expr {$mean_arrival - $register_arrival($name)}]
            if {$over > 0} { incr early_launches }
            if {$over > $worst_side} {
                set worst_side $over
                set worst_side_name $name
            }
        }
        result [expr {$late_captures + $early_launches == 0}] [format \
            "%s port register sides: %d capture registers after the mean arrival, %d launch registers before it, worst %.1f ps (%s)" \
            $clock_name $late_captures $early_launches $worst_side \
            [expr {$worst_side_name eq "" ? "none" : $worst_side_name}]]
    }

    # SRAM clock pins against the registers that drive their inputs, a
    # designed offset reported apart from the register skew
    if {[llength $sram_pins] == 0} {
        info_line "$clock_name SRAM clock lead: no SRAMs"
        continue
    }

    # The least lead of an SRAM is t_hold + u_h - 0.95 d_min of its own
    # shortest input path, which is that path's hold miss with ideal clocks.
    # It is held at 0 or more, so that no SRAM is clocked after its registers.
    info_line "$clock_name SRAM input paths from $paths_source"
    set most [dict get $sram_lead_limits $corner]
    set outside 0
    set leads {}
    foreach sram_pin $sram_pins {
        set sram [$sram_pin instance]
        set name [[sta::sta_to_db_inst $sram] getName]
        set inputs [lmap pin [get_pins -of_objects $sram -filter "direction == input"] {
            if {$pin eq $sram_pin} continue
            set pin
        }]
        set driver_arrivals {}
        foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            set driver [get_full_name [$pin instance]]
            if {[info exists register_arrival($driver)]} { lappend driver_arrivals $register_arrival($driver) }
        }
        if {[llength $driver_arrivals] == 0} {
            result 0 "$clock_name SRAM $name: no driving register"
            incr outside
            continue
        }
        set lead [expr {[mean $driver_arrivals] - [arrival $sram_pin]}]
        lappend leads $lead
        set path $sram_path($name)
        set least [expr {max(0.0, [dict get $path required] - [dict get $path arrival])}]
        set passed [expr {$lead >= $least && $lead <= $most}]
        if {!$passed} { incr outside }
        result $passed [format \
            "%s SRAM %s: lead %.1f ps against %d registers, bounds %.1f to %.0f ps, d_min %.1f ps (%s from %s)" \
            $clock_name $name $lead [llength $driver_arrivals] $least $most \
            [dict get $path d_min] [dict get $path pin] [dict get $path register]]
    }
    set span [expr {[llength $leads] ? [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] : "none measured"}]
    info_line [format "%s SRAM clock lead: %d of %d SRAMs outside their own bounds, leads %s" \
        $clock_name $outside [llength $sram_pins] $span]
}
if {[info exists arrival_table]} {
    close $arrival_table
}

} message]} {
    puts "clock_skew: FAIL cannot run: $message"
    exit 2
}

exit [expr {$misses == 0 ? 0 : 1}]
