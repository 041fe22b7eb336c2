# ===========================================================================
# pdvc22_held.toml : release 2.2 routed onto held pin contacts
# ===========================================================================

include = ["signoff/pdvc.limits.toml", "signoff/pdvc_block.toml"]
name    = "pdvc22_held"
design  = "eco/settle_single.json"

[files]
synth = "build/pdvc22/synth/pdvc.v"
def   = "build/pdvc22_held/final/pdvc.def"
gds   = "build/pdvc22_held/final/pdvc.gds"

# ---------------------------------------------------------------------------
# Metal-only change on release 2.1
# ---------------------------------------------------------------------------

# Release 2.2 is release 2.1's final layout with spare cells wired in. Every
# cell, its place, the fill, the taps, the pins and the clock tree stay as
# release 2.1 built them, and only wires and vias of met1 to met4 change.
[frozen]
start  = "build/pdvc/final/pdvc.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["li1", "mcon", "via4", "met5"]
reason = "Release 2.2 changes the settle's grading on release 2.1's committed base layers, from its spare cells, on met1 to met4 and their vias alone."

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
# Power goals of release 2.0 and margins of release 2.1, kept
# ---------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 129.8

[[goal]]
figure = "cells_and_tree_power_mw"
value  = "power_mw - macro_power_mw"
max    = 57.3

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

[[goal]]
figure = "clock_skew_ns"
max    = 0.50

# ---------------------------------------------------------------------------
# Faults of the change
# ---------------------------------------------------------------------------

# Each edits the change's RTL patch, and the patched copy is made again
[[fault]]
patch = "tests/faults/settle_no_raise.patch"
build = "make change-source"
fails = "bench"

[[fault]]
patch = "tests/faults/settle_raise_always.patch"
build = "make change-source"
fails = "bench"

[[fault]]
patch = "tests/faults/settle_grade2_only.patch"
build = "make change-source"
fails = "bench"
