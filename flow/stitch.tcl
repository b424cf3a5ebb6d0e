# ==============================================================================
# stitch.tcl : scan chains stitched by placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] checks.tcl]

set stage_dir $flow_dir/stitch
file mkdir $stage_dir

read_db $flow_dir/place/place.odb
source [file join [file dirname [info script]] rules.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------

# Clock port behind a net, through clock gates and buffers
proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            error "stitch: clock net [$net getName] has no driver"
        }
        set inst  [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} {
            error "stitch: no clock input on [$inst getName]"
        }
        set net [[$inst findITerm $input] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set flops(core_clk)   {}
set flops(walker_clk) {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
        error "stitch: scan flop [$inst getName] is clocked by $clock"
    }
    set box [$inst getBBox]
    lappend flops($clock) [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# The walker_clk flops open the last chain, which the core_clk flops nearest to
# them fill up, and the other chains take one region of the core each. The
# chain ends on core_clk, because scan_out is timed against core_clk in the
# functional mode too.
set total [expr {[llength $flops(core_clk)] + [llength $flops(walker_clk)]}]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
    set length($i) [expr {$base + ($i < $extra)}]
}
set walker_chain [expr {$scan_chains - 1}]
set walker_count [llength $flops(walker_clk)]
if {$walker_count > $length($walker_chain)} {
    error "stitch: $walker_count walker_clk flops do not fit one chain of $length($walker_chain)"
}
if {$scan_columns * $scan_rows != $scan_chains - 1} {
    error "stitch: $scan_columns by $scan_rows regions for [expr {$scan_chains - 1}] core_clk chains"
}
puts "Stitch: $total scan flops, $walker_count on walker_clk, chains of $base or [expr {$base + 1}]"

# ------------------------------------------------------------------------------
# Order by placement
# ------------------------------------------------------------------------------

# Stripes of the region in turn from the south, east and west alternately
proc serpentine {items} {
    global scan_stripe
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set stripe [expr {int(floor($y / $scan_stripe))}]
        lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $item]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $keyed { lindex $entry 2 }]
}

set walker_x 0.0
set walker_y 0.0
foreach item $flops(walker_clk) {
    set walker_x [expr {$walker_x + [lindex $item 1] / $walker_count}]
    set walker_y [expr {$walker_y + [lindex $item 2] / $walker_count}]
}
set by_distance [lsort -real -index 3 [lmap item $flops(core_clk) {
    lassign $item inst x y
    list $inst $x $y [expr {hypot($x - $walker_x, $y - $walker_y)}]
}]]
set topping [expr {$length($walker_chain) - $walker_count}]
set walker_core [lmap item [lrange $by_distance 0 [expr {$topping - 1}]] { lrange $item 0 2 }]
set core_left   [lmap item [lrange $by_distance $topping end] { lrange $item 0 2 }]

# Columns of equal flop count from the west, rows from the south within each
set core_left [lsort -real -index 1 $core_left]
set chain 0
for {set column 0} {$column < $scan_columns} {incr column} {
    set count 0
    for {set row 0} {$row < $scan_rows} {incr row} {
        incr count $length([expr {$chain + $row}])
    }
    set column_flops [lsort -real -index 2 [lrange $core_left 0 [expr {$count - 1}]]]
    set core_left [lrange $core_left $count end]
    for {set row 0} {$row < $scan_rows} {incr row} {
        set order($chain) [serpentine [lrange $column_flops 0 [expr {$length($chain) - 1}]]]
        set clocks($chain) core_clk
        set column_flops [lrange $column_flops $length($chain) end]
        incr chain
    }
}
set order($walker_chain)  [concat [serpentine $flops(walker_clk)] [serpentine $walker_core]]
set clocks($walker_chain) walker_clk,core_clk

