// ============================================================================
// pdvc_frame.sv : branch alignment, frame timing and pilot measurement
// ============================================================================

module pdvc_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] br_en,
  input  logic [3:0] br_pilot,
  input  logic [3:0] in_pilot,
  input  logic [3:0] written_ok,
  output logic [3:0] realign,
  output logic [3:0] aligned,
  output logic [3:0] measured,
  output logic       frame_lock,
  output logic [3:0] missed,
  output logic [3:0] group_step,
  output logic [3:0] group_valid,
  output logic [1:0] group_num,
  output logic [6:0] ipos,
  output logic       shift,
  output logic [1:0] shift_group,
  output logic [6:0] x0_pos,
  output logic       x0_lock
);

  localparam logic [9:0] HOLDOFF     = 10'd512;
  localparam logic [8:0] IPOS_DELAY  = 9'd276;
  localparam logic [3:0] STEP_IDLE   = 4'd8;
  localparam logic [3:0] STEP_DECIDE = 4'd4;

  // The delayed positions reset as if fpos had been counting before reset:
  // (0 - 276) mod 128 = 108 for ipos, and three less for x0_pos.
  localparam logic [6:0] IPOS_RESET  = 7'd108;

  // ==========================================================================
  // Branch alignment
  // ==========================================================================

  logic [6:0] bpos      [4];
  logic [1:0] hits      [4];
  logic [6:0] bpos_next [4];
  logic [1:0] hits_next [4];
  logic [3:0] start;
  logic [3:0] wrap;
  logic [3:0] restart;

  // The group start is decided on the pins, so bpos and hits after an edge
  // describe the symbol that the input registers took at that edge.
  for (genvar b = 0; b < 4; b++) begin : g_align
    assign start[b]   = br_pilot[b] & ~in_pilot[b];
    assign wrap[b]    = bpos[b] == 7'd127;
    assign restart[b] = start[b] | wrap[b];
    assign realign[b] = start[b] & ~wrap[b];

    assign bpos_next[b] = restart[b] ? 7'd0 : bpos[b] + 7'd1;

    always_comb begin
      if (start[b] && wrap[b]) begin
        hits_next[b] = (hits[b] == 2'd3) ? 2'd3 : hits[b] + 2'd1;
      end else if (start[b]) begin
        hits_next[b] = 2'd1;
      end else if (wrap[b]) begin
        hits_next[b] = 2'd0;
      end else begin
        hits_next[b] = hits[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        bpos[b] <= 7'd0;
        hits[b] <= 2'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        bpos[b] <= bpos_next[b];
        hits[b] <= hits_next[b];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_aligned
    assign aligned[b] = hits[b][1];
  end

  // ==========================================================================
  // Frame timing
  // ==========================================================================

  logic [6:0] fpos;
  logic [6:0] fpos_next;
  logic [9:0] holdoff;
  logic [3:0] candidate;
  logic [3:0] on_frame;
  logic [2:0] count [4];
  logic [2:0] count_current;
  logic [3:0] is_best;
  logic [3:0] beats;
  logic [6:0] best_plus;
  logic       best_wrap;
  logic       switch_now;
  logic       boundary_next;

  assign candidate  = br_en & aligned;
  assign frame_lock = |candidate;

  for (genvar b = 0; b < 4; b++) begin : g_count
    logic [3:0] same;
    for (genvar c = 0; c < 4; c++) begin : g_pair
      assign same[c] = candidate[c] && bpos[c] == bpos[b];
    end
    assign count[b]    = candidate[b] ? 3'(same[0]) + 3'(same[1]) + 3'(same[2]) + 3'(same[3]) : 3'd0;
    assign on_frame[b] = candidate[b] && bpos[b] == fpos;
  end

  assign count_current = 3'(on_frame[0]) + 3'(on_frame[1]) + 3'(on_frame[2]) + 3'(on_frame[3]);

  // The best branch beats every lower branch strictly and every higher one
  // at least, so ties go to the lowest number.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      is_best[b] = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (c < b && count[c] >= count[b]) begin
          is_best[b] = 1'b0;
        end
        if (c > b && count[c] > count[b]) begin
          is_best[b] = 1'b0;
        end
      end
    end
  end

  // is_best is one-hot, so the best branch's values are picked by AND-OR
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot(is_best));
  // verilator lint_on SYNCASYNCNET

  always_comb begin
    best_plus = 7'd0;
    best_wrap = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (is_best[b]) begin
        best_plus = best_plus | (bpos[b] + 7'd1);
        best_wrap = best_wrap | wrap[b];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_beats
    assign beats[b] = is_best[b] && count[b] > count_current;
  end

  assign switch_now = (beats != 4'd0) && (holdoff == 10'd0);

  // A switch continues the count of the best branch from before the edge,
  // even if a foreign start moves that branch at the same edge.
  assign fpos_next     = switch_now ? best_plus : fpos + 7'd1;
  assign boundary_next = switch_now ? best_wrap : fpos == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fpos    <= 7'd0;
      holdoff <= 10'd0;
    end else begin
      fpos <= fpos_next;
      if (switch_now) begin
        holdoff <= HOLDOFF;
      end else if (holdoff != 10'd0) begin
        holdoff <= holdoff - 10'd1;
      end
    end
  end

  // ==========================================================================
  // Pilot group steps
  // ==========================================================================

  // group_step counts edges since the last frame boundary T_k and rests at
  // STEP_IDLE, so a switch that skips position 0 starts no measurement.
  // group_num counts the boundaries modulo 4, so it is k mod 4 from T_k on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_step <= STEP_IDLE;
      group_num  <= 2'd0;
    end else if (boundary_next) begin
      group_step <= 4'd0;
      group_num  <= group_num + 2'd1;
    end else if (group_step != STEP_IDLE) begin
      group_step <= group_step + 4'd1;
    end
  end

  logic [3:0] group_pilots;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_pilots <= 4'd0;
    end else if (group_step == 4'd0) begin
      group_pilots <= in_pilot;
    end else if (group_step < STEP_DECIDE) begin
      group_pilots <= group_pilots & in_pilot;
    end
  end

  // ==========================================================================
  // Measurement and valid bits
  // ==========================================================================

  logic [2:0] good [4];
  logic [3:0] measured_now;
  logic [3:0] good_enough;
  logic       deciding;
  logic       cut_short;
  logic       lock_sample;

  // A boundary that comes before the decision step ends an interval of four
  // symbols or fewer, whose group lacks some of its four positions: that
  // group is decided at the boundary as measured by no branch.
  assign cut_short = boundary_next && group_step < STEP_DECIDE;
  assign deciding  = group_step == STEP_DECIDE || cut_short;

  for (genvar b = 0; b < 4; b++) begin : g_measure
    assign measured_now[b] = br_en[b] & aligned[b] & (bpos[b] == fpos) & group_pilots[b] & ~cut_short;
    assign good_enough[b]  = good[b] >= 3'd3;
  end

  // good_enough already counts the group being decided
  assign group_valid = measured_now & good_enough & written_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        good[b] <= 3'd0;
      end
      measured    <= 4'd0;
      missed      <= 4'd0;
      lock_sample <= 1'b0;
    end else if (deciding) begin
      for (int b = 0; b < 4; b++) begin
        if (!measured_now[b]) begin
          good[b] <= 3'd0;
        end else if (good[b] != 3'd4) begin
          good[b] <= good[b] + 3'd1;
        end
      end
      measured    <= measured_now;
      missed      <= br_en & ~measured_now & {4{frame_lock}};
      lock_sample <= frame_lock;
    end else begin
      missed <= 4'd0;
    end
  end

  // ==========================================================================
  // Delayed stream position
  // ==========================================================================

  // ipos follows fpos 276 edges later, switches included. The hold-off
  // leaves at most one switch pending, so one record of it is enough.
  logic [8:0] pending_count;
  logic [6:0] pending_value;
  logic [6:0] ipos_next;
  logic [6:0] ipos_after_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 9'd0;
      pending_value <= 7'd0;
    end else if (switch_now) begin
      pending_count <= IPOS_DELAY;
      pending_value <= fpos_next;
    end else if (pending_count != 9'd0) begin
      pending_count <= pending_count - 9'd1;
    end
  end

  // The hold-off outlasts the pending record, so no switch can meet a
  // pending count of 2 or less and the look-ahead below needs no switch_now.
  assert property (@(posedge clk) pending_count != 9'd0 |-> holdoff != 10'd0);

  assign ipos_next       = (pending_count == 9'd1) ? pending_value : ipos + 7'd1;
  assign ipos_after_next = (pending_count == 9'd2) ? pending_value : ipos_next + 7'd1;

  // shift marks the cycle before ipos becomes 0, which is the frame
  // boundary 276 edges late, so every boundary gives exactly one shift even
  // across a switch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ipos  <= IPOS_RESET;
      shift <= 1'b0;
    end else begin
      ipos  <= ipos_next;
      shift <= ipos_after_next == 7'd0;
    end
  end

  // The shift for interval k takes group k+2, and the shifts replay the
  // boundaries, so shift_group counts them to give k+2 mod 4: the first
  // shift after reset expects group 0, whose boundary is the reset itself
  // and whose phase never arrives, and each later shift the next group.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_group <= 2'd0;
    end else if (shift) begin
      shift_group <= shift_group + 2'd1;
    end
  end

  // ==========================================================================
  // Interval lock bit
  // ==========================================================================

  // The lock sampled with the newest group enters at the window shift and
  // then travels three edges with the position to X0.
  logic       lock_shift;
  logic [6:0] pos_pipe  [2];
  logic       lock_pipe [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_shift <= 1'b0;
    end else if (shift) begin
      lock_shift <= lock_sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_pipe[0]  <= IPOS_RESET - 7'd1;
      pos_pipe[1]  <= IPOS_RESET - 7'd2;
      x0_pos       <= IPOS_RESET - 7'd3;
      lock_pipe[0] <= 1'b0;
      lock_pipe[1] <= 1'b0;
      x0_lock      <= 1'b0;
    end else begin
      pos_pipe[0]  <= ipos;
      pos_pipe[1]  <= pos_pipe[0];
      x0_pos       <= pos_pipe[1];
      lock_pipe[0] <= lock_shift;
      lock_pipe[1] <= lock_pipe[0];
      x0_lock      <= lock_pipe[1];
    end
  end

endmodule
