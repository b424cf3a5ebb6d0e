# ==============================================================================
# checks.tcl : checks that stop a stage
# ==============================================================================

# Reads the constraints, of one mode if given, and stops on any warning, such
# as a pattern that matches nothing.
proc read_constraints {file {mode ""}} {
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    sta::with_output_to_variable text { read_sdc {*}$options $file }
    puts -nonewline $text
    set warnings [lsearch -all -inline -regexp [split $text \n] {(?i)warning}]
    if {[llength $warnings] > 0} {
        error "constraints: [llength $warnings] warnings while reading $file"
    }
}

# Every endpoint is timed and the clocks are sound.
proc check_constrained {} {
    sta::with_output_to_variable text { check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
    puts -nonewline $text
    if {[string trim $text] ne ""} {
        error "constraints: check_setup is not clean"
    }
}

# Every macro is placed and fixed, inside the core, on the site grid, turned
# R0 or MY only, and apart from every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set site_width [[lindex [$block getRows] 0] getSpacing]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "Macro $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MY}} {
            puts "Macro $name is turned [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "Macro $name lies outside the core"
            incr faults
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0} {
            puts "Macro $name is off the site grid"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "Macros $name and $other overlap"
                incr faults
            }
        }
        lappend boxes $name $box
    }
    if {$faults > 0} {
        error "macros: $faults faults"
    }
}

# Every supply pin of every instance is on a net.
proc check_supply_pins {} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open_pins < 20} {
                    puts "Open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open_pins
            }
        }
    }
    if {$open_pins > 0} {
        error "supply: $open_pins supply pins on no net"
    }
}
