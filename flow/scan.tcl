# ==============================================================================
# scan.tcl : scan flops in place of the plain flops
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set stage_dir $flow_dir/scan
file mkdir $stage_dir

read_db $flow_dir/pins/pins.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "scan: no net $scan_enable_port"
}

# Each plain flop takes the scan flop of its drive and threshold, whose D, CLK
# and QN are the same pins. SE joins the scan enable now. The reset
# synchronizers keep their flops, as shifting through them would reset the
# block.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> cell vt]} continue
    if {![dict exists $scan_swaps $cell]} continue
    if {[string match $reset_sync_pattern [$inst getName]]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster [dict get $scan_swaps $cell]_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: no [dict get $scan_swaps $cell]_ASAP7_75t_$vt for [$inst getName]"
    }

    # The masters differ in their pins, so the scan flop is a new instance
    # under the old name, wired pin by pin.
    set name [$inst getName]
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    odb::dbInst_destroy $inst
    [$scan_inst findITerm SE] connect $scan_enable

    # Until the chains are stitched, SI reads the flop's own QN, so that the
    # pin is timed and needs no tie net across the block.
    set output [[$scan_inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        [$scan_inst findITerm SI] connect $output
    }
    incr swapped
}
puts "Scan: $swapped flops swapped, $kept reset synchronizer flops kept"

# No plain flop with a scan twin may be left outside the reset synchronizers.
foreach inst [$block getInsts] {
    if {[regexp {^(DFFHQNx[0-9])_} [[$inst getMaster] getName]] && ![string match $reset_sync_pattern [$inst getName]]} {
        error "scan: [$inst getName] is still [[$inst getMaster] getName]"
    }
}

write_db  $stage_dir/scan.odb
write_def $stage_dir/scan.def
