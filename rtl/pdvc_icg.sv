// ============================================================================
// pdvc_icg.sv : clock gate on the kit's scan gating cell
// ============================================================================

module pdvc_icg #(
  parameter int DRIVE = 4
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  if (DRIVE == 2) begin : g_drive2
    sky130_fd_sc_hd__sdlclkp_2 u_cell (
      .GATE (enable),
      .SCE  (scan_en),
      .CLK  (clk),
      .GCLK (gclk)
    );
  end else begin : g_drive4
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
      .GATE (enable),
      .SCE  (scan_en),
      .CLK  (clk),
      .GCLK (gclk)
    );
  end

endmodule
