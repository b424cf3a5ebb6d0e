# ==============================================================================
# breccia_ibr.toml : sign-off configuration of the Breccia-IBR block
# ==============================================================================

include = ["signoff/breccia_ibr.limits.toml", "signoff/breccia_ibr_common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/final/final.def"
gds   = "build/flow/final/final.gds"
