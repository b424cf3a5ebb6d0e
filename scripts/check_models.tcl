# ==============================================================================
# check_models.tcl : timing model arcs against the block's own timing
# ==============================================================================

# openroad -exit scripts/check_models.tcl, with CHECK_DB naming the layout's
# DEF, CHECK_SPEF its parasitics (or none), CHECK_SDC the constraints that the
# model was written from, CHECK_MODEL the Liberty model, CHECK_CORNER one of
# SS, TT and FF, and CHECK_PORTS the ports to compare. Exits 1 on a miss and 2
# when it cannot run.

set tolerance_ps 5.0
set tolerance_pct 1.0
set output_load_ff 3.0

package require json

if {[catch {
    foreach name {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_MODEL CHECK_CORNER CHECK_PORTS FLOW_DIR PLATFORM_DIR SDC_FUNC} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    set corner $::env(CHECK_CORNER)
    if {$corner ni {SS TT FF}} { error "corner $corner is not SS, TT or FF" }
    set files [list $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_MODEL)]
    if {$::env(CHECK_SPEF) ne "none"} { lappend files $::env(CHECK_SPEF) }
    foreach file $files {
        if {![file isfile $file]} { error "$file is missing" }
    }
    if {[llength $::env(CHECK_PORTS)] == 0} { error "no ports to compare" }
    source [file join [file dirname [info script]] .. flow settings.tcl]

    # The kit gives the SRAMs a typical view only, which serves every corner.
    set corner_libs [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
    foreach lib $corner_libs {
        if {![file isfile $lib]} { error "no library $lib" }
    }

    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $corner_libs {
        read_liberty $lib
    }
    read_def $::env(CHECK_DB)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    if {$::env(CHECK_SPEF) ne "none"} {
        read_spef $::env(CHECK_SPEF)
    }
} message]} {
    puts "models: FAIL cannot run: $message"
    exit 2
}

# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------

# The group that opens at index $start, as the text between its braces
proc group_body {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    set length [string length $text]
    for {set i $open} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" { incr depth -1; if {$depth == 0} { return [string range $text [expr {$open + 1}] [expr {$i - 1}]] } }
        }
    }
    error "unclosed group at character $start"
}

# Every group of a kind in a body, each as {argument body}
proc groups {body kind} {
    set found {}
    foreach {match argument} [regexp -all -inline -indices "(?:^|\[\\s;\{\}\])${kind}\\s*\\((\[^)\]*)\\)\\s*\[\{\]" $body] {
        set name [string trim [string range $body [lindex $argument 0] [lindex $argument 1]] "\" "]
        lappend found [list $name [group_body $body [lindex $match 0]]]
    }
    return $found
}

# Attributes of a group's own level, the nested groups left out
proc attributes {body} {
    set flat ""
    set depth 0
    foreach char [split $body ""] {
        if {$char eq "\{"} { incr depth; continue }
        if {$char eq "\}"} { incr depth -1; continue }
        if {$depth == 0} { append flat $char }
    }
    set found {}
    foreach {all name value} [regexp -all -inline {(\w+)\s*:\s*([^;]*);} $flat] {
        dict set found $name [string trim $value "\" "]
    }
    return $found
}

proc value_of {dictionary key default} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

proc numbers {text} {
    regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text
}

# Table value at the given variables, linear between the index points and
# beyond the last ones
proc interpolate {axis values at} {
    set count [llength $axis]
    if {$count == 1} { return [list 0 0 1.0] }
    set i 0
    while {$i < $count - 2 && $at > [lindex $axis [expr {$i + 1}]]} { incr i }
    set low  [lindex $axis $i]
    set high [lindex $axis [expr {$i + 1}]]
    list $i [expr {$i + 1}] [expr {($at - $low) / double($high - $low)}]
}

