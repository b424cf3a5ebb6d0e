# ==============================================================================
# breccia_ibr_eco1.toml : sign-off configuration of ECO 1
# ==============================================================================

include = ["signoff/breccia_ibr.limits.toml", "signoff/breccia_ibr_common.toml"]
design  = "eco/design.json"
patience = 3

# The patched copy resynthesized is the reference of the equivalence check,
# and the ECO stage's database is the layout.
[files]
synth = "build/eco1/flow/synth/synth.v"
def   = "build/eco1/flow/final/final.def"
gds   = "build/eco1/flow/final/final.gds"

# ------------------------------------------------------------------------------
# Frozen release 1.3
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_intake.completer_id_q*", "u_cpl.u_align.pcie_cpl_hdr*_12*"]
reason = "the sixteen completer_id registers are new sinks of the configuration gate and its copy, and the constant drivers of the sixteen completer ID header bits are freed by the change"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 200

# The change frees the sixteen TIELOx1 cells that held DW1[31:16] of the
# output header at 0, one for each of u_cpl.u_align.pcie_cpl_hdr[48] to [63]
# and named after it with a number, and nothing else. The ECO stage lists
# them in its changes.rpt.
[[goal]]
figure = "cells_removed"
max    = 16

[[goal]]
figure = "nets_rerouted"
