# ==============================================================================
# exceptions_whole_register.sdc : crossing exceptions ending on a whole register
# ==============================================================================

create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1500 [get_ports clk_b]
set_case_analysis 1 [get_ports scan_en]
set_input_delay  200 -clock clk_a [get_ports in_a]
set_input_delay  200 -clock clk_b [get_ports in_c]
set_output_delay 200 -clock clk_a [get_ports out_b]

# B as a whole takes in its scan input too, which A drives on clk_a.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {A C}] -to [get_cells B]
set_false_path -hold -from [get_cells {A C}] -to [get_cells B]
