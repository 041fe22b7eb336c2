// ============================================================================
// pdvc_regs.sv : symbol-domain register file
// ============================================================================

module pdvc_regs #(
  parameter int POINTS = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              req,
  input  logic              req_write,
  input  logic [15:0]       req_addr,
  input  logic [15:0]       req_wdata,
  output logic              ack,
  output logic [15:0]       rdata,
  output logic [3:0]        br_en,
  output logic [7:0]        pilot_pattern,
  output logic [3:0]        kp_shift,
  output logic [3:0]        ki_shift,
  output logic [7:0]        clr_level,
  output logic [3:0]        mu_shift,
  output logic [3:0]        pilot_shift,
  input  logic [3:0]        aligned,
  input  logic [3:0]        measured,
  input  logic [3:0]        included,
  input  logic              frame_lock,
  input  logic              dec_valid,
  input  logic [3:0]        missed,
  input  logic [4*16-1:0]   weights,
  input  logic [15:0]       cpe_phase,
  output logic [3:0]        coef_we,
  output logic [7:0]        coef_addr,
  output logic [13:0]       coef_wdata,
  input  logic [4*14-1:0]   coef_rdata
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0] ADDR_CTRL      = 16'h0000;
  localparam logic [15:0] ADDR_PILOT     = 16'h0001;
  localparam logic [15:0] ADDR_CPE       = 16'h0002;
  localparam logic [15:0] ADDR_LMS       = 16'h0003;
  localparam logic [15:0] ADDR_STATUS    = 16'h0004;
  localparam logic [15:0] ADDR_MISSED    = 16'h0005;
  localparam logic [15:0] ADDR_WEIGHT0   = 16'h0008;
  localparam logic [15:0] ADDR_WEIGHT1   = 16'h0009;
  localparam logic [15:0] ADDR_WEIGHT2   = 16'h000A;
  localparam logic [15:0] ADDR_WEIGHT3   = 16'h000B;
  localparam logic [15:0] ADDR_CPE_PHASE = 16'h000C;
  localparam logic [5:0]  COEF_PAGE      = 6'b000100;

  localparam logic [3:0]  RESET_CTRL     = 4'hF;
  localparam logic [7:0]  RESET_PILOT    = 8'h1B;
  localparam logic [15:0] RESET_CPE      = 16'h1031;
  localparam logic [7:0]  RESET_LMS      = 8'h7B;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  logic       req_seen;
  logic [1:0] wake_q;
  logic       armed_q;
  logic       accept;

  pdvc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // The synchronizer shows its reset value for two cycles after a reset, so a
  // request is taken only once it has since been seen low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_q  <= 2'b00;
      armed_q <= 1'b0;
    end else begin
      wake_q <= {wake_q[0], 1'b1};
      if (wake_q[1] && !req_seen)
        armed_q <= 1'b1;
    end
  end

  assign accept = armed_q && req_seen && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack <= 1'b0;
    else if (accept)
      ack <= 1'b1;
    else if (!req_seen)
      ack <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       write_access;
  logic       coef_hit;
  logic [1:0] coef_branch;

  assign write_access = accept && req_write;
  assign coef_branch  = req_addr[9:8];
  assign coef_hit     = req_addr[15:10] == COEF_PAGE && int'(req_addr[7:2]) < POINTS;

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [3:0]  ctrl_q;
  logic [7:0]  pilot_q;
  logic [15:0] cpe_q;
  logic [7:0]  lms_q;
  logic [3:0]  missed_q;
  logic [3:0]  missed_clear;

  assign missed_clear = (write_access && req_addr == ADDR_MISSED) ? req_wdata[3:0] : 4'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q   <= RESET_CTRL;
      pilot_q  <= RESET_PILOT;
      cpe_q    <= RESET_CPE;
      lms_q    <= RESET_LMS;
      missed_q <= 4'h0;
    end else begin
      if (write_access && req_addr == ADDR_CTRL)
        ctrl_q <= req_wdata[3:0];
      if (write_access && req_addr == ADDR_PILOT)
        pilot_q <= req_wdata[7:0];
      if (write_access && req_addr == ADDR_CPE)
        cpe_q <= req_wdata;
      if (write_access && req_addr == ADDR_LMS)
        lms_q <= req_wdata[7:0];

      // New miss wins over a clear in the same cycle
      missed_q <= (missed_q & ~missed_clear) | missed;
    end
  end

  assign br_en         = ctrl_q;
  assign pilot_pattern = pilot_q;
  assign kp_shift      = cpe_q[3:0];
  assign ki_shift      = cpe_q[7:4];
  assign clr_level     = cpe_q[15:8];
  assign mu_shift      = lms_q[3:0];
  assign pilot_shift   = lms_q[7:4];

  // --------------------------------------------------------------------------
  // Coefficient tables
  // --------------------------------------------------------------------------

  // The table is written at the edge that performs the access, so coef_we is
  // not registered. Address and data come straight from the ring node's held
  // registers, which are stable from two symbol cycles before that edge.
  always_comb begin
    for (int b = 0; b < 4; b++)
      coef_we[b] = write_access && coef_hit && coef_branch == 2'(b);
  end

  assign coef_addr  = req_addr[7:0];
  assign coef_wdata = req_wdata[13:0];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [15:0] read_value;
  logic [13:0] coef_value;

  assign coef_value = coef_rdata[14*coef_branch +: 14];

  always_comb begin
    read_value = 16'h0000;
    if (coef_hit)
      read_value = {{2{coef_value[13]}}, coef_value};
    else begin
      case (req_addr)
        ADDR_CTRL:      read_value = {12'h000, ctrl_q};
        ADDR_PILOT:     read_value = {8'h00, pilot_q};
        ADDR_CPE:       read_value = cpe_q;
        ADDR_LMS:       read_value = {8'h00, lms_q};
        ADDR_STATUS:    read_value = {2'b00, dec_valid, frame_lock, included, measured, aligned};
        ADDR_MISSED:    read_value = {12'h000, missed_q};
        ADDR_WEIGHT0:   read_value = weights[0 +: 16];
        ADDR_WEIGHT1:   read_value = weights[16 +: 16];
        ADDR_WEIGHT2:   read_value = weights[32 +: 16];
        ADDR_WEIGHT3:   read_value = weights[48 +: 16];
        ADDR_CPE_PHASE: read_value = cpe_phase;
        default:        read_value = 16'h0000;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !req_write)
      rdata <= read_value;
  end

endmodule
