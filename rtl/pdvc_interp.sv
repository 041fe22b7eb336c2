// ============================================================================
// pdvc_interp.sv : pilot phase window and track interpolation
// ============================================================================

module pdvc_interp #(
  parameter int POINTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        new_valid,
  input  logic [15:0] new_phase,
  input  logic        new_ok,
  input  logic        shift,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]  ipos,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        coef_we,
  input  logic [7:0]  coef_addr,
  input  logic [13:0] coef_wdata,
  output logic [13:0] coef_rdata,
  output logic [15:0] theta,
  output logic        theta_inc
);

  localparam int SPAN       = 128 / POINTS;
  localparam int POINT_BITS = $clog2(POINTS);

  // ==========================================================================
  // Coefficient table
  // ==========================================================================

  // linear interpolation between the two pilot groups around the interval
  function automatic logic signed [13:0] linear_coef(input int point, input int tap);
    int late;
    late = 32 * point * SPAN + 16 * SPAN - 64;
    case (tap)
      1:       return 14'(4096 - late);
      2:       return 14'(late);
      default: return 14'sd0;
    endcase
  endfunction

  logic signed [13:0] coef [POINTS][4];

  for (genvar p = 0; p < POINTS; p++) begin : g_point
    for (genvar j = 0; j < 4; j++) begin : g_tap
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          coef[p][j] <= linear_coef(p, j);
        end else if (coef_we && coef_addr == 8'(4 * p + j)) begin
          coef[p][j] <= coef_wdata;
        end
      end
    end
  end

  // addresses beyond the table read 0
  if (POINTS < 64) begin : g_read_partial
    assign coef_rdata = (coef_addr[7:POINT_BITS+2] == '0) ? coef[coef_addr[POINT_BITS+1:2]][coef_addr[1:0]] : 14'd0;
  end else begin : g_read_full
    assign coef_rdata = coef[coef_addr[7:2]][coef_addr[1:0]];
  end

  // ==========================================================================
  // Newest phase and window
  // ==========================================================================

  logic [15:0] newest;
  logic        newest_ok;
  logic [15:0] window [4];
  logic [3:0]  window_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest    <= '0;
      newest_ok <= 1'b0;
    end else if (new_valid) begin
      newest    <= new_phase;
      newest_ok <= new_ok;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 4; j++) begin
        window[j] <= '0;
      end
      window_ok <= '0;
    end else if (shift) begin
      window[0] <= window[1];
      window[1] <= window[2];
      window[2] <= window[3];
      window[3] <= newest;
      window_ok <= {newest_ok, window_ok[3:1]};
    end
  end

  // ==========================================================================
  // I1: differences and coefficients
  // ==========================================================================

  logic [POINT_BITS-1:0] point;
  logic [15:0]           near;
  logic signed [15:0]    difference_i1 [4];
  logic signed [13:0]    coef_i1 [4];
  logic [15:0]           near_i1;

  assign point = ipos[6 -: POINT_BITS];
  assign near  = ipos[6] ? window[2] : window[1];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      difference_i1[j] <= window[j] - near;
      coef_i1[j]       <= coef[point][j];
    end
    near_i1 <= near;
  end

  // ==========================================================================
  // I2: products
  // ==========================================================================

  logic signed [29:0] product_i2 [4];
  logic [15:0]        near_i2;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      product_i2[j] <= coef_i1[j] * difference_i1[j];
    end
    near_i2 <= near_i1;
  end

  // ==========================================================================
  // I3: track register
  // ==========================================================================

  // only the low 16 bits of the rounded sum reach theta
  function automatic logic [15:0] track(input logic [15:0] base, input logic signed [31:0] sum);
    return base + 16'((sum + 32'sd2048) >>> 12);
  endfunction

  always_ff @(posedge clk) begin
    theta <= track(near_i2, 32'(product_i2[0]) + 32'(product_i2[1]) + 32'(product_i2[2]) + 32'(product_i2[3]));
  end

  // ==========================================================================
  // Include bit
  // ==========================================================================

  logic inc_i1;
  logic inc_i2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_i1    <= 1'b0;
      inc_i2    <= 1'b0;
      theta_inc <= 1'b0;
    end else begin
      inc_i1    <= &window_ok;
      inc_i2    <= inc_i1;
      theta_inc <= inc_i2;
    end
  end

endmodule