proc table_value {table templates at} {
    lassign $table template body
    set variables {}
    set indices {}
    if {$template ne "scalar"} {
        if {![dict exists $templates $template]} { error "no template $template" }
        lassign [dict get $templates $template] variables indices
    }
    for {set n 1} {$n <= 2} {incr n} {
        if {[regexp "index_$n\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> own]} {
            lset indices [expr {$n - 1}] [numbers $own]
        }
    }
    if {![regexp {values\s*\(([^)]*)\)} $body -> text]} { error "table without values" }
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $text] {
        lappend rows [numbers $row]
    }
    if {[llength $variables] == 0} { return [lindex $rows 0 0] }
    set points {}
    foreach variable $variables {
        if {![dict exists $at $variable]} { error "no value for $variable" }
        lappend points [dict get $at $variable]
    }
    lassign [interpolate [lindex $indices 0] {} [lindex $points 0]] i1 i2 f
    if {[llength $variables] == 1} {
        set row [expr {[llength $rows] == 1 ? [lindex $rows 0] : [lmap row $rows { lindex $row 0 }]}]
        return [expr {[lindex $row $i1] + $f * ([lindex $row $i2] - [lindex $row $i1])}]
    }
    lassign [interpolate [lindex $indices 1] {} [lindex $points 1]] j1 j2 g
    set v11 [lindex $rows $i1 $j1]
    set v12 [lindex $rows $i1 $j2]
    set v21 [lindex $rows $i2 $j1]
    set v22 [lindex $rows $i2 $j2]
    expr {(1 - $f) * ((1 - $g) * $v11 + $g * $v12) + $f * ((1 - $g) * $v21 + $g * $v22)}
}

if {[catch {
    set file [open $::env(CHECK_MODEL)]
    set library [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $library -> time_unit]} { error "no time unit of 1ps or 1ns" }
    set time_scale [expr {$time_unit eq "ns" ? 1000.0 : 1.0}]
    if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)} [string tolower $library] -> load_unit]} {
        error "no capacitive load unit of 1ff or 1pf"
    }
    set load_scale [expr {$load_unit eq "pf" ? 0.001 : 1.0}]

    set templates {}
    foreach group [groups $library lu_table_template] {
        lassign $group name body
        set variables {}
        set indices {}
        for {set n 1} {$n <= 3} {incr n} {
            if {[regexp "variable_$n\\s*:\\s*(\\w+)" $body -> variable]} { lappend variables $variable }
            if {[regexp "index_$n\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> text]} { lappend indices [numbers $text] }
        }
        dict set templates $name [list $variables $indices]
    }

    set cells [groups $library cell]
    if {[llength $cells] != 1} { error "[llength $cells] cells in the model, one expected" }
    set cell_body [lindex $cells 0 1]
    set model_pins {}
    foreach group [groups $cell_body pin] {
        dict set model_pins [lindex $group 0] [lindex $group 1]
    }
} message]} {
    puts "models: FAIL cannot run: $::env(CHECK_MODEL): $message"
    exit 2
}

