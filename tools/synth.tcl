# ==============================================================================
# synth.tcl : gatesyn synthesis of breccia_ibr
# ==============================================================================

set top       $::env(DESIGN_TOP)
set file_list $::env(RTL_FILE_LIST)
set sdc_file  $::env(SDC_FUNC)
set out_dir   $::env(SYNTH_DIR)
set platform  $::env(PLATFORM_DIR)

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Cells at the slow corner in three thresholds, then the macros. The first file
# sets the units (ps, fF), and the macros' own ns and pF are converted.
foreach vt {L R SL} {
    foreach group {AO_ INVBUF_ OA_ SEQ_ SIMPLE_} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_*.lib*] 0]
    }
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeram_32x46} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeram_32x46} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Small drives and the kit's congestion list stay barred, as in the kit's
# flow. DFFHQx4 has no scan twin, scan flops come in by swap after the
# floorplan, and latches only with the chains. ICGx1 stays usable because the
# clock-gate wrapper instantiates it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# One source a line; '//' and '#' start comments, +incdir+ names include folders.
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    regsub {(//|#).*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        foreach part [split [string trimright $folder +] +] { lappend includes $part }
        continue
    }
    if {![file exists $line] && [file exists [file join $list_dir $line]]} {
        set line [file join $list_dir $line]
    }
    lappend sources $line
}
close $channel

set rtl_options [list -top $top]
foreach folder $includes {
    lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$sources

# Registers pair by name with the RTL and store its polarity, so the
# equivalence check and the reset check can follow each one. Choices whose
# arms agree keep that value while their select is still unknown after reset,
# as in the RTL, for the four-state simulation of the netlist.
set_design_rules -same_polarity -needed_arms

# Tracker and walk table are register arrays by design, above the 4096-bit default.
set_memory_limit 65536
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cell_usage.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/checks.rpt
report_check_types             > $out_dir/check_types.rpt
report_self_check              > $out_dir/self_check.rpt
write_register_record -flat    $out_dir/registers.tsv
write_netlist -flat $out_dir/synth.v
