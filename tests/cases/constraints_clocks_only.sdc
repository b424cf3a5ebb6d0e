# ==============================================================================
# constraints_clocks_only.sdc : clocks without port budgets
# ==============================================================================

create_clock -name core_clk   -period 1111.1 [get_ports core_clk]
create_clock -name walker_clk -period 1666.7 [get_ports walker_clk]
