// ============================================================================
// pdvc_combiner.sv : weighted sum, slicer, LMS and common-phase loop
// ============================================================================

module pdvc_combiner (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4*13-1:0] y_i,
  input  logic [4*13-1:0] y_q,
  input  logic [3:0]      y_inc,
  input  logic [3:0]      y_inc_next,
  input  logic [6:0]      x0_pos,
  input  logic            x0_lock,
  input  logic [7:0]      pilot_pattern,
  input  logic [3:0]      kp_shift,
  input  logic [3:0]      ki_shift,
  input  logic [7:0]      clr_level,
  input  logic [3:0]      mu_shift,
  input  logic [3:0]      pilot_shift,
  output logic [15:0]     cpe,
  output logic            dec_valid,
  output logic            dec_pilot,
  output logic [11:0]     dec_i,
  output logic [11:0]     dec_q,
  output logic [7:0]      dec_rel,
  output logic [3:0]      included,
  output logic [4*16-1:0] weights
);

  // ==========================================================================
  // Saturation and rounding
  // ==========================================================================

  function automatic logic signed [13:0] sat14(input logic signed [16:0] value);
    if (value > 17'sd8191) begin
      return 14'sd8191;
    end else if (value < -17'sd8192) begin
      return -14'sd8192;
    end else begin
      return value[13:0];
    end
  endfunction

  function automatic logic signed [11:0] sat12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (value < -14'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  function automatic logic signed [7:0] sat8(input logic signed [14:0] value);
    if (value > 15'sd127) begin
      return 8'sd127;
    end else if (value < -15'sd128) begin
      return -8'sd128;
    end else begin
      return value[7:0];
    end
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [19:0] sat20(input logic signed [20:0] value);
    if (value > 21'sd524287) begin
      return 20'sd524287;
    end else if (value < -21'sd524288) begin
      return -20'sd524288;
    end else begin
      return value[19:0];
    end
  endfunction

  function automatic logic signed [14:0] round14(input logic signed [28:0] value);
    return 15'((value + 29'sd8192) >>> 14);
  endfunction

  function automatic logic [14:0] magnitude(input logic signed [14:0] value);
    return value[14] ? 15'(-value) : 15'(value);
  endfunction

  // ==========================================================================
  // Branch inputs
  // ==========================================================================

  logic signed [12:0] branch_i [4];
  logic signed [12:0] branch_q [4];
  logic signed [15:0] weight   [4];

  for (genvar b = 0; b < 4; b++) begin : g_branch
    assign branch_i[b]        = y_i[13*b +: 13];
    assign branch_q[b]        = y_q[13*b +: 13];
    assign weights[16*b +: 16] = weight[b];
  end

  // ==========================================================================
  // Position, lock and include pipelines
  // ==========================================================================

  // four registers bring the X0 position and lock level with R4
  logic [6:0] pos_delay  [4];
  logic       lock_delay [4];
  logic [6:0] pos_c1;
  logic [6:0] pos_c2;
  logic [6:0] pos_c3;
  logic [6:0] pos_c4;
  logic       lock_c1;
  logic       lock_c2;
  logic       lock_c3;
  logic       lock_c4;
  logic [3:0] inc_c2;
  logic [3:0] inc_c3;
  logic [3:0] inc_c4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        pos_delay[k]  <= '0;
        lock_delay[k] <= 1'b0;
      end
      pos_c1   <= '0;
      pos_c2   <= '0;
      pos_c3   <= '0;
      pos_c4   <= '0;
      lock_c1  <= 1'b0;
      lock_c2  <= 1'b0;
      lock_c3  <= 1'b0;
      lock_c4  <= 1'b0;
      included <= '0;
      inc_c2   <= '0;
      inc_c3   <= '0;
      inc_c4   <= '0;
    end else begin
      pos_delay[0]  <= x0_pos;
      lock_delay[0] <= x0_lock;
      for (int k = 1; k < 4; k++) begin
        pos_delay[k]  <= pos_delay[k-1];
        lock_delay[k] <= lock_delay[k-1];
      end
      pos_c1   <= pos_delay[3];
      pos_c2   <= pos_c1;
      pos_c3   <= pos_c2;
      pos_c4   <= pos_c3;
      lock_c1  <= lock_delay[3];
      lock_c2  <= lock_c1;
      lock_c3  <= lock_c2;
      lock_c4  <= lock_c3;
      included <= y_inc;
      inc_c2   <= included;
      inc_c3   <= inc_c2;
      inc_c4   <= inc_c3;
    end
  end

  // ==========================================================================
  // C1 to C3: weighting and sum
  // ==========================================================================

  logic signed [28:0] product_i [4];
  logic signed [28:0] product_q [4];
  logic signed [14:0] share_i   [4];
  logic signed [14:0] share_q   [4];
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      product_i[b] <= weight[b] * branch_i[b];
      product_q[b] <= weight[b] * branch_q[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      share_i[b] <= included[b] ? round14(product_i[b]) : 15'sd0;
      share_q[b] <= included[b] ? round14(product_q[b]) : 15'sd0;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= sat14(17'(share_i[0]) + 17'(share_i[1]) + 17'(share_i[2]) + 17'(share_i[3]));
    sum_q <= sat14(17'(share_q[0]) + 17'(share_q[1]) + 17'(share_q[2]) + 17'(share_q[3]));
  end

  // ==========================================================================
  // C4: slicer and error
  // ==========================================================================

  // takes z >>> 5 and returns clamp(2*(z >>> 5) + 1, -63, 63)
  function automatic logic signed [6:0] slice(input logic signed [8:0] coarse);
    logic signed [9:0] level;
    level = signed'({coarse, 1'b1});
    if (level > 10'sd63) begin
      return 7'sd63;
    end else if (level < -10'sd63) begin
      return -7'sd63;
    end else begin
      return level[6:0];
    end
  endfunction

  logic               pilot_c3;
  logic [1:0]         pilot_index;
  logic signed [6:0]  decision_i;
  logic signed [6:0]  decision_q;
  logic signed [6:0]  level_i;
  logic signed [6:0]  level_q;
  logic signed [14:0] error_i;
  logic signed [14:0] error_q;
  logic signed [13:0] sum_i_c4;
  logic signed [13:0] sum_q_c4;

  assign pilot_c3    = pos_c3 < 7'd4;
  assign pilot_index = pos_c3[1:0];

  // the known pilot replaces the decision on delayed positions 0 to 3
  always_comb begin
    if (pilot_c3) begin
      decision_i = pilot_pattern[2*pilot_index]     ? -7'sd37 : 7'sd37;
      decision_q = pilot_pattern[2*pilot_index + 1] ? -7'sd37 : 7'sd37;
    end else begin
      decision_i = slice(sum_i[13:5]);
      decision_q = slice(sum_q[13:5]);
    end
  end

  always_ff @(posedge clk) begin
    level_i  <= decision_i;
    level_q  <= decision_q;
    error_i  <= 15'(sum_i) - 15'(decision_i) * 15'sd16;
    error_q  <= 15'(sum_q) - 15'(decision_q) * 15'sd16;
    sum_i_c4 <= sum_i;
    sum_q_c4 <= sum_q;
  end

  // derotated symbols delayed to meet the error
  logic signed [12:0] lms_i [4][4];
  logic signed [12:0] lms_q [4][4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      lms_i[0][b] <= branch_i[b];
      lms_q[0][b] <= branch_q[b];
      for (int k = 1; k < 4; k++) begin
        lms_i[k][b] <= lms_i[k-1][b];
        lms_q[k][b] <= lms_q[k-1][b];
      end
    end
  end

  // ==========================================================================
  // C5: reliability, phase detector and output register
  // ==========================================================================

  function automatic logic [4:0] distance(input logic signed [6:0] level, input logic signed [14:0] error);
    logic [14:0] size;
    size = magnitude(error);
    if ((level == 7'sd63 && !error[14]) || (level == -7'sd63 && (error[14] || error == 15'sd0))) begin
      return 5'd16;
    end else if (size >= 15'd16) begin
      return 5'd0;
    end else begin
      return 5'(5'd16 - size[4:0]);
    end
  endfunction

  logic       some_included;
  logic [4:0] distance_i;
  logic [4:0] distance_q;
  logic [4:0] distance_min;
  logic [7:0] reliability;
  logic       valid_next;

  assign some_included = |inc_c4;
  assign distance_i    = distance(level_i, error_i);
  assign distance_q    = distance(level_q, error_q);
  assign distance_min  = (distance_i < distance_q) ? distance_i : distance_q;

  always_comb begin
    if (!some_included) begin
      reliability = 8'd0;
    end else if (distance_min == 5'd0) begin
      reliability = 8'd1;
    end else if (distance_min == 5'd16) begin
      reliability = 8'd255;
    end else begin
      reliability = {distance_min[3:0], 4'd0};
    end
  end

  // dec_valid moves only at a delayed interval boundary
  always_comb begin
    if (pos_c4 != 7'd0) begin
      valid_next = dec_valid;
    end else if (!lock_c4) begin
      valid_next = 1'b0;
    end else begin
      valid_next = dec_valid | some_included;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_pilot <= 1'b0;
      dec_i     <= '0;
      dec_q     <= '0;
      dec_rel   <= '0;
    end else begin
      dec_valid <= valid_next;
      dec_pilot <= valid_next && pos_c4 < 7'd4;
      dec_i     <= valid_next ? sat12(sum_i_c4) : 12'sd0;
      dec_q     <= valid_next ? sat12(sum_q_c4) : 12'sd0;
      dec_rel   <= valid_next ? reliability : 8'd0;
    end
  end

  logic signed [7:0]  clipped_i;
  logic signed [7:0]  clipped_q;
  logic signed [15:0] detector;
  logic signed [15:0] phase_error;

  assign clipped_i = sat8(error_i);
  assign clipped_q = sat8(error_q);
  assign detector  = 16'(clipped_q) * 16'(level_i) - 16'(clipped_i) * 16'(level_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= '0;
    end else begin
      phase_error <= some_included ? detector : 16'sd0;
    end
  end

  // ==========================================================================
  // Wrong-angle recovery
  // ==========================================================================

  logic bad_symbol;
  logic all_bad;
  logic group_bad;
  logic bad_before;
  logic clear_c5;

  assign bad_symbol = magnitude(error_i) > 15'(clr_level) || magnitude(error_q) > 15'(clr_level);
  assign group_bad  = pos_c4 == 7'd3 && some_included && all_bad && bad_symbol;

  // all_bad holds between groups, so a frame switch that enters a group after
  // position 0 carries the flag of the group before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_bad    <= 1'b0;
      bad_before <= 1'b0;
      clear_c5   <= 1'b0;
    end else begin
      if (pos_c4 == 7'd0) begin
        all_bad <= bad_symbol;
      end else if (pos_c4 < 7'd4) begin
        all_bad <= all_bad & bad_symbol;
      end
      if (pos_c4 == 7'd3) begin
        bad_before <= group_bad;
      end
      clear_c5 <= group_bad & bad_before;
    end
  end

  // ==========================================================================
  // C6: loop filter
  // ==========================================================================

  // only lf[19:4] leaves the filter, so only those bits are kept
  function automatic logic [15:0] filter_output(input logic signed [19:0] base, input logic signed [15:0] step);
    return 16'(sat20(21'(base) + 21'(step)) >>> 4);
  endfunction

  logic signed [19:0] integrator;
  logic signed [19:0] integrator_next;

  assign integrator_next = sat20(21'(integrator) + 21'(phase_error >>> ki_shift));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      cpe        <= '0;
    end else if (clear_c5) begin
      integrator <= '0;
      cpe        <= '0;
    end else begin
      integrator <= integrator_next;
      cpe        <= filter_output(integrator_next, phase_error >>> kp_shift);
    end
  end

  // ==========================================================================
  // W: LMS update and weight restart
  // ==========================================================================

  function automatic logic signed [14:0] round_shift(input logic signed [14:0] value, input logic [3:0] shift);
    logic signed [15:0] biased;
    biased = 16'(value) + ((shift == 4'd0) ? 16'sd0 : (16'sd1 <<< (shift - 4'd1)));
    return 15'(biased >>> shift);
  endfunction

  function automatic logic signed [13:0] signed_term(input logic signed [14:0] error, input logic signed [12:0] value);
    if (error == 15'sd0) begin
      return 14'sd0;
    end else if (error[14]) begin
      return -14'(value);
    end else begin
      return 14'(value);
    end
  endfunction

  logic [3:0]         step_shift;
  logic [3:0]         old_set;
  logic [3:0]         new_set;
  logic [3:0]         staying;
  logic [3:0]         leaving;
  logic [3:0]         target;
  logic [2:0]         new_count;
  logic signed [15:0] equal_share;
  logic signed [14:0] delta   [4];
  logic signed [15:0] stepped [4];
  logic signed [15:0] moved   [4];

  assign step_shift = (pos_c4 < 7'd4) ? pilot_shift : mu_shift;

  assign old_set = y_inc;
  assign new_set = y_inc_next;
  assign staying = old_set & new_set;
  assign leaving = old_set & ~new_set;

  assign new_count = 3'(new_set[0]) + 3'(new_set[1]) + 3'(new_set[2]) + 3'(new_set[3]);

  always_comb begin
    case (new_count)
      3'd1:    equal_share = 16'sd16384;
      3'd2:    equal_share = 16'sd8192;
      3'd3:    equal_share = 16'sd5461;
      default: equal_share = 16'sd4096;
    endcase
  end

  // largest staying weight, ties to the lowest branch
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      target[b] = staying[b];
      for (int c = 0; c < 4; c++) begin
        if (c != b && staying[c]) begin
          if (c < b) begin
            target[b] = target[b] & (weight[b] > weight[c]);
          end else begin
            target[b] = target[b] & (weight[b] >= weight[c]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      delta[b]   = round_shift(15'(signed_term(error_i, lms_i[3][b])) + 15'(signed_term(error_q, lms_q[3][b])), step_shift);
      stepped[b] = sat16(18'(weight[b]) - 18'(delta[b]));
      moved[b]   = sat16(18'(weight[b])
                         + (leaving[(b + 1) % 4] ? 18'(weight[(b + 1) % 4]) : 18'sd0)
                         + (leaving[(b + 2) % 4] ? 18'(weight[(b + 2) % 4]) : 18'sd0)
                         + (leaving[(b + 3) % 4] ? 18'(weight[(b + 3) % 4]) : 18'sd0));
    end
  end

  // ==========================================================================
  // W: settle of a joining branch
  // ==========================================================================

  function automatic logic [7:0] level_error(input logic signed [12:0] value, input logic signed [6:0] level);
    logic signed [13:0] difference;
    logic        [13:0] size;
    difference = 14'(value) - 14'(level) * 14'sd16;
    size       = difference[13] ? 14'(-difference) : 14'(difference);
    return (size > 14'd255) ? 8'd255 : size[7:0];
  endfunction

  logic [8:0]         symbol_error   [4];
  logic [16:0]        interval_error [4];
  logic [3:0]         first_set;
  logic               steady;
  logic [3:0]         pending;
  logic [3:0]         pending_next;
  logic               interval_start;
  logic [3:0]         candidates;
  logic [3:0]         references;
  logic               settle_now;
  logic [3:0]         settled;
  logic [1:0]         joiner_next;
  logic [3:0]         donor_select;
  logic [1:0]         donor_next;
  logic [16:0]        joiner_sum;
  logic [20:0]        joiner_16;
  logic [20:0]        joiner_8;
  logic [21:0]        error_19    [4];
  logic [21:0]        error_27    [4];
  logic [1:0]         share_shift [4];
  logic signed [17:0] triple      [4];
  logic signed [15:0] share       [4];
  logic [3:0]         shared;
  logic signed [15:0] transfer_next;
  logic               transfer_due;
  logic [1:0]         joiner;
  logic [1:0]         donor;
  logic signed [15:0] transfer;
  logic signed [15:0] raised;
  logic signed [15:0] lowered;

  assign interval_start = pos_c4 == 7'd0;
  assign candidates     = pending & first_set;
  assign references     = first_set & ~pending;
  assign settle_now     = interval_start && steady && candidates != 4'd0;

  for (genvar b = 0; b < 4; b++) begin : g_symbol_error
    assign symbol_error[b] = 9'(level_error(lms_i[3][b], level_i)) + 9'(level_error(lms_q[3][b], level_q));
  end

  // lowest pending branch
  always_comb begin
    joiner_next = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (candidates[b]) begin
        joiner_next = 2'(b);
      end
    end
  end

  // largest reference weight, ties to the lowest branch
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      donor_select[b] = references[b];
      for (int c = 0; c < 4; c++) begin
        if (c != b && references[c]) begin
          if (c < b) begin
            donor_select[b] = donor_select[b] & (weight[b] > weight[c]);
          end else begin
            donor_select[b] = donor_select[b] & (weight[b] >= weight[c]);
          end
        end
      end
    end
  end

  assign donor_next = {donor_select[3] | donor_select[2], donor_select[3] | donor_select[1]};
  assign joiner_sum = interval_error[joiner_next];
  assign joiner_16  = {joiner_sum, 4'd0};
  assign joiner_8   = {1'b0, joiner_sum, 3'd0};

  // The share is formed for every branch and picked by the donor afterwards,
  // so the weight comparisons run beside the error thresholds, not ahead.
  for (genvar b = 0; b < 4; b++) begin : g_share
    assign error_19[b] = {1'b0, interval_error[b], 4'd0} + {4'd0, interval_error[b], 1'b0} + {5'd0, interval_error[b]};
    assign error_27[b] = error_19[b] + {2'd0, interval_error[b], 3'd0};

    always_comb begin
      if (22'(joiner_16) <= error_19[b]) begin
        share_shift[b] = 2'd1;
      end else if (22'(joiner_16) <= error_27[b]) begin
        share_shift[b] = 2'd2;
      end else if (22'(joiner_8) <= error_19[b]) begin
        share_shift[b] = 2'd3;
      end else begin
        share_shift[b] = 2'd0;
      end
    end

    // the middle share is three eighths
    assign triple[b] = 18'(weight[b]) * 18'sd3;

    always_comb begin
      case (share_shift[b])
        2'd1:    share[b] = weight[b] >>> 1;
        2'd2:    share[b] = 16'(triple[b] >>> 3);
        default: share[b] = weight[b] >>> 3;
      endcase
    end

    assign shared[b] = donor_select[b] && share_shift[b] != 2'd0;
  end

  always_comb begin
    transfer_next = '0;
    for (int b = 0; b < 4; b++) begin
      transfer_next = transfer_next | (donor_select[b] ? share[b] : 16'sd0);
    end
  end

  // a branch that joins beside a staying branch waits for its settle
  assign settled = settle_now ? 4'd1 << joiner_next : 4'd0;

  always_comb begin
    pending_next = pending & ~settled;
    if (new_set != old_set) begin
      pending_next = pending_next & staying;
      if (staying != 4'd0) begin
        pending_next = pending_next | (new_set & ~old_set);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        interval_error[b] <= '0;
      end
      first_set    <= '0;
      steady       <= 1'b0;
      pending      <= '0;
      transfer_due <= 1'b0;
      joiner       <= '0;
      donor        <= '0;
      transfer     <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        interval_error[b] <= (interval_start ? 17'd0 : interval_error[b]) + 17'(symbol_error[b]);
      end
      if (interval_start) begin
        first_set <= inc_c4;
        steady    <= 1'b1;
      end else begin
        steady <= steady && inc_c4 == first_set;
      end
      pending      <= pending_next;
      transfer_due <= settle_now && shared != 4'd0 && new_set == old_set;

      // Loaded at every edge to keep enables off the threshold path. Only the
      // values taken at a settle are used, at the next edge.
      joiner   <= joiner_next;
      donor    <= donor_next;
      transfer <= transfer_next;
    end
  end

  assign raised  = sat16(18'(weight[joiner]) + 18'(transfer));
  assign lowered = sat16(18'(weight[donor]) - 18'(transfer));

  // ==========================================================================
  // W: weight register
  // ==========================================================================

  // While the old set is not empty, every weight outside it is already 0,
  // because a leaving branch is cleared and an empty old set clears all but
  // the new set. Every branch that does not stay can therefore be cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        weight[b] <= '0;
      end
    end else if (new_set != old_set) begin
      for (int b = 0; b < 4; b++) begin
        if (old_set == 4'd0 || (new_set != 4'd0 && staying == 4'd0)) begin
          weight[b] <= new_set[b] ? equal_share : 16'sd0;
        end else if (new_set != 4'd0) begin
          if (!staying[b]) begin
            weight[b] <= 16'sd0;
          end else if (target[b]) begin
            weight[b] <= moved[b];
          end
        end
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (transfer_due && joiner == 2'(b)) begin
          weight[b] <= raised;
        end else if (transfer_due && donor == 2'(b)) begin
          weight[b] <= lowered;
        end else if (inc_c4[b] && old_set[b]) begin
          weight[b] <= stepped[b];
        end
      end
    end
  end

endmodule
