# ==============================================================================
# scan_order.tcl : scan chains re-ordered along the clock tree
# ==============================================================================

# The arrivals come from the functional scenes, because shift mode is read
# only after the chains are re-ordered. Shift mode reaches the flops through
# the same tree, so its arrivals are the same.
set defined_scenes [lmap scene [sta::scenes] { $scene name }]
foreach scene {func_slow func_fast} {
    if {$scene ni $defined_scenes} {
        error "scan order: no scene $scene, only $defined_scenes"
    }
}

# ------------------------------------------------------------------------------
# Chains in the database
# ------------------------------------------------------------------------------

proc is_scan_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

proc is_lockup_latch {inst} {
    string match scan_chain*_lockup_latch [$inst getName]
}

proc scan_input {inst} {
    $inst findITerm [expr {[is_lockup_latch $inst] ? "D" : "SI"}]
}

proc scan_output {inst} {
    $inst findITerm [expr {[is_lockup_latch $inst] ? "Q" : "QN"}]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc in_buffer {chain} {
    set buffer [[ord::get_db_block] findInst scan_chain${chain}_in_buffer]
    if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] eq "NULL"} {
        error "scan order: chain $chain has no scan_chain${chain}_in_buffer driving a net"
    }
    return $buffer
}

proc out_buffer {chain} {
    global scan_out_port
    set port [[ord::get_db_block] findBTerm "$scan_out_port\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan order: no net on $scan_out_port\[$chain\]"
    }
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            return [$iterm getInst]
        }
    }
    error "scan order: $scan_out_port\[$chain\] has no port buffer"
}

# Members from scan_in to scan_out
proc trace_chain {chain} {
    set net     [[[in_buffer $chain] findITerm Y] getNet]
    set end_net [[[out_buffer $chain] findITerm A] getNet]
    set members {}
    set limit   [llength [[ord::get_db_block] getInsts]]
    while {$net ne $end_net} {
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {($pin eq "SI" && [is_scan_flop $inst]) || ($pin eq "D" && [is_lockup_latch $inst])} {
                lappend next $inst
            }
        }
        if {[llength $next] != 1} {
            error "scan order: chain $chain net [$net getName] drives [llength $next] scan inputs after [llength $members] members"
        }
        set inst [lindex $next 0]
        lappend members $inst
        set net [[scan_output $inst] getNet]
        if {$net eq "NULL" || [llength $members] > $limit} {
            error "scan order: chain $chain breaks at [$inst getName]"
        }
    }
    return $members
}

# Flops of a chain split at its lockup latches
proc segments_of {members} {
    set segments {}
    set segment  {}
    foreach inst $members {
        if {[is_lockup_latch $inst]} {
            lappend segments $segment
            set segment {}
        } else {
            lappend segment $inst
        }
    }
    lappend segments $segment
}

# Stitch list against the database
set stitch_file $flow_dir/stitch/chains.txt
if {![file exists $stitch_file]} {
    error "scan order: no chain list $stitch_file"
}
set channel [open $stitch_file]
set stitch_lines [lsearch -all -inline -regexp [split [read $channel] \n] {^chain\s}]
close $channel
if {[llength $stitch_lines] != $scan_chains} {
    error "scan order: [llength $stitch_lines] chains in $stitch_file, $scan_chains expected"
}

set chain_clocks  {}
set chain_members {}
foreach line $stitch_lines {
    set names [lassign [regexp -all -inline {\S+} $line] keyword chain clocks]
    if {![string is integer -strict $chain] || $chain < 0 || $chain >= $scan_chains || [dict exists $chain_members $chain]} {
        error "scan order: unexpected chain '$chain' in $stitch_file"
    }
    set members [trace_chain $chain]
    if {[lmap inst $members { if {[is_lockup_latch $inst]} continue; plain_name $inst }] ne $names} {
        error "scan order: chain $chain in the database differs from $stitch_file"
    }
    dict set chain_clocks  $chain $clocks
    dict set chain_members $chain $members
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr scan_flops }
}
set chained 0
dict for {chain members} $chain_members {
    incr chained [llength [concat {*}[segments_of $members]]]
}
if {$chained != $scan_flops} {
    error "scan order: $chained of $scan_flops scan flops lie on the chains"
}

