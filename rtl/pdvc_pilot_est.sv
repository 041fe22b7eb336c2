// ============================================================================
// pdvc_pilot_est.sv : pilot strip, group sums and shared CORDIC
// ============================================================================

module pdvc_pilot_est (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [4*12-1:0] in_i,
  input  logic [4*12-1:0] in_q,
  input  logic [7:0]      pilot_pattern,
  input  logic [3:0]      group_step,
  input  logic [3:0]      group_valid,
  input  logic [1:0]      group_num,
  output logic [3:0]      new_valid,
  output logic [15:0]     new_phase,
  output logic            new_ok,
  output logic [1:0]      new_group
);

  // ==========================================================================
  // Strip and accumulate
  // ==========================================================================

  logic               accumulating;
  logic [3:0]         sum_clk;
  logic               first_symbol;
  logic               negate_i;
  logic               negate_q;
  logic signed [15:0] sum_i [4];
  logic signed [15:0] sum_q [4];

  assign accumulating = group_step < 4'd4;
  assign first_symbol = group_step == 4'd0;
  assign negate_i     = pilot_pattern[{group_step[1:0], 1'b0}];
  assign negate_q     = pilot_pattern[{group_step[1:0], 1'b1}];


  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic signed [15:0] symbol_i;
    logic signed [15:0] symbol_q;
    logic signed [15:0] base_i;
    logic signed [15:0] base_q;
    logic signed [15:0] next_i;
    logic signed [15:0] next_q;

    assign symbol_i = 16'(signed'(in_i[12*b +: 12]));
    assign symbol_q = 16'(signed'(in_q[12*b +: 12]));

    assign base_i = first_symbol ? 16'sd0 : sum_i[b];
    assign base_q = first_symbol ? 16'sd0 : sum_q[b];

    // si = i*pi + q*pq and sq = q*pi - i*pq. Each negation is an inversion
    // plus a carry into the same sum, so one adder tree serves the strip.
    assign next_i = base_i
                  + (symbol_i ^ {16{negate_i}})
                  + (symbol_q ^ {16{negate_q}})
                  + 16'(negate_i)
                  + 16'(negate_q);
    assign next_q = base_q
                  + (symbol_q ^ {16{negate_i}})
                  + (symbol_i ^ {16{!negate_q}})
                  + 16'(negate_i)
                  + 16'(!negate_q);

    // open during reset too, so that a simulator clears the sums
    pdvc_icg u_icg (
      .clk     (clk),
      .enable  (!rst_n || accumulating),
      .scan_en (scan_en),
      .gclk    (sum_clk[b])
    );

    // each branch's sums are its own, so that no array is written from
    // two clocks
    logic signed [15:0] sum_i_q;
    logic signed [15:0] sum_q_q;

    always_ff @(posedge sum_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        sum_i_q <= 16'sd0;
        sum_q_q <= 16'sd0;
      end else begin
        sum_i_q <= next_i;
        sum_q_q <= next_q;
      end
    end

    assign sum_i[b] = sum_i_q;
    assign sum_q[b] = sum_q_q;
  end

  // ==========================================================================
  // CORDIC turns
  // ==========================================================================

  // Branch b enters the CORDIC at edge T_k+5+b, if no boundary came since
  // T_k, with the group's number. Branch 0 takes its valid bit straight
  // from the decision, the others from the register.
  logic       feeding;
  logic [1:0] turn;
  logic [3:0] valid_held;
  logic       turn_ok;

  assign feeding = group_step[3:2] == 2'b01;
  assign turn    = group_step[1:0];
  assign turn_ok = (turn == 2'd0) ? group_valid[0] : valid_held[turn];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_held <= 4'd0;
    end else if (group_step == 4'd4) begin
      valid_held <= group_valid;
    end
  end

  logic        cordic_valid;
  logic [15:0] cordic_angle;
  logic [4:0]  cordic_tag;

  pdvc_cordic #(
    .TAG_W (5)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (feeding),
    .in_x      (sum_i[turn]),
    .in_y      (sum_q[turn]),
    .in_tag    ({group_num, turn_ok, turn}),
    .out_valid (cordic_valid),
    .out_angle (cordic_angle),
    .out_tag   (cordic_tag)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 4'd0;
      new_ok    <= 1'b0;
      new_group <= 2'd0;
    end else begin
      new_valid <= cordic_valid ? 4'(1 << cordic_tag[1:0]) : 4'd0;
      new_ok    <= cordic_tag[2];
      new_group <= cordic_tag[4:3];
    end
  end

  // the phase is read only with new_valid, so it loads only with the angle
  logic phase_clk;

  pdvc_icg #(
    .DRIVE (2)
  ) u_icg_phase (
    .clk     (clk),
    .enable  (cordic_valid),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    new_phase <= cordic_angle;
  end

endmodule
