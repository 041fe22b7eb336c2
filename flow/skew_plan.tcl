# ===========================================================================
# skew_plan.tcl : planned clock offsets of the symbol clock
# ===========================================================================

# Offsets are late arrival at the slow corner, in ns, against the mean
# arrival of the reference registers. The first row of each table names
# its columns.

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The reference registers are the flops that the data pins of each macro
# reach before any other register.
set skew_plan_macros {
    {master                              clock_pin  data_pins  offset  tolerance}
    {sky130_sram_1kbyte_1rw1r_32x256_8   clk0       dout0*     0.25    0.15}
}

# The flow aims each offset within half its tolerance, so that later
# repair and routing cannot push it out.
set skew_plan_aim 0.075

# ---------------------------------------------------------------------------
# Loop registers
# ---------------------------------------------------------------------------

# Registers and reference registers are instance name patterns.
set skew_plan_registers {
    {registers                           reference  offset  tolerance}
}
