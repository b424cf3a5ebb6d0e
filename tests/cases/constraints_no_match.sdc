# ==============================================================================
# constraints_no_match.sdc : functional constraints plus a stale exception
# ==============================================================================

source constraints/breccia_ibr_func.sdc

# Names a register that the design does not have.
set_false_path -hold -to [get_cells -hierarchical {*no_such_register*}]
