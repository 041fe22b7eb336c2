// ============================================================================
// pdvc_cordic.sv : pipelined vectoring CORDIC for pilot phase
// ============================================================================

module pdvc_cordic #(
  parameter int TAG_W = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [15:0] in_x,
  input  logic signed [15:0] in_y,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic [15:0]        out_angle,
  output logic [TAG_W-1:0]   out_tag
);

  localparam int STAGES = 8;

  localparam logic [15:0] ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  // index 0 is the folded input, 8 the output register
  logic               valid [0:STAGES];
  logic [TAG_W-1:0]   tag   [0:STAGES];
  logic signed [19:0] x     [0:STAGES-1];
  logic signed [19:0] y     [0:STAGES-1];
  logic [15:0]        z     [0:STAGES];

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= STAGES; k++) begin
        valid[k] <= 1'b0;
        tag[k]   <= '0;
      end
    end else begin
      valid[0] <= in_valid;
      tag[0]   <= in_tag;
      for (int k = 1; k <= STAGES; k++) begin
        valid[k] <= valid[k-1];
        tag[k]   <= tag[k-1];
      end
    end
  end

  // ==========================================================================
  // Fold into the right half-plane
  // ==========================================================================

  // Only the sign-folded inputs and the half-turn flag are stored. The
  // shift by 2 and the zero angle bits are wiring.
  logic signed [16:0] x_fold;
  logic signed [16:0] y_fold;
  logic               half_turn;
  logic               fold_clk;

  // Each stage loads only when the stage before it holds a valid vector
  pdvc_icg u_icg_fold (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    if (in_x < 0) begin
      x_fold    <= -17'(in_x);
      y_fold    <= -17'(in_y);
      half_turn <= 1'b1;
    end else begin
      x_fold    <= 17'(in_x);
      y_fold    <= 17'(in_y);
      half_turn <= 1'b0;
    end
  end

  assign x[0] = {x_fold[16], x_fold, 2'b00};
  assign y[0] = {y_fold[16], y_fold, 2'b00};
  assign z[0] = {half_turn, 15'd0};

  // ==========================================================================
  // Two vectoring iterations per register
  // ==========================================================================

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    localparam int FIRST  = 2 * k - 2;
    localparam int SECOND = 2 * k - 1;

    logic               turn_first;
    logic               turn_second;
    logic signed [19:0] y_mid;
    logic [15:0]        z_mid;
    // verilator lint_off UNUSEDSIGNAL
    logic [1:0]         stage_clk;
    // verilator lint_on UNUSEDSIGNAL

    // x and z on one gate, y on another
    pdvc_icg #(
      .DRIVE (k < STAGES ? 4 : 2)
    ) u_icg (
      .clk     (clk),
      .enable  (valid[k-1]),
      .scan_en (scan_en),
      .gclk    (stage_clk[0])
    );

    assign turn_first  = y[k-1] < 0;
    assign y_mid       = turn_first ? y[k-1] + (x[k-1] >>> FIRST) : y[k-1] - (x[k-1] >>> FIRST);
    assign z_mid       = turn_first ? z[k-1] - ANGLE[FIRST] : z[k-1] + ANGLE[FIRST];
    assign turn_second = y_mid < 0;

    // each stage's registers are its own, so that no array is written from
    // two clocks
    logic [15:0] z_q;

    always_ff @(posedge stage_clk[0]) begin
      z_q <= turn_second ? z_mid - ANGLE[SECOND] : z_mid + ANGLE[SECOND];
    end

    assign z[k] = z_q;

    // the output register keeps only the angle
    if (k < STAGES) begin : g_vector
      logic signed [19:0] x_mid;

      assign x_mid = turn_first ? x[k-1] - (y[k-1] >>> FIRST) : x[k-1] + (y[k-1] >>> FIRST);

      pdvc_icg #(
        .DRIVE (2)
      ) u_icg_y (
        .clk     (clk),
        .enable  (valid[k-1]),
        .scan_en (scan_en),
        .gclk    (stage_clk[1])
      );

      logic signed [19:0] x_q;
      logic signed [19:0] y_q;

      always_ff @(posedge stage_clk[0]) begin
        if (turn_second) begin
          x_q <= x_mid - (y_mid >>> SECOND);
        end else begin
          x_q <= x_mid + (y_mid >>> SECOND);
        end
      end

      always_ff @(posedge stage_clk[1]) begin
        if (turn_second) begin
          y_q <= y_mid + (x_mid >>> SECOND);
        end else begin
          y_q <= y_mid - (x_mid >>> SECOND);
        end
      end

      assign x[k] = x_q;
      assign y[k] = y_q;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_tag   = tag[STAGES];
  assign out_angle = z[STAGES];

endmodule
