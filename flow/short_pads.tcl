# ==============================================================================
# short_pads.tcl : the supply grid's short via pads, their patches and the
#                  detailed router's keep-outs beside them
# ==============================================================================

# The grid's M2 to M9 stacks leave M3 pads 142 nm wide and 28 or 34 nm tall.
# On M1 to M3 the design rules want 25 nm between an edge of 36 nm or less
# and a longer one (M3.S.2), where the router keeps the layer's 18 nm:
#
# - A pad's short ends against a wire on the next track. The grid stage
#   patches each pad to pad_min_edge across, so that its ends are long edges
#   too, to which 18 nm is enough (M3.S.1).
# - A wire's end against a pad's long side. While the detailed router runs,
#   each patched pad gets a blockage as wide as the pad that reaches
#   pad_keepout beyond both long sides, and the router keeps 18 nm from it.
#   The blockage lies over the pad's own tracks, so no other track loses
#   room. It stands only while the detailed router runs, so that the database
#   and its DEF carry none.

# The short pads of the grid's vias on pad_keepout_layers, as a dict from
# {layer x1 y1 x2 y2} of the pad to its net's special wire. Pads at one place
# on one layer (the upper pad of one via and the lower pad of the next) give
# one pad, the box around both.
proc short_pads {} {
    global pad_keepout_layers pad_short_edge
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set short_edge [expr {round($pad_short_edge * $dbu)}]
    set pads [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$sbox getTechVia]
                }
                # The via's origin, from its placed box and its own box
                set x0 [expr {[$sbox xMin] - [[$via getBBox] xMin]}]
                set y0 [expr {[$sbox yMin] - [[$via getBBox] yMin]}]
                foreach box [$via getBoxes] {
                    set layer_name [[$box getTechLayer] getName]
                    if {$layer_name ni $pad_keepout_layers} continue
                    if {min([$box getDX], [$box getDY]) > $short_edge} continue
                    set x1 [expr {$x0 + [$box xMin]}]
                    set y1 [expr {$y0 + [$box yMin]}]
                    set x2 [expr {$x0 + [$box xMax]}]
                    set y2 [expr {$y0 + [$box yMax]}]
                    set key [list $layer_name [expr {$x1 + $x2}] [expr {$y1 + $y2}]]
                    if {[dict exists $pads $key]} {
                        lassign [dict get $pads $key] a1 b1 a2 b2
                        set x1 [expr {min($x1, $a1)}]
                        set y1 [expr {min($y1, $b1)}]
                        set x2 [expr {max($x2, $a2)}]
                        set y2 [expr {max($y2, $b2)}]
                    }
                    dict set pads $key [list $x1 $y1 $x2 $y2 $swire]
                }
            }
        }
    }
    set result [dict create]
    dict for {key value} $pads {
        dict set result [list [lindex $key 0] {*}[lrange $value 0 3]] [lindex $value 4]
    }
    return $result
}

# A pad's box patched to pad_min_edge across its short dimension, about its
# centre: {x1 y1 x2 y2}
proc patched_pad {x1 y1 x2 y2} {
    global pad_min_edge
    set edge [expr {round($pad_min_edge * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$x2 - $x1 >= $y2 - $y1} {
        set grow [expr {max(0, ($edge - ($y2 - $y1) + 1) / 2)}]
        return [list $x1 [expr {$y1 - $grow}] $x2 [expr {$y2 + $grow}]]
    }
    set grow [expr {max(0, ($edge - ($x2 - $x1) + 1) / 2)}]
    return [list [expr {$x1 - $grow}] $y1 [expr {$x2 + $grow}] $y2]
}

# The grid stage: each short pad gets a patch on its net's special wire.
proc patch_short_pads {} {
    set tech [ord::get_db_tech]
    set count 0
    dict for {pad swire} [short_pads] {
        lassign $pad layer_name x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer_name] {*}[patched_pad $x1 $y1 $x2 $y2] "STRIPE"
        incr count
    }
    return $count
}

# Adds the blockages beside the patched pads' long sides and returns them.
proc add_pad_keepouts {} {
    global pad_keepout pad_keepout_layers
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set keepout [expr {round($pad_keepout * [$block getDbUnitsPerMicron])}]
    set keepouts {}
    foreach pad [dict keys [short_pads]] {
        lassign $pad layer_name x1 y1 x2 y2
        lassign [patched_pad $x1 $y1 $x2 $y2] x1 y1 x2 y2
        if {$x2 - $x1 >= $y2 - $y1} {
            set box [list $x1 [expr {$y1 - $keepout}] $x2 [expr {$y2 + $keepout}]]
        } else {
            set box [list [expr {$x1 - $keepout}] $y1 [expr {$x2 + $keepout}] $y2]
        }
        lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box]
    }
    puts "Pad keep-outs: [llength $keepouts] blockages beside short pads on $pad_keepout_layers"
    return $keepouts
}

proc remove_pad_keepouts {keepouts} {
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
}

# The detailed router, with the blockages in place while it runs
proc detailed_route_with_keepouts {args} {
    set keepouts [add_pad_keepouts]
    set status [catch {detailed_route {*}$args} result options]
    remove_pad_keepouts $keepouts
    return -options $options $result
}
