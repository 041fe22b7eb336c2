// ============================================================================
// pdvc_derot.sv : branch gain, phase track removal and rotation
// ============================================================================

module pdvc_derot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  input  logic [6:0]         x_agc,
  input  logic [15:0]        theta,
  input  logic               theta_inc,
  input  logic [15:0]        cpe,
  output logic signed [12:0] y_i,
  output logic signed [12:0] y_q,
  output logic               y_inc,
  output logic               y_inc_next
);

  // ==========================================================================
  // Common-phase broadcast (C7)
  // ==========================================================================

  logic [15:0] broadcast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= '0;
    end else begin
      broadcast <= cpe;
    end
  end

  // ==========================================================================
  // Include bit pipeline
  // ==========================================================================

  logic inc_r1;
  logic inc_r2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_r1     <= 1'b0;
      inc_r2     <= 1'b0;
      y_inc_next <= 1'b0;
      y_inc      <= 1'b0;
    end else begin
      inc_r1     <= theta_inc;
      inc_r2     <= inc_r1;
      y_inc_next <= inc_r2;
      y_inc      <= y_inc_next;
    end
  end

  // ==========================================================================
  // R1: phase sum and gain
  // ==========================================================================

  function automatic logic signed [12:0] scale(input logic signed [11:0] value, input logic [6:0] agc);
    logic signed [19:0] product;
    product = value * signed'({1'b0, agc}) + 20'sd32;
    return 13'(product >>> 6);
  endfunction

  logic [15:0]        phi;
  logic signed [12:0] xs_i_r1;
  logic signed [12:0] xs_q_r1;

  always_ff @(posedge clk) begin
    phi     <= theta + broadcast;
    xs_i_r1 <= scale(x_i, x_agc);
    xs_q_r1 <= scale(x_q, x_agc);
  end

  // ==========================================================================
  // R2: sine and cosine
  // ==========================================================================

  logic signed [13:0] sin_table;
  logic signed [13:0] cos_table;
  logic signed [13:0] sin_r2;
  logic signed [13:0] cos_r2;
  logic signed [12:0] xs_i_r2;
  logic signed [12:0] xs_q_r2;

  pdvc_sincos u_sincos (
    .phase     (phi),
    .sin_value (sin_table),
    .cos_value (cos_table)
  );

  always_ff @(posedge clk) begin
    sin_r2  <= sin_table;
    cos_r2  <= cos_table;
    xs_i_r2 <= xs_i_r1;
    xs_q_r2 <= xs_q_r1;
  end

  // ==========================================================================
  // R3: products
  // ==========================================================================

  logic signed [26:0] i_cos;
  logic signed [26:0] q_sin;
  logic signed [26:0] q_cos;
  logic signed [26:0] i_sin;

  always_ff @(posedge clk) begin
    i_cos <= xs_i_r2 * cos_r2;
    q_sin <= xs_q_r2 * sin_r2;
    q_cos <= xs_q_r2 * cos_r2;
    i_sin <= xs_i_r2 * sin_r2;
  end

  // ==========================================================================
  // R4: rounded, saturated sums
  // ==========================================================================

  function automatic logic signed [12:0] round_sat13(input logic signed [27:0] value);
    logic signed [27:0] rounded;
    rounded = (value + 28'sd2048) >>> 12;
    if (rounded > 28'sd4095) begin
      return 13'sd4095;
    end else if (rounded < -28'sd4096) begin
      return -13'sd4096;
    end else begin
      return rounded[12:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    y_i <= round_sat13(28'(i_cos) + 28'(q_sin));
    y_q <= round_sat13(28'(q_cos) - 28'(i_sin));
  end

endmodule
