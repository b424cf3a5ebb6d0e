# ==============================================================================
# breccia_ibr.toml : sign-off configuration of the Breccia-IBR block
# ==============================================================================

include = "signoff/breccia_ibr.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/final/final.def"
gds   = "build/flow/final/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/breccia_ibr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/breccia_ibr_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------------------

# Neighbour blocks drive and load every port alike
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Tester budgets in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Macros without a kit model
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["sim/macros/fakeram_32x46.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted in the layout, after synthesis"
