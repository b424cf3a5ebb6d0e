# ==============================================================================
# final.tcl : final database, DEF and netlist
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]

set stage_dir $flow_dir/final
file mkdir $stage_dir

read_db $flow_dir/trunk/trunk.odb

check_macros
check_supply_pins
check_placement -verbose

write_db      $stage_dir/final.odb
write_def     $stage_dir/final.def
write_verilog $stage_dir/final.v

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# Each chain of hold buffers is counted by what it pads: its load at the end
# (SRAM input, scan input, register data or other) and the driver at its
# head (input port, register or other).
set block [ord::get_db_block]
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

set hold_classes {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set head $inst
    set input [[$head findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]]} break
        set head $driver
        set input [[$head findITerm A] getNet]
    }
    # An input port reaches its register through the port buffer.
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]
            && [[$driver findITerm A] getNet] ne "NULL"} {
        set port_net [[$driver findITerm A] getNet]
    } else {
        set port_net $input
    }
    if {[llength [$input getBTerms]] > 0 || [llength [$port_net getBTerms]] > 0} {
        set start "input port"
    } elseif {$driver ne "" && [$driver findITerm CLK] ne "NULL"} {
        set start "register"
    } else {
        set start "other"
    }
    foreach end [lsort -unique [chain_end [[$inst findITerm Y] getNet]]] {
        dict incr hold_classes "$start to $end"
    }
}
set report [open $stage_dir/hold_buffers.rpt w]
set total 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr total }
}
puts $report "hold buffers $total"
dict for {class count} $hold_classes {
    puts $report [format "  %-36s %6d" $class $count]
}
close $report
puts "Hold buffers: $total"

