// ============================================================================
// pdvc_intake.sv : branch input register and SRAM delay line
// ============================================================================

module pdvc_intake (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               br_en,
  input  logic signed [11:0] br_i,
  input  logic signed [11:0] br_q,
  input  logic               br_pilot,
  input  logic [6:0]         br_agc,
  input  logic               realign,
  output logic signed [11:0] in_i,
  output logic signed [11:0] in_q,
  output logic               in_pilot,
  output logic signed [11:0] x_i,
  output logic signed [11:0] x_q,
  output logic [6:0]         x_agc,
  output logic               gate_en,
  output logic               written_ok
);

  // Symbol n is written at edge n+2 and read at edge n+277
  localparam logic [8:0] READ_DELAY  = 9'd275;
  localparam logic [8:0] DRAIN_COUNT = 9'd320;

  logic       gclk;
  logic [6:0] in_agc;
  logic       in_valid;
  logic [8:0] wr_index;
  logic [7:0] rd_addr;
  logic       write_odd;
  logic [8:0] drain;
  logic [9:0] written;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  assign gate_en = br_en | (drain != 9'd0);

  pdvc_icg u_icg (
    .clk     (clk),
    .enable  (gate_en),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 9'd0;
    end else if (br_en) begin
      drain <= DRAIN_COUNT;
    end else if (drain != 9'd0) begin
      drain <= drain - 9'd1;
    end
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The input registers stay on the free clock: a disabled branch still
  // checks its pilots, and the first symbol after BR_EN rises is written.
  always_ff @(posedge clk) begin
    in_i   <= br_i;
    in_q   <= br_q;
    in_agc <= br_agc;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pilot <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      in_pilot <= br_pilot;
      in_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Write and read indices
  // ==========================================================================

  // wr_index is the number of the symbol in the input registers, so it
  // starts from all ones and reaches 0 at the first captured symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_index <= 9'h1ff;
    end else begin
      wr_index <= wr_index + 9'd1;
    end
  end

  assign rd_addr   = 8'((wr_index - READ_DELAY) >> 1);
  assign write_odd = wr_index[0];

  // ==========================================================================
  // Written count
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 10'd0;
    end else if (realign || !br_en) begin
      written <= 10'd0;
    end else if (!written[9]) begin
      written <= written + 10'd1;
    end
  end

  assign written_ok = written[9];

  // ==========================================================================
  // Bank registers
  // ==========================================================================

  // These drive the macro pins directly and are placed beside them.
  logic        bank_csb_a;
  logic        bank_csb_b;
  logic        bank_web_a;
  logic        bank_web_b;
  logic [7:0]  bank_addr_a;
  logic [7:0]  bank_addr_b;
  logic [31:0] bank_din_a;
  logic [31:0] bank_din_b;
  logic        write_active;
  logic        read_active;
  logic [31:0] in_word;

  assign write_active = br_en & in_valid;
  assign in_word      = {in_agc, in_pilot, in_q, in_i};

  // Chip selects run on the free clock so that they go inactive when the
  // gate closes instead of holding their last value. A read is selected only
  // if the gate stays open at the edge where the macro performs it, which
  // the drain count after this edge tells.
  assign read_active = br_en | (drain > 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_csb_a <= 1'b1;
      bank_csb_b <= 1'b1;
    end else if (write_odd) begin
      bank_csb_a <= !read_active;
      bank_csb_b <= !write_active;
    end else begin
      bank_csb_a <= !write_active;
      bank_csb_b <= !read_active;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_web_a <= 1'b1;
      bank_web_b <= 1'b1;
    end else begin
      bank_web_a <= write_odd;
      bank_web_b <= !write_odd;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_odd) begin
      bank_addr_a <= rd_addr;
      bank_addr_b <= wr_index[8:1];
      bank_din_b  <= in_word;
    end else begin
      bank_addr_a <= wr_index[8:1];
      bank_addr_b <= rd_addr;
      bank_din_a  <= in_word;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [31:0] dout_a;
  logic [31:0] dout_b;

  pdvc_sram u_bank_a (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (bank_csb_a),
    .web     (bank_web_a),
    .addr    (bank_addr_a),
    .din     (bank_din_a),
    .dout    (dout_a)
  );

  pdvc_sram u_bank_b (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (bank_csb_b),
    .web     (bank_web_b),
    .addr    (bank_addr_b),
    .din     (bank_din_b),
    .dout    (dout_b)
  );

  // ==========================================================================
  // Capture and X0
  // ==========================================================================

  logic [31:0] rd_a_q;
  logic [31:0] rd_b_q;
  // the stored pilot flag is not needed after X0
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] x_word;
  // verilator lint_on UNUSEDSIGNAL

  // Read data is valid only from after the falling edge until shortly after
  // the next rising edge, so both capture registers load on every edge.
  always_ff @(posedge gclk) begin
    rd_a_q <= dout_a;
    rd_b_q <= dout_b;
  end

  // The symbol in the capture registers has the parity of wr_index
  assign x_word = write_odd ? rd_b_q : rd_a_q;

  always_ff @(posedge gclk) begin
    x_i   <= x_word[11:0];
    x_q   <= x_word[23:12];
    x_agc <= x_word[31:25];
  end

endmodule
