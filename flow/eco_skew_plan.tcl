# ===========================================================================
# eco_skew_plan.tcl : skew plan of release 1.1
# ===========================================================================

source flow/skew_plan.tcl

# ---------------------------------------------------------------------------
# Loop registers
# ---------------------------------------------------------------------------

# The settle of a joining branch adds a priority multiplexer to the LMS step,
# whose inputs the weight registers take in the same cycle, and the ECO keeps
# release 1.0's weight and error registers where they were. The weight
# registers close the LMS loop and cannot take another register, so they are
# clocked late against the error registers that launch the step.
set skew_plan_registers {
    {registers                           reference           offset  tolerance}
    {u_combiner.weight*                  u_combiner.error_*  0.30    0.15}
}
