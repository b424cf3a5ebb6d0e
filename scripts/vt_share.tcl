# ==============================================================================
# vt_share.tcl : threshold-voltage shares of the placed cells
# ==============================================================================

# openroad -exit scripts/vt_share.tcl, with CHECK_DB naming a DEF (or an ODB
# that OpenROAD wrote). Exits 1 on a miss and 2 when it cannot run.

set slvt_limit_pct 35.0

if {[catch {
    foreach name {CHECK_DB FLOW_DIR PLATFORM_DIR SDC_FUNC} {
        if {![info exists ::env($name)]} { error "$name is not set" }
    }
    if {![file isfile $::env(CHECK_DB)]} { error "$::env(CHECK_DB) is missing" }
    source [file join [file dirname [info script]] .. flow settings.tcl]
    if {[file extension $::env(CHECK_DB)] eq ".odb"} {
        read_db $::env(CHECK_DB)
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $::env(CHECK_DB)
    }
    set block [ord::get_db_block]
} message]} {
    puts "vt_share: FAIL cannot run: $message"
    exit 2
}

# A crash part way is a failure to run, not a pass.
if {[catch {

# ------------------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------------------

# Fill, tap and decap cells are left out by their LEF class, and every other
# standard cell must name its flavour.
set physical_only {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                   ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set count {R 0 L 0 SL 0}
set unplaced  0
set unknown   {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isFiller]} continue
    if {[$master getType] in $physical_only} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    incr count($flavour)
}

set total [expr {$count(R) + $count(L) + $count(SL)}]
if {[llength $unknown] > 0} {
    puts "vt_share: FAIL cannot run: no flavour in the names of [lsort -unique $unknown]"
    exit 2
}
if {$unplaced > 0} {
    puts "vt_share: FAIL cannot run: $unplaced standard cells are not placed"
    exit 2
}
if {$total == 0} {
    puts "vt_share: FAIL cannot run: no placed standard cell in $::env(CHECK_DB)"
    exit 2
}

# ------------------------------------------------------------------------------
# Result lines
# ------------------------------------------------------------------------------

proc share {flavour} {
    global count total
    expr {100.0 * $count($flavour) / $total}
}

set verdict [expr {[share SL] <= $slvt_limit_pct ? "PASS" : "FAIL"}]
puts [format "vt_share: %s SLVT %5.1f%% %6d of %d cells, limit %.0f%%" \
          $verdict [share SL] $count(SL) $total $slvt_limit_pct]
puts [format "vt_share: INFO LVT  %5.1f%% %6d of %d cells" [share L] $count(L) $total]
puts [format "vt_share: INFO RVT  %5.1f%% %6d of %d cells" [share R] $count(R) $total]

} message]} {
    puts "vt_share: FAIL cannot run: $message"
    exit 2
}

exit [expr {$verdict eq "PASS" ? 0 : 1}]
