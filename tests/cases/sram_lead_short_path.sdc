# ==============================================================================
# sram_lead_short_path.sdc : constraints of the short SRAM input case
# ==============================================================================

create_clock -name core_clk -period 1111.1 [get_ports core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_input_delay  500 -clock core_clk [get_ports data_in]
set_output_delay 450 -clock core_clk [get_ports data_out]
