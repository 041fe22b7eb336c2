# ===========================================================================
# pdvc.toml : sign-off configuration of release 2.0
# ===========================================================================

include = ["signoff/pdvc.limits.toml", "signoff/pdvc_block.toml"]
design  = "design.json"

[files]
synth = "build/pdvc/synth/pdvc.v"
def   = "build/pdvc/final/pdvc.def"
gds   = "build/pdvc/final/pdvc.gds"

# ---------------------------------------------------------------------------
# Power goals of release 2.0
# ---------------------------------------------------------------------------

# Release 1.1 drew 152.4 mW at tt on the workload, 83.2 mW of it in cells
# and clock tree. The power study of release 2.0 (run 19, runs directory)
# predicts 123.7 mW and 54.5 mW with the clock gates; each goal is that
# prediction plus 5 %, which is tighter than the 135 mW and 66 mW of the
# release's targets.
[[goal]]
figure = "power_mw"
max    = 129.8

[[goal]]
figure = "cells_and_tree_power_mw"
value  = "power_mw - macro_power_mw"
max    = 57.3
