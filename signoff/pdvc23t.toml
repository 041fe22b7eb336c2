# ===========================================================================
# pdvc23t.toml : sign-off configuration of the settle change on 2.3
# ===========================================================================

include = ["signoff/pdvc.limits.toml", "signoff/pdvc_block.toml"]
name    = "pdvc23t"
design  = "eco/settle_single.json"

[files]
synth = "build/pdvc22/synth/pdvc.v"
def   = "build/pdvc23t/final/pdvc.def"

# ---------------------------------------------------------------------------
# Metal-only change on release 2.3
# ---------------------------------------------------------------------------

# The trial makes release 2.2's change on release 2.3's final layout from its
# spare cells. Every cell, its place, the fill, the taps, the pins and the
# clock tree stay as release 2.3 built them, and only wires and vias of met1
# to met4 change: each pin is reached through the contact that release 2.3
# gives it.
[frozen]
start  = "build/pdvc23/final/pdvc.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["li1", "mcon", "via4", "met5"]
reason = "The trial changes the settle's grading on release 2.3's base layers, from its spare cells, on met1 to met4 and their vias alone."

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ---------------------------------------------------------------------------
# Margins of release 2.1, kept
# ---------------------------------------------------------------------------

[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min    = 0.30

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min    = 0.30

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min    = 0.10
