# ==============================================================================
# breccia_ibr_common.sdc : clocks, port budgets and crossings
# ==============================================================================

# Sourced by the mode files after the periods, the port budgets (input and
# output delay by interface) and the case analysis are set. Times in ps,
# capacitance in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name walker_clk -period $walker_period [get_ports walker_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks walker_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk walker_clk}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the margin.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl

# Input hold
# The ECO stages set input_hold_lead, so that hold repair pads every input
# port path by that much more than the layout's own timing asks. On input
# ports that timing has read up to 18 ps more hold slack at FF than
# sign-off, which times each corner alone against its own reference
# register. Sign-off reads these constraints without it.
set input_hold 0
if {[info exists ::input_hold_lead]} {
    set input_hold [expr {-$::input_hold_lead}]
}

# ------------------------------------------------------------------------------
# West edge, PCIe controller (core_clk)
# ------------------------------------------------------------------------------

set pcie_inputs  [get_ports {pcie_hdr_valid pcie_hdr_data[*] pcie_cpl_ready}]
set pcie_outputs [get_ports {pcie_hdr_ready pcie_cpl_valid pcie_cpl_sop pcie_cpl_eop
                             pcie_cpl_hdr[*] pcie_cpl_data[*] pcie_cpl_dw_en[*]}]

set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max [lindex $budget(pcie) 0] $pcie_inputs
set_input_delay  {*}$core_outside -min $input_hold              $pcie_inputs
set_output_delay {*}$core_outside -max [lindex $budget(pcie) 1] $pcie_outputs
set_output_delay {*}$core_outside -min 0                        $pcie_outputs

# ------------------------------------------------------------------------------
# East edge, coherent fabric (core_clk)
# ------------------------------------------------------------------------------

set fabric_inputs  [get_ports {fab_req_ready fab_rsp_valid fab_rsp_err fab_rsp_slot[*] fab_rsp_data[*]}]
set fabric_outputs [get_ports {fab_req_valid fab_req_addr[*] fab_req_slot[*] fab_rsp_credit}]

set_input_delay  {*}$core_outside -max [lindex $budget(fabric) 0] $fabric_inputs
set_input_delay  {*}$core_outside -min $input_hold                $fabric_inputs
set_output_delay {*}$core_outside -max [lindex $budget(fabric) 1] $fabric_outputs
set_output_delay {*}$core_outside -min 0                          $fabric_outputs

# ------------------------------------------------------------------------------
# North edge, walker link (walker_clk)
# ------------------------------------------------------------------------------

set walker_inputs  [get_ports {wlk_req_ready wlk_rsp_valid wlk_rsp_last wlk_rsp_data[*]}]
set walker_outputs [get_ports {wlk_req_valid wlk_req_last wlk_req_data[*] wlk_rsp_ready}]

set walker_outside [at_mean_arrival walker_clk]
set_input_delay  {*}$walker_outside -max [lindex $budget(walker) 0] $walker_inputs
set_input_delay  {*}$walker_outside -min $input_hold                $walker_inputs
set_output_delay {*}$walker_outside -max [lindex $budget(walker) 1] $walker_outputs
set_output_delay {*}$walker_outside -min 0                          $walker_outputs

# ------------------------------------------------------------------------------
# South edge, scan (core_clk, and walker_clk for the head of chain 15)
# ------------------------------------------------------------------------------

# Chain 15 starts on the walker_clk flops and ends on core_clk, so its scan
# input is timed against walker_clk and every scan output against core_clk.
set scan_core_inputs   [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { string cat scan_in\[ $chain \] }]]
set scan_walker_inputs [get_ports {scan_in[15]}]

set_input_delay  {*}$core_outside   -max [lindex $budget(scan) 0]        $scan_core_inputs
set_input_delay  {*}$core_outside   -min $input_hold                     $scan_core_inputs
set_input_delay  {*}$walker_outside -max [lindex $budget(scan_walker) 0] $scan_walker_inputs
set_input_delay  {*}$walker_outside -min $input_hold                     $scan_walker_inputs
set_output_delay {*}$core_outside   -max [lindex $budget(scan) 1]        [get_ports scan_out[*]]
set_output_delay {*}$core_outside   -min 0                               [get_ports scan_out[*]]

# ------------------------------------------------------------------------------
# Walker link crossing
# ------------------------------------------------------------------------------

# Register groups of the two FIFOs of the walker link, by instance path
set fifo_pointers   [get_cells -hierarchical {*_fifo.write_gray_q* *_fifo.read_gray_q*}]
set fifo_entries    [get_cells -hierarchical {*_fifo.g_entry*entry_q*}]

# The exceptions end on the data pins of the synchronizers' first stages and of
# the head registers, never on a register as a whole: a register given to -to
# covers its scan input too, and the scan stitch joins pointer registers to
# first stages, and entries to heads, within one clock. Those scan connections
# keep their setup and hold checks.
set fifo_sync_first [get_pins -hierarchical {*_fifo.u_*_sync.first_q*/D}]
set fifo_heads      [get_pins -hierarchical {*_fifo.read_data*/D}]

# Gray pointers cross only into a synchronizer's first stage. The bound of one
# core_clk period, clock latency aside, keeps every bit of a pointer within one
# cycle of the others.
set_max_delay 1111 -ignore_clock_latency -from $fifo_pointers -to $fifo_sync_first
# An entry is copied into the head register of the read side only after its
# pointer has passed the synchronizer, so it must settle within the same bound.
set_max_delay 1111 -ignore_clock_latency -from $fifo_entries -to $fifo_heads

# A crossing has no fixed phase, so hold is settled by the synchronizer and the
# pointer order, not by the timer.
set_false_path -hold -from $fifo_pointers -to $fifo_sync_first
# As above, for the entries read by the head register.
set_false_path -hold -from $fifo_entries -to $fifo_heads
