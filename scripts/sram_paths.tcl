# ==============================================================================
# sram_paths.tcl : shortest register path into each SRAM
# ==============================================================================

# openroad -exit scripts/sram_paths.tcl, with CHECK_PLACED_DB naming the place
# stage's DEF (or an ODB that OpenROAD wrote), CHECK_CORNER one of SS, TT and
# FF, CHECK_SRAM_PATHS the file to write, and optionally CHECK_SDC (default
# SDC_FUNC). Exits 2 when it cannot measure every SRAM.

if {[catch {
    # A failed run leaves no file behind for the skew script.
    if {![info exists ::env(CHECK_SRAM_PATHS)]} { error "CHECK_SRAM_PATHS is not set" }
    set output $::env(CHECK_SRAM_PATHS)
    file delete $output
    foreach name {CHECK_PLACED_DB CHECK_CORNER FLOW_DIR PLATFORM_DIR SDC_FUNC} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    set corner $::env(CHECK_CORNER)
    if {$corner ni {SS TT FF}} { error "corner $corner is not SS, TT or FF" }
    set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FUNC)}]
    foreach file [list $::env(CHECK_PLACED_DB) $sdc] {
        if {![file isfile $file]} { error "$file is missing" }
    }
    source [file join [file dirname [info script]] .. flow settings.tcl]

    # Libraries of the corner, as the skew script reads them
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

    if {[file extension $::env(CHECK_PLACED_DB)] eq ".odb"} {
        read_db $::env(CHECK_PLACED_DB)
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $::env(CHECK_PLACED_DB)
    }
    foreach lib $corner_libs {
        read_liberty $lib
    }
    set block [ord::get_db_block]

    # Ideal clocks and placement estimates, as the place stage times the block
    read_sdc $sdc
    set_cmd_units -time ps
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} message]} {
    puts "sram_paths: FAIL cannot run: $message"
    exit 2
}

proc to_ps {time} {
    set value [sta::time_sta_ui $time]
    if {![string is double -strict $value]} {
        error "unparsed time '$value'"
    }
    return $value
}

# {endpoint register arrival required slack} of a path end
proc to_path {path_end} {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        error "unparsed slack '$slack'"
    }
    list [get_property $path_end endpoint] [[get_property $path_end startpoint] instance] \
        [to_ps [$path_end data_arrival_time]] [to_ps [$path_end data_required_time]] $slack
}

proc exact {name} {
    string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name
}

if {[catch {

    # SRAMs, their clocks and connected inputs
    set sram_names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sram_names [$inst getName]
        }
    }
    if {[llength $sram_names] == 0} {
        error "the block has no SRAM"
    }

    # The SRAMs' LEF gives their clock pin no CLOCK use, so it is found by name.
    array set sram_inputs {}
    foreach name [lsort $sram_names] {
        set cell [get_cells [exact $name]]
        set clock_pin [get_pins -quiet [exact $name]/clk]
        if {$clock_pin eq ""} { error "$name has no clk pin" }
        set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
        if {[llength $clocks] != 1} { error "$name is clocked by [llength $clocks] clocks, not one" }
        set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_full_name $pin] eq [get_full_name $clock_pin] || [get_nets -quiet -of_objects $pin] eq ""} continue
            set pin
        }]
        if {[llength $inputs] == 0} { error "$name has no connected input" }
        lappend sram_inputs([lindex $clocks 0]) {*}$inputs
    }

    # Worst hold path into every SRAM input from the registers of its clock,
    # in one search for each clock, because each search retimes the block
    array set paths {}
    foreach clock [array names sram_inputs] {
        set registers {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            if {[get_full_name [$pin instance]] in $sram_names} continue
            lappend registers $pin
        }
        foreach path_end [find_timing_paths -path_delay min -from $registers -to $sram_inputs($clock) \
                              -group_path_count [llength $sram_inputs($clock)] -endpoint_path_count 1] {
            set path [to_path $path_end]
            set name [[sta::sta_to_db_inst [[lindex $path 0] instance]] getName]
            if {![info exists paths($name)] || [lindex $path 4] < [lindex $paths($name) 5]} {
                set paths($name) [list $clock {*}$path]
            }
        }
    }
    foreach name $sram_names {
        if {![info exists paths($name)]} { error "$name: no register drives an input" }
    }

    # The same path again with the derates off, for its own delay
    unset_timing_derate
    foreach name [array names paths] {
        lassign $paths($name) clock pin register
        set again [find_timing_paths -path_delay min -from $register -to $pin -group_path_count 1]
        if {[llength $again] != 1} { error "$name: the path from [get_full_name $register] is lost with the derates off" }
        lappend paths($name) [lindex [to_path [lindex $again 0]] 2]
    }

    # Paths file and log
    set channel [open $output.part w]
    puts $channel [list database $::env(CHECK_PLACED_DB) corner $corner sdc $sdc]
    foreach name [lsort [array names paths]] {
        lassign $paths($name) clock pin register arrival required slack d_min
        set pin [get_property $pin lib_pin_name]
        set register [get_full_name $register]
        set line [list sram $name corner $corner clock $clock pin $pin register $register \
                      d_min [format %.3f $d_min] arrival [format %.3f $arrival] \
                      required [format %.3f $required] slack [format %.3f $slack]]
        puts $channel $line
        puts [format "sram_paths: INFO %s %-32s d_min %6.1f ps  early %6.1f  required %5.1f  slack %6.1f  %s from %s" \
            $corner $name $d_min $arrival $required $slack $pin $register]
    }
    close $channel
    file rename -force $output.part $output
    puts "sram_paths: PASS $corner [array size paths] SRAMs measured, written to $output"

} message]} {
    puts "sram_paths: FAIL cannot run: $message"
    exit 2
}