# Worst late value of the arcs of a pin with the given type and related pin,
# at the given table variables. Early arcs carry an sdf_cond.
proc model_arc {pin type related tables at} {
    global model_pins templates
    set worst ""
    foreach group [groups [dict get $model_pins $pin] timing] {
        set body [lindex $group 1]
        set attributes [attributes $body]
        if {[value_of $attributes timing_type ""] ne $type} continue
        if {[value_of $attributes related_pin ""] ne $related} continue
        if {[dict exists $attributes sdf_cond]} continue
        foreach kind $tables {
            foreach table [groups $body $kind] {
                set value [table_value $table $templates $at]
                if {$worst eq "" || $value > $worst} { set worst $value }
            }
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# The block's own timing
# ------------------------------------------------------------------------------

# Worst setup path from an input, or to an output, as a dict from the
# timer's report, in ps
proc block_path {port direction} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    # The report is caught here rather than by with_output_to_variable, which
    # runs its body outside this procedure and hides any error.
    sta::redirect_string_begin
    set failed [catch { report_checks $option [get_ports $port] -path_delay max -format json } message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    # Warnings of the timer may stand ahead of the report.
    set start [string first "\{\"checks\"" $text]
    if {$start < 0} { return {} }
    set report [json::json2dict [string range $text $start end]]
    set checks [dict get $report checks]
    if {[llength $checks] == 0} { return {} }
    set check [lindex $checks 0]
    set source [dict get $check source_path]
    set target [expr {[dict exists $check target_clock_path] ? [dict get $check target_clock_path] : {}}]
    set path [dict create \
        clock       [value_of $check target_clock [value_of $check source_clock ""]] \
        endpoint    [dict get $check endpoint] \
        startpoint  [dict get $check startpoint] \
        start       [expr {[dict get [lindex $source 0] arrival] * 1e12}] \
        end         [expr {[dict get [lindex $source end] arrival] * 1e12}] \
        margin      [expr {[value_of $check margin 0] * 1e12}] \
        capture     0.0]
    if {[llength $target] > 0} {
        dict set path capture [expr {([dict get [lindex $target end] arrival] - [dict get [lindex $target 0] arrival]) * 1e12}]
    }
    return $path
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Inputs are compared by their setup constraint to the first register, which
# is the path from the pin to the register, plus the register's setup time,
# less the clock's delay from its port to that register. Outputs are compared by
# their delay from the clock port. Every port sees no input slew and the same
# load in both, and the model's table is read at that load plus the pin's own
# capacitance, which the chip's timer adds to the net.
#
# The model's setup arcs carry the block's derates, since the chip's timer
# derates no timing check. Its delay arcs leave them out, since the chip's
# own set_timing_derate applies to them, so outputs are timed in the block
# with the derates removed.
set misses 0
set compared 0

proc result {passed text} {
    global misses corner
    if {$passed} {
        puts "models: PASS $corner $text"
    } else {
        puts "models: FAIL $corner $text"
        incr misses
    }
}

if {[catch {
    set ports [get_ports $::env(CHECK_PORTS)]
    if {[llength $ports] != [llength $::env(CHECK_PORTS)]} {
        error "[llength $::env(CHECK_PORTS)] ports named, [llength $ports] found"
    }
    set_input_transition 0 [all_inputs]
    set_load $output_load_ff [all_outputs]

    # Output arrivals are read as delays from the clock port, which holds
    # only for clocks that rise at time 0.
    array set clock_port {}
    foreach clock [all_clocks] {
        if {[lindex [$clock waveform] 0] != 0} { error "clock [get_name $clock] does not rise at 0" }
        set sources [get_property $clock sources]
        if {[llength $sources] > 0} {
            set clock_port([get_name $clock]) [get_full_name [lindex $sources 0]]
        }
    }

    set inputs  {}
    set outputs {}
    foreach name $::env(CHECK_PORTS) {
        if {[get_property [get_ports $name] direction] eq "input"} {
            lappend inputs $name
        } else {
            lappend outputs $name
        }
    }

    foreach name [concat $inputs $outputs] {
        set direction [expr {$name in $inputs ? "input" : "output"}]
        if {$name eq [lindex $outputs 0]} {
            unset_timing_derate
        }
        if {![dict exists $model_pins $name]} {
            result 0 "$name: no pin in the model"
            continue
        }
        set path [block_path $name $direction]
        if {[dict size $path] == 0} {
            result 0 "$name: the block has no timed path [expr {$direction eq "input" ? "from" : "to"}] it"
            continue
        }
        set clock [dict get $path clock]
        if {![info exists clock_port($clock)]} {
            result 0 "$name: clock $clock has no port"
            continue
        }
        set related $clock_port($clock)
        if {$direction eq "input"} {
            set block [expr {[dict get $path end] - [dict get $path start] + [dict get $path margin] - [dict get $path capture]}]
            set model [model_arc $name setup_rising $related {rise_constraint fall_constraint} \
                           {related_pin_transition 0 constrained_pin_transition 0}]
            set arc "setup to $related"
            set through [dict get $path endpoint]
        } else {
            set block [expr {[dict get $path end]}]
            set pin_load [value_of [attributes [dict get $model_pins $name]] capacitance 0]
            set model [model_arc $name rising_edge $related {cell_rise cell_fall} \
                           [list input_net_transition 0 total_output_net_capacitance [expr {$output_load_ff * $load_scale + $pin_load}]]]
            set arc "$related to output"
            set through [dict get $path startpoint]
        }
        if {$model eq ""} {
            result 0 "$name: $arc has no arc in the model, [format %.1f $block] ps in the block"
            continue
        }
        set model [expr {$model * $time_scale}]
        set difference [expr {$model - $block}]
        set allowed [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs($block))}]
        incr compared
        result [expr {abs($difference) <= $allowed}] [format "%-22s %-24s model %8.1f ps  block %8.1f ps  difference %+6.1f ps (%s)" \
            $name $arc $model $block $difference $through]
    }
} message]} {
    puts "models: FAIL cannot run: $message"
    exit 2
}

if {$misses > 0} {
    puts "models: FAIL $corner $misses of [llength $::env(CHECK_PORTS)] ports beyond [format %.1f $tolerance_ps] ps or [format %.1f $tolerance_pct]%"
    exit 1
}
puts "models: PASS $corner $compared ports within [format %.1f $tolerance_ps] ps or [format %.1f $tolerance_pct]%"
exit 0
