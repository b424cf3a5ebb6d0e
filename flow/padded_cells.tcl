# ==============================================================================
# padded_cells.tcl : cells of the padding rule, found by function
# ==============================================================================

# The classes are found from each cell's Liberty view, so a Liberty library of
# the cells must be loaded.

namespace eval padded_cells {
    variable classes {scan_flop full_adder and_or_invert}
}

# Truth table of a Liberty function, one bit a row, the first input lowest
proc padded_cells::truth_table {function inputs} {
    set expression [string map {* & + |} [regsub -all {[A-Za-z_]\w*} $function {$value(&)}]]
    set table 0
    for {set row 0} {$row < 1 << [llength $inputs]} {incr row} {
        set bit 0
        foreach input $inputs {
            set value($input) [expr {$row >> $bit & 1}]
            incr bit
        }
        if {[expr $expression]} {
            set table [expr {$table | 1 << $row}]
        }
    }
    return $table
}

# Every way of splitting a list into groups
proc padded_cells::partitions {items} {
    if {[llength $items] == 0} {
        return [list {}]
    }
    set result {}
    foreach partition [partitions [lrange $items 1 end]] {
        lappend result [linsert $partition 0 [lindex $items 0]]
        for {set group 0} {$group < [llength $partition]} {incr group} {
            lappend result [lreplace $partition $group $group [concat [lindex $items 0] [lindex $partition $group]]]
        }
    }
    return $result
}

# ------------------------------------------------------------------------------
# Reference functions
# ------------------------------------------------------------------------------

# Carry and sum of a full adder over three inputs, each in either polarity
proc padded_cells::adder_tables {} {
    set majority 0
    set parity   0
    for {set row 0} {$row < 8} {incr row} {
        set ones [expr {($row & 1) + ($row >> 1 & 1) + ($row >> 2 & 1)}]
        if {$ones >= 2} { set majority [expr {$majority | 1 << $row}] }
        if {$ones % 2}  { set parity   [expr {$parity | 1 << $row}] }
    }
    list [list $majority [expr {255 ^ $majority}]] [list $parity [expr {255 ^ $parity}]]
}

# Four-input AOI and OAI: the inputs in two or more groups, one group of two
# or more. NAND4 and NOR4 are the two groupings left out.
proc padded_cells::and_or_tables {} {
    set tables {}
    foreach groups [partitions {0 1 2 3}] {
        if {[llength $groups] < 2 || [llength [join $groups]] == [llength $groups]} continue
        set and_or 0
        set or_and 0
        for {set row 0} {$row < 16} {incr row} {
            set any_and 0
            set all_or  1
            foreach group $groups {
                set ones 0
                foreach bit $group { incr ones [expr {$row >> $bit & 1}] }
                if {$ones == [llength $group]} { set any_and 1 }
                if {$ones == 0} { set all_or 0 }
            }
            if {!$any_and} { set and_or [expr {$and_or | 1 << $row}] }
            if {!$all_or}  { set or_and [expr {$or_and | 1 << $row}] }
        }
        lappend tables $and_or $or_and
    }
    return $tables
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Scan flops are marked in the Liberty test cell where the library has one,
# and otherwise are registers with every pin named in scan_pins.
proc padded_cells::cell_class {cell scan_pins carry_tables sum_tables and_or_tables} {
    set inputs    {}
    set functions {}
    set register  0
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        switch [get_property $port direction] {
            input  { lappend inputs [$port name] }
            output { lappend functions [$port function] }
        }
        if {[get_property $port is_register_clock]} { set register 1 }
    }
    $iterator finish

    set scan_types {}
    set test_cell [$cell test_cell]
    if {$test_cell ne "NULL"} {
        set iterator [$test_cell liberty_port_iterator]
        while {[$iterator has_next]} {
            lappend scan_types [[$iterator next] scan_signal_type]
        }
        $iterator finish
    }
    if {"input" in $scan_types && "enable" in $scan_types} {
        return scan_flop
    }
    set scan_inputs 0
    foreach pin $scan_pins {
        if {$pin in $inputs} { incr scan_inputs }
    }
    if {$register && $test_cell eq "NULL" && $scan_inputs > 0 && $scan_inputs == [llength $scan_pins]} {
        return scan_flop
    }
    if {$register || "" in $functions} {
        return other
    }

    # A function of an internal state or of an unknown name is no match.
    if {[catch {lmap function $functions { truth_table $function $inputs }} tables]} {
        return other
    }
    if {[llength $inputs] == 3 && [llength $tables] == 2} {
        lassign $tables first second
        if {($first in $carry_tables && $second in $sum_tables) || ($first in $sum_tables && $second in $carry_tables)} {
            return full_adder
        }
    }
    if {[llength $inputs] == 4 && [llength $tables] == 1 && [lindex $tables 0] in $and_or_tables} {
        return and_or_invert
    }
    return other
}

# Names of the core masters of each class asked for, as a dict. Fails when no
# core master has a Liberty view or a class has no master.
proc padded_cells::find {wanted scan_pins} {
    variable classes
    set found [dict create]
    foreach class $wanted {
        if {$class ni $classes} {
            error "unknown padded class $class, not one of [join $classes {, }]"
        }
        dict set found $class {}
    }
    lassign [adder_tables] carry_tables sum_tables
    set and_or_tables [and_or_tables]
    set liberty_masters 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isCore]} continue
            set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
            if {$cell eq ""} continue
            incr liberty_masters
            set class [cell_class $cell $scan_pins $carry_tables $sum_tables $and_or_tables]
            if {[dict exists $found $class]} {
                dict lappend found $class [$master getName]
            }
        }
    }
    if {$liberty_masters == 0} {
        error "no core cell has a Liberty view, so the padded cells cannot be found"
    }
    dict for {class masters} $found {
        if {[llength $masters] == 0} {
            error "no cell of class $class among the $liberty_masters core cells with a Liberty view"
        }
    }
    return $found
}
