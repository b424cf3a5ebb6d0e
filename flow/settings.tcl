# ==============================================================================
# settings.tcl : layout settings by stage
# ==============================================================================

set design_top   breccia_ibr
set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sdc_func     $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [lmap vt {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef }]
set sram_masters  {fakeram7_64x256 fakeram7_64x28 fakeram_32x46}
set macro_lefs    [lmap master $sram_masters { string cat $platform_dir/lef/ $master .lef }]
set slow_libs     {}
foreach vt {R L SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend slow_libs [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
    }
}
set fast_libs     [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set macro_libs    [lmap master $sram_masters { string cat $platform_dir/lib/NLDM/ $master .lib }]
lappend slow_libs {*}$macro_libs

set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*
                   ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
# Delay cells, let in for hold repair alone: one HB4xp67 gives about the
# delay of three BUFx2 at FF in the area of one BUFx4.
set hold_cells    {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set die_width          410.94       ;# frozen outline, width twice the height
set die_height         205.47       ;# 761 rows
set core_margin        2.16         ;# eight rows, 40 sites
set start_utilization  0.46         ;# the specification's, judged on the outline
set row_height         0.270
set site_width         0.054

# Keep-out of the top's process and thermal monitor, as fractions of the die
set keepout_side       0.2          ;# of the height
set keepout_center_x   0.4          ;# of the width, from the west edge
set keepout_center_y   0.5          ;# of the height
set keepout_layers     {M1 M2 M3 M4 M5 M6 M7}

# Macro groups: master, then a pattern on the instance path
set tag_master         fakeram7_64x256
set tag_pattern        {*u_xlate*}
set bank_master        fakeram7_64x256
set bank_pattern       {*u_reasm*}
set bank_regexp        {u_bank(\d+)_(lo|hi)}
set replay_master      fakeram_32x46
set replay_pattern     {*u_replay*}
set header_master      fakeram7_64x28
set header_pattern     {*u_cpl*}

# Reassembly buffer, 4 by 4 at the east edge
set bank_channel       24.0         ;# between the two columns of a channel
set bank_column_gap    4.0          ;# between the backs of channels A and B
set return_strip       16.0         ;# return register strip at the east edge
set bank_row_gap       1.08

# Translation cache, 2 by 2 in the north-west
set tag_west_offset    40.0         ;# intake strip along the west edge
set tag_channel        20.0
set tag_row_gap        1.08

set macro_halo         2.0          ;# rows kept off every macro edge
set macro_y_grid       0.048        ;# M4 track pitch, so that SRAM pins lie on track

# ------------------------------------------------------------------------------
# Rules of the yield team
# ------------------------------------------------------------------------------

set reserved_layer     M7
set reserved_period    4            ;# every fourth track
set reserved_first     0            ;# index of the first reserved track
set padding_sites      1
set clock_layers       M5-M7
set signal_layers      M2-M7
set routing_top_layer  M7
set supply_layers      {M8 M9}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set side_layers        {M4 M6}      ;# west and east
set end_layers         {M5 M7}      ;# north and south
set pcie_hdr_share     [expr {1.0 / 3.0}]   ;# north third of the west edge
set fab_req_share      0.15                 ;# north part of the east edge
set walker_pin_span    24.0                 ;# um of the north edge for the link
set south_pin_span     40.0                 ;# um of the south edge for clock, reset and scan
set pin_edge_margin    4.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set m9_width           0.16
set m9_pitch           5.12         ;# twenty reserved periods
set macro_m5_width     0.120
set macro_m5_pitch     6.144        ;# eight M5 by M7 periods
set macro_m8_width     0.400
set macro_m8_pitch     10.8
set macro_pin_gap      2.0          ;# um from the pin edge to the nearest M5 strap
set small_macro_area   100.0        ;# um2, the replay payload and header store macros
# The M5 to M8 stack under an M8 strap leaves an M6 pad 26 nm shorter than
# the strap is wide, and M6.W.2 caps an M6 shape at 640 nm across its
# direction: no M8 strap over a macro is wider than 0.666 um. A small macro
# as tall as small_m8_low_height or more takes four pairs of straps instead
# of two.
set small_m8_width     0.6
set small_m8_pairs     4            ;# strap pairs on the macro's height
set small_m8_low_width 0.5          ;# on macros under small_m8_low_height
set small_m8_low_height 8.0
set stack_m6_inset     0.026        ;# um between the M8 strap's width and the stack's M6 pad
set m6_max_width       0.640        ;# M6.W.2
set m5_m7_period       0.768        ;# common pitch of M5 and the reserved M7 tracks
set m8_m9_cut_pitch    0.114
set m6_m7_cut_pitch    {0.34 0.08}
# The grid's short via pads (short_pads.tcl): an edge of 36 nm or less wants
# 25 nm from a longer one (M3.S.2), and the router keeps 18 nm.
set pad_keepout_layers {M3}
set pad_short_edge     0.036        ;# um, the longest edge that counts as short
set pad_min_edge       0.040        ;# um across a patched pad, which has no short edge
set pad_keepout        0.007        ;# um beyond a pad's long sides, 25 nm less the router's 18 nm

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_enable_port   scan_en
set reset_sync_pattern {*_reset_*sync.*}   ;# flops of the reset synchronizers
set scan_swaps         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density      0.60
set setup_margin       0                 ;# ps kept beyond the SDC's uncertainty
set clock_wire_layer   M5
set worst_path_count   10

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set scan_chains        16
set scan_in_port       scan_in
set scan_out_port      scan_out
set scan_columns       5            ;# regions of the core_clk chains, one chain each
set scan_rows          3
set scan_stripe        4.32         ;# um, sixteen rows to a pass of the serpentine
set sync_first_pattern {*_sync.first_q*}
set lockup_master      DLLx1_ASAP7_75t_R
set scan_buffer        BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_buffers      {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx24_ASAP7_75t_SL
set clock_max_skew     30           ;# ps of the 80 allowed, the rest left to routing
set port_tap_skew      10           ;# ps, the builder's skew below the capture and launch taps
set sram_early         53           ;# ps at SS, the tree's aim for the SRAM clock lead
set sram_sample        40           ;# feeding registers timed per SRAM
set west_port_strip    30.0         ;# um of the west edge that makes the west port region
set clone_gate_size    128          ;# registers of one clock gate copy at most
set clone_gate_span    60.0         ;# um that one copy's registers span at most
set spine_buffer       BUFx16f_ASAP7_75t_SL
set spine_stage_length 80.0         ;# um of wire a spine stage or a tap drives at most
set tap_buffer         BUFx16f_ASAP7_75t_SL
set tap_delay_buffer   BUFx4_ASAP7_75t_SL
set tap_delay_sizes    {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tap_sizes          {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tap_min_sinks      8            ;# registers that make a tap of their own
set tap_tolerance      8            ;# ps a tap may lie before the latest, placement estimates at SS
set port_register_aim  15           ;# ps before the mean for capture, after it for launch registers
set cts_setup_margin   10           ;# ps kept for the routed wires
set cts_hold_margin    5
set sram_clock_buffer  BUFx8_ASAP7_75t_SL
set clock_pair_distance 3.0         ;# um, a buffer's one buffer load put against it
set clock_pair_rows     2            ;# rows searched each way for a gate and its buffer
set clock_pair_reach    6.0          ;# um searched along each row

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_adjustment   0.05         ;# share of M2 to M7 held back from global routing
set route_setup_stop   150          ;# ps of setup miss at global route that stops the stage
set route_setup_margin 5            ;# ps
set route_hold_margin  2
set route_threads      8
set pin_access_um      0.5          ;# um of clock wire below M5 counted as pin access as the manufacturability script counts it (Integration Notes, section 7.1)
set trunk_rounds       3            ;# rounds of the trunk stage at most
set trunk_full_route_nets 5         ;# trunk nets that one full route at M5 takes on
set route_time_limit   1500         ;# s of detailed routing
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set rcx_rules          $platform_dir/rcx_patterns.rules
set clock_strip_half_width 0.6     ;# um each side of the core_clk pin kept clear below M5

# ------------------------------------------------------------------------------
# ECO on the routed block
# ------------------------------------------------------------------------------

set eco_setup_margin   0            ;# ps
set eco_hold_margin    4            ;# ps, sign-off read register paths up to 1.6 ps tighter than the ECO rounds
set eco_input_hold_lead 20          ;# ps more on input ports, over the 18 ps by which sign-off at FF read less
set eco_time_limit     1200         ;# s of detailed routing
set sram_clock_sizes   {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL
                        BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                        BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set sram_fast_floor    14           ;# ps at FF, 4 over the uniform 10 ps bound that preceded the per-macro bounds
set sram_slow_ceiling  200          ;# ps at SS, 40 under the bound

# ------------------------------------------------------------------------------
# Options of the layout tool
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. tools layout_options.tcl]
