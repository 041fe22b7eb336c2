# ===========================================================================
# pdvc24.toml : sign-off configuration of release 2.4
# ===========================================================================

include = ["signoff/pdvc.limits.toml", "signoff/pdvc_block.toml"]
name    = "pdvc24"
design  = "design.json"

[files]
synth = "build/pdvc24/synth/pdvc.v"
def   = "build/pdvc24/final/pdvc.def"
gds   = "build/pdvc24/final/pdvc.gds"

# ---------------------------------------------------------------------------
# Power goals of release 2.0, kept by release 2.4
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

# ---------------------------------------------------------------------------
# Margins of release 2.1, kept by release 2.4
# ---------------------------------------------------------------------------

# A metal-only change that uses the spare cells can only add wire, so the
# release keeps setup and hold margin in both modes and 0.1 ns of the
# specification's 0.6 ns of unscheduled skew. The clock check holds its own
# measure of that skew to 0.5 ns as well.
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
