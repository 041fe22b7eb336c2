// ============================================================================
// pdvc_interp.sv : pilot phase window and track interpolation
// ============================================================================

module pdvc_interp #(
  parameter int POINTS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        new_valid,
  input  logic [15:0] new_phase,
  input  logic        new_ok,
  input  logic [1:0]  new_group,
  input  logic        shift,
  input  logic [1:0]  shift_group,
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

  // Each word has its own gate, opened only by a write to it, so the
  // table holds its value without a multiplexer. Every gate with reset
  // flops behind it also opens during reset, because a simulator clears
  // such a flop only on an edge of its clock or of the reset, and the
  // reset may be low from time zero.
  for (genvar p = 0; p < POINTS; p++) begin : g_point
    for (genvar j = 0; j < 4; j++) begin : g_tap
      logic               word_clk;
      logic signed [13:0] word;

      pdvc_icg #(
        .DRIVE (2)
      ) u_icg (
        .clk     (clk),
        .enable  (!rst_n || (coef_we && coef_addr == 8'(4 * p + j))),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= linear_coef(p, j);
        end else begin
          word <= coef_wdata;
        end
      end

      assign coef[p][j] = word;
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
  logic [1:0]  newest_group;
  logic        newest_due;
  logic [15:0] window [4];
  logic [3:0]  window_ok;
  logic        newest_clk;
  logic [1:0]  window_clk;

  pdvc_icg #(
    .DRIVE (2)
  ) u_icg_newest (
    .clk     (clk),
    .enable  (!rst_n || new_valid),
    .scan_en (scan_en),
    .gclk    (newest_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest       <= '0;
      newest_ok    <= 1'b0;
      newest_group <= 2'd0;
    end else begin
      newest       <= new_phase;
      newest_ok    <= new_ok;
      newest_group <= new_group;
    end
  end

  // The shift for interval k expects group k+2. A newest phase of another
  // group (one that a stretched interval left there, or a later one that
  // came early after a shortened interval) enters the window as not valid.
  assign newest_due = newest_ok && newest_group == shift_group;

  // two gates of about 34 flops each, like every gate below
  for (genvar half = 0; half < 2; half++) begin : g_window
    pdvc_icg u_icg (
      .clk     (clk),
      .enable  (!rst_n || shift),
      .scan_en (scan_en),
      .gclk    (window_clk[half])
    );
  end

  // Each half is a register of its own, written from its own gate, and the
  // window is their concatenation, so that no array is written from two
  // clocks.
  logic [15:0] window_0;
  logic [15:0] window_1;
  logic [15:0] window_2;
  logic [15:0] window_3;
  logic [1:0]  window_ok_lo;
  logic [1:0]  window_ok_hi;

  always_ff @(posedge window_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      window_0     <= '0;
      window_1     <= '0;
      window_ok_lo <= 2'b00;
    end else begin
      window_0     <= window_1;
      window_1     <= window_2;
      window_ok_lo <= {window_ok_hi[0], window_ok_lo[1]};
    end
  end

  always_ff @(posedge window_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      window_2     <= '0;
      window_3     <= '0;
      window_ok_hi <= 2'b00;
    end else begin
      window_2     <= window_3;
      window_3     <= newest;
      window_ok_hi <= {newest_due, window_ok_hi[1]};
    end
  end

  assign window[0] = window_0;
  assign window[1] = window_1;
  assign window[2] = window_2;
  assign window[3] = window_3;
  assign window_ok = {window_ok_hi, window_ok_lo};

  // ==========================================================================
  // Track pipeline loads
  // ==========================================================================

  // I1 reads the window, the table and the point, so it loads only at the
  // edge after one of them changed, and I2 and I3 follow one and two edges
  // later. The flags reset to one, so that every stage loads during and
  // right after a reset, as an ungated pipeline would.
  logic [POINT_BITS-1:0] point;
  logic [POINT_BITS-1:0] point_q;
  logic                  window_moved_q;
  logic                  table_written_q;
  logic                  load_i1;
  logic                  load_i2;
  logic                  load_i3;

  assign point   = ipos[6 -: POINT_BITS];
  assign load_i1 = window_moved_q || table_written_q || point != point_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_q         <= '0;
      window_moved_q  <= 1'b1;
      table_written_q <= 1'b1;
      load_i2         <= 1'b1;
      load_i3         <= 1'b1;
    end else begin
      point_q         <= point;
      window_moved_q  <= shift;
      table_written_q <= coef_we;
      load_i2         <= load_i1;
      load_i3         <= load_i2;
    end
  end

  // I1 and I2 have a gate for each tap and one for the near phase
  logic [4:0] i1_clk;
  logic [4:0] i2_clk;
  logic       i3_clk;

  for (genvar part = 0; part < 5; part++) begin : g_track_gate
    pdvc_icg #(
      .DRIVE (part < 4 ? 4 : 2)
    ) u_icg_i1 (
      .clk     (clk),
      .enable  (load_i1),
      .scan_en (scan_en),
      .gclk    (i1_clk[part])
    );

    pdvc_icg #(
      .DRIVE (part < 4 ? 4 : 2)
    ) u_icg_i2 (
      .clk     (clk),
      .enable  (load_i2),
      .scan_en (scan_en),
      .gclk    (i2_clk[part])
    );
  end

  pdvc_icg #(
    .DRIVE (2)
  ) u_icg_i3 (
    .clk     (clk),
    .enable  (load_i3),
    .scan_en (scan_en),
    .gclk    (i3_clk)
  );

  // ==========================================================================
  // I1: differences and coefficients
  // ==========================================================================

  logic [15:0]           near;
  logic signed [15:0]    difference_i1 [4];
  logic signed [13:0]    coef_i1 [4];
  logic [15:0]           near_i1;

  assign near = ipos[6] ? window[2] : window[1];

  // each tap's registers are its own, on the tap's gate
  for (genvar j = 0; j < 4; j++) begin : g_i1
    logic signed [15:0] difference;
    logic signed [13:0] coef_q;

    always_ff @(posedge i1_clk[j]) begin
      difference <= window[j] - near;
      coef_q     <= coef[point][j];
    end

    assign difference_i1[j] = difference;
    assign coef_i1[j]       = coef_q;
  end

  always_ff @(posedge i1_clk[4]) begin
    near_i1 <= near;
  end

  // ==========================================================================
  // I2: products
  // ==========================================================================

  logic signed [29:0] product_i2 [4];
  logic [15:0]        near_i2;

  for (genvar j = 0; j < 4; j++) begin : g_i2
    logic signed [29:0] product;

    always_ff @(posedge i2_clk[j]) begin
      product <= coef_i1[j] * difference_i1[j];
    end

    assign product_i2[j] = product;
  end

  always_ff @(posedge i2_clk[4]) begin
    near_i2 <= near_i1;
  end

  // ==========================================================================
  // I3: track register
  // ==========================================================================

  // only the low 16 bits of the rounded sum reach theta
  function automatic logic [15:0] track(input logic [15:0] base, input logic signed [31:0] sum);
    return base + 16'((sum + 32'sd2048) >>> 12);
  endfunction

  always_ff @(posedge i3_clk) begin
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