# ------------------------------------------------------------------------------
# Clock leaves and arrivals
# ------------------------------------------------------------------------------

# Clock and mean rising arrival at a pin
proc rise_arrival {iterm scene} {
    set name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $name] }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "scan order: no rising clock arrival at $name"
    }
    list $clock [expr {($early + $late) / 2.0}]
}

proc center_um {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

estimate_parasitics -placement

# Leaf, clock and place of each member
set member_leaf  {}
set member_clock {}
set member_place {}
set leaf_times   {}
dict for {chain members} $chain_members {
    foreach inst $members {
        set clock_pin [$inst findITerm CLK]
        set leaf [[$clock_pin getNet] getName]
        lassign [rise_arrival $clock_pin func_fast] clock fast
        lassign [rise_arrival $clock_pin func_slow] clock slow
        dict set member_leaf  $inst $leaf
        dict set member_clock $inst $clock
        dict set member_place $inst [center_um $inst]
        if {![is_lockup_latch $inst]} {
            dict lappend leaf_times $leaf [list $fast $slow]
        }
    }
}

# Mean arrival of each leaf's flops at FF and SS
set leaf_arrival {}
dict for {leaf times} $leaf_times {
    set count [llength $times]
    dict set leaf_arrival $leaf [list [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 0 }]] / $count}] \
                                      [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 1 }]] / $count}]]
}

