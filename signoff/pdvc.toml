# ===========================================================================
# pdvc.toml : sign-off configuration of release 1.0
# ===========================================================================

include = ["signoff/pdvc.limits.toml", "signoff/pdvc_block.toml"]
design  = "design.json"

[files]
synth = "build/pdvc/synth/pdvc.v"
def   = "build/pdvc/final/pdvc.def"
gds   = "build/pdvc/final/pdvc.gds"
