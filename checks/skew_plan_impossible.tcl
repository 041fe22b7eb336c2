# ===========================================================================
# skew_plan_impossible.tcl : skew plan that no tree meets, for the check
# ===========================================================================

# The clock check must fail on this plan: +2.0 ns on every SRAM pin lies
# far outside the 0.15 ns tolerance of the offsets that the tree achieves.
set skew_plan_macros {
    {master                              clock_pin  data_pins  offset  tolerance}
    {sky130_sram_1kbyte_1rw1r_32x256_8   clk0       dout0*     2.00    0.15}
}

set skew_plan_aim 0.075

set skew_plan_registers {
    {registers                           reference  offset  tolerance}
}