dict for {chain members} $chain_members {
    foreach segment [segments_of $members] {
        set clocks [lsort -unique [lmap inst $segment { dict get $member_clock $inst }]]
        if {[llength $clocks] != 1} {
            error "scan order: a segment of chain $chain is clocked by $clocks"
        }
    }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
         [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

# Nearest neighbour, then 2-opt with both ends held
proc short_path {start flops finish} {
    global member_place
    set path {}
    set here $start
    set left $flops
    while {[llength $left] > 0} {
        set best 0
        set best_length ""
        set index 0
        foreach inst $left {
            set length [manhattan $here [dict get $member_place $inst]]
            if {$best_length eq "" || $length < $best_length} {
                set best $index
                set best_length $length
            }
            incr index
        }
        set inst [lindex $left $best]
        lappend path $inst
        set here [dict get $member_place $inst]
        set left [lreplace $left $best $best]
    }

    set points [concat [list $start] [lmap inst $path { dict get $member_place $inst }] [list $finish]]
    set count  [llength $path]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
                set before [lindex $points [expr {$i - 1}]]
                set first  [lindex $points $i]
                set last   [lindex $points $j]
                set after  [lindex $points [expr {$j + 1}]]
                if {[manhattan $before $last] + [manhattan $first $after]
                    < [manhattan $before $first] + [manhattan $last $after] - 1e-6} {
                    set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] \
                                    [lrange $points [expr {$j + 1}] end]]
                    set path [concat [lrange $path 0 [expr {$i - 2}]] \
                                  [lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]] [lrange $path $j end]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $path
}

# Leaf groups from latest to earliest at FF
proc order_segment {flops start finish} {
    global member_leaf member_place leaf_arrival
    set groups {}
    foreach inst $flops {
        dict lappend groups [dict get $member_leaf $inst] $inst
    }
    set leaves [lmap entry [lsort -real -decreasing -index 1 [lmap leaf [lsort [dict keys $groups]] {
        list $leaf [lindex [dict get $leaf_arrival $leaf] 0]
    }]] { lindex $entry 0 }]
    set order {}
    set here  $start
    for {set k 0} {$k < [llength $leaves]} {incr k} {
        if {$k + 1 < [llength $leaves]} {
            set next_group [dict get $groups [lindex $leaves [expr {$k + 1}]]]
            set toward [mean_point [lmap inst $next_group { dict get $member_place $inst }]]
        } else {
            set toward $finish
        }
        set path [short_path $here [dict get $groups [lindex $leaves $k]] $toward]
        lappend order {*}$path
        set here [dict get $member_place [lindex $path end]]
    }
    return $order
}

set new_members {}
dict for {chain members} $chain_members {
    set latches  [lmap inst $members { if {[is_lockup_latch $inst]} { set inst } else continue }]
    set segments [segments_of $members]
    set start    [center_um [in_buffer $chain]]
    set ordered  {}
    for {set s 0} {$s < [llength $segments]} {incr s} {
        if {$s < [llength $latches]} {
            set finish [center_um [lindex $latches $s]]
        } else {
            set finish [center_um [out_buffer $chain]]
        }
        lappend ordered {*}[order_segment [lindex $segments $s] $start $finish]
        if {$s < [llength $latches]} {
            lappend ordered [lindex $latches $s]
            set start $finish
        }
    }

    # A chain that ended on a synchronizer's first stage would shift out a
    # value caught from the other clock. The last other flop of the same leaf
    # moves to the end, or failing that the last other flop of the segment.
    if {[string match $sync_first_pattern [[lindex $ordered end] getName]]} {
        set last_leaf [dict get $member_leaf [lindex $ordered end]]
        set moved ""
        foreach same_leaf {1 0} {
            for {set j [expr {[llength $ordered] - 1}]} {$j >= 0 && $moved eq ""} {incr j -1} {
                set inst [lindex $ordered $j]
                if {[is_lockup_latch $inst]} break
                if {![string match $sync_first_pattern [$inst getName]]
                    && (!$same_leaf || [dict get $member_leaf $inst] eq $last_leaf)} {
                    set moved $j
                }
            }
        }
        if {$moved eq ""} {
            error "scan order: chain $chain has only synchronizer first stages in its last segment"
        }
        set inst    [lindex $ordered $moved]
        set ordered [linsert [lreplace $ordered $moved $moved] end $inst]
        puts "Scan order: chain $chain ends on [$inst getName], not on a synchronizer"
    }
    dict set new_members $chain $ordered
}

# ------------------------------------------------------------------------------
# Checks of the order
# ------------------------------------------------------------------------------

# Same flops and latches, balance, chain ends
proc check_scan_order {before after} {
    global sync_first_pattern
    if {[lsort -integer [dict keys $before]] ne [lsort -integer [dict keys $after]]} {
        error "scan order: chains [dict keys $after] against [dict keys $before]"
    }
    set lengths {}
    dict for {chain members} $before {
        set new [dict get $after $chain]
        set old_segments [segments_of $members]
        set new_segments [segments_of $new]
        if {[llength $old_segments] != [llength $new_segments]} {
            error "scan order: chain $chain has [llength $new_segments] segments, [llength $old_segments] before"
        }
        foreach old $old_segments segment $new_segments {
            if {[lsort [lmap inst $old { $inst getName }]] ne [lsort [lmap inst $segment { $inst getName }]]} {
                error "scan order: chain $chain does not hold the same flops in each segment"
            }
        }
        if {[lmap inst $members { if {[is_lockup_latch $inst]} { $inst getName } else continue }]
            ne [lmap inst $new { if {[is_lockup_latch $inst]} { $inst getName } else continue }]} {
            error "scan order: chain $chain lost or moved its lockup latch"
        }
        if {[string match $sync_first_pattern [[lindex $new end] getName]]} {
            error "scan order: chain $chain ends on [[lindex $new end] getName]"
        }
        lappend lengths [llength [concat {*}$new_segments]]
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        error "scan order: chain lengths $lengths differ by more than one"
    }
    return $lengths
}

check_scan_order $chain_members $new_members

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

# The lockup latch is held from repair, so it is released for the move and
# held again.
dict for {chain members} $new_members {
    set buffer [out_buffer $chain]
    set held {}
    foreach inst [concat $members [list $buffer]] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    foreach inst $members {
        [scan_input $inst] disconnect
    }
    [$buffer findITerm A] disconnect

    set net [[[in_buffer $chain] findITerm Y] getNet]
    foreach inst $members {
        [scan_input $inst] connect $net
        set net [[scan_output $inst] getNet]
    }
    [$buffer findITerm A] connect $net

    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

# Traced order and chain nets
dict for {chain members} $new_members {
    if {[trace_chain $chain] ne $members} {
        error "scan order: chain $chain does not trace to its new order"
    }
    set nets [list [[[in_buffer $chain] findITerm Y] getNet]]
    foreach inst $members {
        lappend nets [[scan_output $inst] getNet]
    }
    foreach net $nets {
        set drivers [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]]
        set loads   [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
        if {$drivers != 1 || $loads + [llength [$net getBTerms]] < 1} {
            error "scan order: net [$net getName] has $drivers drivers and $loads loads"
        }
    }
}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan order: [$inst getName] has an open scan input"
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Crossings, and those from later to earlier leaves
proc crossings {flops} {
    global member_leaf leaf_arrival
    set count      0
    set later_fast 0
    set later_slow 0
    set previous   ""
    foreach inst $flops {
        set leaf [dict get $member_leaf $inst]
        if {$previous ne "" && $leaf ne $previous} {
            incr count
            lassign [dict get $leaf_arrival $previous] from_fast from_slow
            lassign [dict get $leaf_arrival $leaf] to_fast to_slow
            if {$from_fast > $to_fast} { incr later_fast }
            if {$from_slow > $to_slow} { incr later_slow }
        }
        set previous $leaf
    }
    list $count $later_fast $later_slow
}

# Scan wire of a chain in um
proc scan_wire {chain members} {
    global member_place
    set points [list [center_um [in_buffer $chain]]]
    foreach inst $members {
        lappend points [dict get $member_place $inst]
    }
    lappend points [center_um [out_buffer $chain]]
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set length [expr {$length + [manhattan [lindex $points [expr {$i - 1}]] [lindex $points $i]]}]
    }
    return $length
}

# Per chain, stitch order in brackets
set totals {0 0 0 0.0 0 0 0 0.0}
dict for {chain members} $new_members {
    set flops  [concat {*}[segments_of $members]]
    set leaves [llength [lsort -unique [lmap inst $flops { dict get $member_leaf $inst }]]]
    set figures {0 0 0 0.0 0 0 0 0.0}
    foreach new [segments_of $members] old [segments_of [dict get $chain_members $chain]] {
        set figures [lmap figure $figures value [list {*}[crossings $new] 0 {*}[crossings $old] 0] {
            expr {$figure + $value}
        }]
    }
    lset figures 3 [scan_wire $chain $members]
    lset figures 7 [scan_wire $chain [dict get $chain_members $chain]]
    puts [format "Scan order: chain %2d %-19s %4d flops %3d leaves %3d crossings, %3d later to earlier at FF, %3d at SS, %6.0f um (stitch %4d, %4d, %4d, %6.0f um)" \
              $chain [dict get $chain_clocks $chain] [llength $flops] $leaves {*}$figures]
    set totals [lmap total $totals figure $figures { expr {$total + $figure} }]
}
puts [format "Scan order: all chains %4d crossings, %4d later to earlier at FF, %4d at SS, %6.0f um (stitch %4d, %4d, %4d, %6.0f um)" \
          {*}$totals]

# Lockup latch arrivals
dict for {chain members} $new_members {
    foreach inst $members {
        if {![is_lockup_latch $inst]} continue
        set feeder [lindex $members [expr {[lsearch -exact $members $inst] - 1}]]
        set latch_fast [lindex [rise_arrival [$inst findITerm CLK] func_fast] 1]
        puts [format "Scan order: %s at %.1f ps at FF, fed from %s at %.1f ps" [$inst getName] $latch_fast \
                  [$feeder getName] [lindex [dict get $leaf_arrival [dict get $member_leaf $feeder]] 0]]
    }
}

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------

# Stitch stage's format, for the scan checks
set channel [open $stage_dir/chains.txt w]
puts $channel "# Every flop's QN drives the next SI, so the shifted value inverts at each flop,"
puts $channel "# and scan_out is the last flop's QN through a buffer. Each chain keeps its"
puts $channel "# stitch members and runs from its latest clock leaf to its earliest."
dict for {chain members} $new_members {
    puts $channel "chain $chain [dict get $chain_clocks $chain] [join [lmap inst [concat {*}[segments_of $members]] { plain_name $inst }]]"
}
close $channel
