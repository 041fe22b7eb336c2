// ============================================================================
// pdvc_icg.sv : clock gate on the kit's scan gating cell
// ============================================================================

module pdvc_icg (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
