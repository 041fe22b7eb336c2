// ============================================================================
// pdvc_sram.sv : delay line bank on one SRAM macro
// ============================================================================

module pdvc_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb,
  input  logic        web,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] unused_read_data;

  // Shift scrambles the bank registers, so scan_en holds the macro idle
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (csb | scan_en),
    .web0   (web),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'h00),
    .dout1  (unused_read_data)
  );

endmodule