# A chain that ended on a synchronizer's first stage would shift out a value
# caught from the other clock, so the last flop that is not one moves to the end.
for {set i 0} {$i < $scan_chains} {incr i} {
    set names [lmap item $order($i) { [lindex $item 0] getName }]
    if {![string match $sync_first_pattern [lindex $names end]]} continue
    for {set j [expr {[llength $names] - 1}]} {$j >= 0} {incr j -1} {
        if {![string match $sync_first_pattern [lindex $names $j]]} break
    }
    set item [lindex $order($i) $j]
    set order($i) [linsert [lreplace $order($i) $j $j] end $item]
    puts "Stitch: chain $i ends on [lindex $names $j], not on a synchronizer"
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

# Output net of a flop or latch, made if the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    }
    return [$iterm getNet]
}

# New cell at a place in um, with its pins on the given nets
proc add_cell {master_name name x y pins} {
    global db block dbu
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A port's pin centre, pulled inside the core
proc port_place {name} {
    global block dbu
    set box  [[$block findBTerm $name] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000) / double($dbu)}]
    return [list $x $y]
}

# Each chain takes its scan input through a new buffer.
for {set i 0} {$i < $scan_chains} {incr i} {
    set in_port  [$block findBTerm "$scan_in_port\[$i\]"]
    set out_port [$block findBTerm "$scan_out_port\[$i\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "stitch: no scan ports for chain $i"
    }
    set chain_net [odb::dbNet_create $block "scan_chain${i}_in"]
    add_cell $scan_buffer "scan_chain${i}_in_buffer" {*}[port_place [$in_port getName]] \
        [list A [$in_port getNet] Y $chain_net]

    set previous ""
    foreach item $order($i) {
        lassign $item inst x y
        set domain [clock_port [[$inst findITerm CLK] getNet]]
        if {$previous ne "" && $domain ne [clock_port [[$previous findITerm CLK] getNet]]} {
            # The latch is open while the launching clock is low, so the next
            # flop takes the value of the cycle before, whatever the skew
            # between the two trees.
            set latch_net [odb::dbNet_create $block "scan_chain${i}_lockup"]
            set latch [add_cell $lockup_master "scan_chain${i}_lockup_latch" {*}[lrange $last_place 0 1] \
                           [list D $chain_net CLK [[$previous findITerm CLK] getNet] Q $latch_net]]
            $latch setDoNotTouch 1
            set chain_net $latch_net
            puts "Stitch: lockup latch in chain $i after [$previous getName]"
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $chain_net
        set chain_net [output_net $inst QN]
        set previous $inst
        set last_place [list $x $y]
    }

    # The port keeps the buffer that placement gave it, now fed by the chain.
    # A tie cell left without loads goes.
    set out_net [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "stitch: $scan_out_port\[$i\] has no port buffer"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $chain_net
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set stitched 0
set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
    incr stitched [llength $order($i)]
    lappend lengths [llength $order($i)]
}
if {$stitched != $total} {
    error "stitch: $stitched of $total scan flops stitched"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "stitch: chain lengths $lengths differ by more than one"
}

# The scan enable must reach the flops through a buffer tree.
set enable_loads [llength [[$block findNet $scan_enable_port] getITerms]]
if {$enable_loads > 32} {
    error "stitch: $scan_enable_port drives $enable_loads pins without buffers"
}
puts "Stitch: chain lengths $lengths, $scan_enable_port drives $enable_loads pins"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

# Shift order from scan_in to scan_out, names as in the database without the
# escapes of the bus brackets.
set file [open $stage_dir/chains.txt w]
puts $file "# Every flop's QN drives the next SI, so the shifted value inverts at each flop,"
puts $file "# and scan_out is the last flop's QN through a buffer. Chain $walker_chain passes from"
puts $file "# walker_clk to core_clk through the lockup latch scan_chain${walker_chain}_lockup_latch."
for {set i 0} {$i < $scan_chains} {incr i} {
    set names [lmap item $order($i) { string map {\\ {}} [[lindex $item 0] getName] }]
    puts $file "chain $i $clocks($i) [join $names]"
}
close $file

write_db  $stage_dir/stitch.odb
write_def $stage_dir/stitch.def
