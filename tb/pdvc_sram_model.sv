// ============================================================================
// pdvc_sram_model.sv : SRAM macro model with chip select check
// ============================================================================

`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout  wire         vccd1,
  inout  wire         vssd1,
`endif
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  // ==========================================================================
  // Memory
  // ==========================================================================

  // Read data leaves the outputs 1 ns after the rising edge and returns 3 ns
  // after the falling edge, as in the kit's model.
  localparam realtime HOLD_NS = 1.0;
  localparam realtime READ_NS = 3.0;

  logic [31:0] memory [0:255];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [7:0]  addr1_q;

  // port 0
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int lane = 0; lane < 4; lane++)
        if (wmask0_q[lane])
          memory[addr0_q][8*lane +: 8] = din0_q[8*lane +: 8];
    end
    if (!csb0_q && web0_q)
      dout0 <= #(READ_NS) memory[addr0_q];
  end

  // port 1
  always @(posedge clk1) begin
    csb1_q  = csb1;
    addr1_q = addr1;
    #(HOLD_NS);
    dout1 = 'x;
  end

  always @(negedge clk1)
    if (!csb1_q)
      dout1 <= #(READ_NS) memory[addr1_q];

  // ==========================================================================
  // Clock gate check
  // ==========================================================================

  // The check sees the branch's clock gate through web0, which is registered
  // on the gated clock and flips at every edge that the gate passes. Writes
  // come only at every other edge, so the last write before BR_EN falls,
  // sampled at edge w, places the first edge with BR_EN low at w or w + 1.
  // The gate must then pass every edge up to w + DRAIN - 1 and none from
  // w + DRAIN + 1. The other bank of the branch writes at the other edges,
  // so the two banks together hold the drain to exactly DRAIN edges.
  localparam int DRAIN = 320;

  typedef enum int {IDLE, OPEN, DRAINING, CLOSED} gate_state_t;

  gate_state_t state        = IDLE;
  int          edge_number  = -1;
  int          entered      = 0;
  int          high_last    = 0;
  logic        web_last     = 1'b1;
  logic [1:0]  settled      = 2'b11;

  // The pins hold no meaning until the power-on reset acts at the first
  // edge, so the first sample is taken as an access to keep IDLE from
  // opening there.
  logic        csb_last     = 1'b0;

  logic        passed;
  logic        read_missed;

  // Time step of the last rising edge, and that of the first change of
  // csb0 or web0 since then in another time step (negative for none)
  realtime     edge_time    = 0.0;
  realtime     moved_time   = -1.0;

  // Edge that a closed gate passed with the bank deselected (negative for
  // none). A symbol reset that moves neither pin of a closed bank reopens
  // its gate with BR_EN high, and the first write after the release is not
  // selected, so the pass is a fault only if the next edge leaves the bank
  // deselected too.
  int          leaked       = -1;

  always @(csb0 or web0)
    if ($realtime != edge_time && moved_time < 0.0)
      moved_time = $realtime;

  // port 0 registers, check and read data hold
  always @(posedge clk0) begin
    csb0_q   = csb0;
    web0_q   = web0;
    wmask0_q = wmask0;
    addr0_q  = addr0;
    din0_q   = din0;

    edge_number++;
    passed      = web0 != web_last;
    read_missed = csb_last && web_last;

    // Registers change only in the time step of a rising edge, so a change
    // between two edges can only be the asynchronous symbol-domain reset,
    // even one that falls before the outputs settled. It stops reads and
    // writes together, while a falling BR_EN stops only the writes.
    if ((moved_time >= 0.0 && moved_time != $realtime) || {csb0, web0} != settled) begin
      state  = IDLE;
      leaked = -1;
    end
    moved_time = -1.0;
    edge_time  = $realtime;

    case (state)
      IDLE, CLOSED: begin
        if (leaked >= 0 && csb0)
          $error("%m: clock gate passes edge %0d with BR_EN low and the drain over",
                 leaked);
        leaked = -1;
        if (state == CLOSED && passed && csb0)
          leaked = edge_number - 1;
        if (!csb0 && csb_last) begin
          state     = OPEN;
          entered   = edge_number;
          high_last = edge_number;
        end
      end

      OPEN: begin
        if (edge_number > entered && !passed)
          $error("%m: clock gate stops at edge %0d while BR_EN is high", edge_number - 1);
        if (!csb0 && !web0)
          high_last = edge_number;
        else if (!web0)
          state = DRAINING;
        else if (csb0)
          $error("%m: no read at edge %0d while BR_EN is high", edge_number);
      end

      DRAINING: begin
        if (!csb0 && !web0) begin
          state     = OPEN;
          entered   = edge_number;
          high_last = edge_number;
        end else if (passed) begin
          if (edge_number >= high_last + DRAIN + 2)
            $error("%m: clock gate passes edge %0d, more than %0d edges after BR_EN fell at edge %0d or %0d",
                   edge_number - 1, DRAIN, high_last, high_last + 1);
          if (read_missed && csb0)
            $error("%m: no read at edge %0d, which the clock gate passes", edge_number - 1);
        end else begin
          if (edge_number < high_last + DRAIN + 1)
            $error("%m: clock gate stops at edge %0d, fewer than %0d edges after BR_EN fell at edge %0d or %0d",
                   edge_number - 1, DRAIN, high_last, high_last + 1);
          if (!csb_last && web_last)
            $error("%m: read at edge %0d, which the clock gate does not pass", edge_number - 1);
          $display("%m: clock gate closed at edge %0d, BR_EN fell at edge %0d or %0d",
                   edge_number - 1, high_last, high_last + 1);
          state = CLOSED;
        end
      end
    endcase

    csb_last = csb0;
    web_last = web0;

    #(HOLD_NS);
    dout0   = 'x;
    settled = {csb0, web0};
  end

endmodule
