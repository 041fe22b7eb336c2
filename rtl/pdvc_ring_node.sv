// ============================================================================
// pdvc_ring_node.sv : register ring node and access handshake
// ============================================================================

module pdvc_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_ready,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack,
  input  logic [15:0] rdata
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // Seven delay stages and the output register give the 8-cycle latency
  localparam int STAGES = 7;

  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ  = 2'b10;

  localparam logic [1:0] WORD_HEADER = 2'd0;
  localparam logic [1:0] WORD_DATA   = 2'd2;
  localparam logic [1:0] WORD_STATUS = 2'd3;

  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  // --------------------------------------------------------------------------
  // Input framing
  // --------------------------------------------------------------------------

  // A frame already under way when a ring reset ends is dropped up to the
  // next idle cycle, so that its tail is never taken for a header. The idle
  // flag has no reset because it must keep sampling through the reset.
  logic       idle_before_q;
  logic       framed_q;
  logic [1:0] word_q;
  logic       word_valid;

  assign word_valid = ring_in_valid && (framed_q || idle_before_q);

  always_ff @(posedge clk) begin
    idle_before_q <= !ring_in_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_q <= 1'b0;
      word_q   <= 2'd0;
    end else begin
      if (!ring_in_valid)
        framed_q <= 1'b1;
      word_q <= word_valid ? word_q + 2'd1 : 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  // mark[1] flags the data and status words of a taken frame. mark[0] is the
  // read command on the data word. On the status word it says whether a
  // request was raised, and from the deadline on whether the access succeeded.
  logic [STAGES:1]       valid_q;
  logic [STAGES:1][1:0]  word_tag_q;
  logic [STAGES:1][1:0]  mark_q;
  logic [STAGES:1][15:0] data_q;

  // Frame decode, with the status word at the input
  logic [1:0]  header_cmd;
  logic [3:0]  header_hop;
  logic        status_arrives;
  logic        take;
  logic        is_read;

  assign header_cmd     = data_q[3][15:14];
  assign header_hop     = data_q[3][13:10];
  assign status_arrives = word_valid && word_q == WORD_STATUS;
  assign is_read        = header_cmd == CMD_READ;
  assign take           = status_arrives
                       && (header_cmd == CMD_WRITE || header_cmd == CMD_READ)
                       && header_hop == 4'd0;

  // Handshake state
  logic       ack_seen;
  logic [1:0] ready_q;
  logic       symbol_ok;
  logic [2:0] settle_q;
  logic       idle;
  logic       eligible;
  logic       raise;

  // Outcome, decided as the data word enters the output register
  logic deadline;
  logic granted;
  logic success;

  assign idle     = !req && !ack_seen && settle_q == 3'd0;
  assign eligible = take && idle;

  // Only the request flop samples sym_ready directly, because it falls
  // asynchronously. Whether the request rose is read back from req itself.
  assign raise    = eligible && sym_ready && symbol_ok;

  assign deadline = valid_q[STAGES] && word_tag_q[STAGES] == WORD_DATA && mark_q[STAGES][1];
  assign granted  = mark_q[STAGES-1][0];
  assign success  = granted && ack_seen && symbol_ok;

  // Shift with per-word marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= '0;
      word_tag_q <= '0;
      mark_q     <= '0;
    end else begin
      valid_q    <= {valid_q[STAGES-1:1], word_valid};
      word_tag_q <= {word_tag_q[STAGES-1:1], word_q};
      mark_q     <= {mark_q[STAGES-1:1], {take, eligible}};

      if (status_arrives)
        mark_q[2] <= {take, is_read};

      if (mark_q[1][1])
        mark_q[2][0] <= mark_q[1][0] && req;

      if (deadline)
        mark_q[STAGES] <= {mark_q[STAGES-1][1], success};
    end
  end

  always_ff @(posedge clk) begin
    data_q <= {data_q[STAGES-1:1], ring_in_data};
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic        header_complete;
  logic        answer_read;
  logic        answer_status;
  logic [15:0] out_word;

  // HOP changes only in the header of a whole frame, whose status word is
  // three stages behind it by now
  assign header_complete = valid_q[STAGES] && word_tag_q[STAGES] == WORD_HEADER
                        && valid_q[STAGES-3] && word_tag_q[STAGES-3] == WORD_STATUS;
  assign answer_read     = deadline && mark_q[STAGES][0];
  assign answer_status   = valid_q[STAGES] && word_tag_q[STAGES] == WORD_STATUS && mark_q[STAGES][1];

  // Word edits
  always_comb begin
    out_word = data_q[STAGES];
    if (header_complete)
      out_word[13:10] = data_q[STAGES][13:10] - 4'd1;
    if (answer_read)
      out_word = success ? rdata : 16'h0000;
    if (answer_status) begin
      out_word[15] = 1'b1;
      out_word[14] = data_q[STAGES][14] || !mark_q[STAGES][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= valid_q[STAGES];
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_word;
  end

  // --------------------------------------------------------------------------
  // Access handshake
  // --------------------------------------------------------------------------

  pdvc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // The deadline loads many flops at once, so it sees the symbol reset only
  // through these sampled copies of sym_ready. The same flops keep the node
  // from starting a transfer in the two cycles after a ring reset, while the
  // acknowledge synchronizer still shows its reset value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_q <= 2'b00;
    else
      ready_q <= {ready_q[0], sym_ready};
  end

  assign symbol_ok = ready_q[0] && ready_q[1];

  // A withdrawn request stays low for six cycles so that a late
  // acknowledge of it has shown itself before the next request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req      <= 1'b0;
      settle_q <= 3'd0;
    end else begin
      if (raise)
        req <= 1'b1;
      else if (deadline && granted)
        req <= 1'b0;

      if (deadline && granted && !success)
        settle_q <= SETTLE_CYCLES - 3'd1;
      else if (settle_q != 3'd0)
        settle_q <= settle_q - 3'd1;
    end
  end

  // Held access, loaded while idle
  always_ff @(posedge clk) begin
    if (take && idle) begin
      req_write <= header_cmd == CMD_WRITE;
      req_addr  <= data_q[2];
      req_wdata <= data_q[1];
    end
  end

endmodule
