# ==============================================================================
# clock_skew_unbalanced.sdc : constraints of the unbalanced clock tree case
# ==============================================================================

create_clock -name core_clk -period 1111.1 [get_ports core_clk]
set_input_delay  500 -clock core_clk [get_ports data_in]
set_output_delay 450 -clock core_clk [get_ports data_out]
