// ============================================================================
// pdvc.sv : Pabna-DVC four-branch diversity combiner top
// ============================================================================

module pdvc #(
  parameter int INTERP_POINTS = 16
) (
  input  logic        clk_sym,
  input  logic        rst_sym_n,
  input  logic [11:0] br0_i,
  input  logic [11:0] br0_q,
  input  logic        br0_pilot,
  input  logic [6:0]  br0_agc,
  input  logic [11:0] br1_i,
  input  logic [11:0] br1_q,
  input  logic        br1_pilot,
  input  logic [6:0]  br1_agc,
  input  logic [11:0] br2_i,
  input  logic [11:0] br2_q,
  input  logic        br2_pilot,
  input  logic [6:0]  br2_agc,
  input  logic [11:0] br3_i,
  input  logic [11:0] br3_q,
  input  logic        br3_pilot,
  input  logic [6:0]  br3_agc,
  output logic        dec_valid,
  output logic [11:0] dec_i,
  output logic [11:0] dec_q,
  output logic [7:0]  dec_rel,
  output logic        dec_pilot,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 9'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_sym;
  logic rst_ring;
  logic sym_ready;

  pdvc_reset_sync u_rst_sym (
    .clk         (clk_sym),
    .rst_async_n (rst_sym_n),
    .test_mode   (test_mode),
    .rst_n       (rst_sym)
  );

  pdvc_reset_sync u_rst_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_n       (rst_ring)
  );

  // The ring node sees the symbol reset through its own synchronizer
  pdvc_reset_sync u_rst_sym_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_sym_n),
    .test_mode   (test_mode),
    .rst_n       (sym_ready)
  );

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  logic [3:0]  br_en;
  logic [7:0]  pilot_pattern;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [7:0]  clr_level;
  logic [3:0]  mu_shift;
  logic [3:0]  pilot_shift;
  logic [3:0]  aligned;
  logic [3:0]  measured;
  logic [3:0]  included;
  logic        frame_lock;
  logic [3:0]  missed;
  logic [63:0] weights;
  logic [15:0] cpe;
  logic [3:0]  coef_we;
  logic [7:0]  coef_addr;
  logic [13:0] coef_wdata;
  logic [55:0] coef_rdata;

  // ==========================================================================
  // Intakes
  // ==========================================================================

  logic [47:0] in_i;
  logic [47:0] in_q;
  logic [3:0]  in_pilot;
  logic [47:0] x_i;
  logic [47:0] x_q;
  logic [27:0] x_agc;
  logic [3:0]  gate_en;
  logic [3:0]  written_ok;
  logic [3:0]  realign;
  logic [3:0]  br_pilot;

  assign br_pilot = {br3_pilot, br2_pilot, br1_pilot, br0_pilot};

  pdvc_intake u_intake0 (
    .clk        (clk_sym),
    .rst_n      (rst_sym),
    .scan_en    (scan_en),
    .br_en      (br_en[0]),
    .br_i       (br0_i),
    .br_q       (br0_q),
    .br_pilot   (br0_pilot),
    .br_agc     (br0_agc),
    .realign    (realign[0]),
    .in_i       (in_i[11:0]),
    .in_q       (in_q[11:0]),
    .in_pilot   (in_pilot[0]),
    .x_i        (x_i[11:0]),
    .x_q        (x_q[11:0]),
    .x_agc      (x_agc[6:0]),
    .gate_en    (gate_en[0]),
    .written_ok (written_ok[0])
  );

  pdvc_intake u_intake1 (
    .clk        (clk_sym),
    .rst_n      (rst_sym),
    .scan_en    (scan_en),
    .br_en      (br_en[1]),
    .br_i       (br1_i),
    .br_q       (br1_q),
    .br_pilot   (br1_pilot),
    .br_agc     (br1_agc),
    .realign    (realign[1]),
    .in_i       (in_i[23:12]),
    .in_q       (in_q[23:12]),
    .in_pilot   (in_pilot[1]),
    .x_i        (x_i[23:12]),
    .x_q        (x_q[23:12]),
    .x_agc      (x_agc[13:7]),
    .gate_en    (gate_en[1]),
    .written_ok (written_ok[1])
  );

  pdvc_intake u_intake2 (
    .clk        (clk_sym),
    .rst_n      (rst_sym),
    .scan_en    (scan_en),
    .br_en      (br_en[2]),
    .br_i       (br2_i),
    .br_q       (br2_q),
    .br_pilot   (br2_pilot),
    .br_agc     (br2_agc),
    .realign    (realign[2]),
    .in_i       (in_i[35:24]),
    .in_q       (in_q[35:24]),
    .in_pilot   (in_pilot[2]),
    .x_i        (x_i[35:24]),
    .x_q        (x_q[35:24]),
    .x_agc      (x_agc[20:14]),
    .gate_en    (gate_en[2]),
    .written_ok (written_ok[2])
  );

  pdvc_intake u_intake3 (
    .clk        (clk_sym),
    .rst_n      (rst_sym),
    .scan_en    (scan_en),
    .br_en      (br_en[3]),
    .br_i       (br3_i),
    .br_q       (br3_q),
    .br_pilot   (br3_pilot),
    .br_agc     (br3_agc),
    .realign    (realign[3]),
    .in_i       (in_i[47:36]),
    .in_q       (in_q[47:36]),
    .in_pilot   (in_pilot[3]),
    .x_i        (x_i[47:36]),
    .x_q        (x_q[47:36]),
    .x_agc      (x_agc[27:21]),
    .gate_en    (gate_en[3]),
    .written_ok (written_ok[3])
  );

  // ==========================================================================
  // Frame timing
  // ==========================================================================

  logic [3:0] group_step;
  logic [3:0] group_valid;
  logic [1:0] group_num;
  logic [6:0] ipos;
  logic       shift;
  logic [1:0] shift_group;
  logic [6:0] x0_pos;
  logic       x0_lock;

  pdvc_frame u_frame (
    .clk         (clk_sym),
    .rst_n       (rst_sym),
    .br_en       (br_en),
    .br_pilot    (br_pilot),
    .in_pilot    (in_pilot),
    .written_ok  (written_ok),
    .realign     (realign),
    .aligned     (aligned),
    .measured    (measured),
    .frame_lock  (frame_lock),
    .missed      (missed),
    .group_step  (group_step),
    .group_valid (group_valid),
    .group_num   (group_num),
    .ipos        (ipos),
    .shift       (shift),
    .shift_group (shift_group),
    .x0_pos      (x0_pos),
    .x0_lock     (x0_lock)
  );

  // ==========================================================================
  // Pilot phase estimator
  // ==========================================================================

  logic [3:0]  new_valid;
  logic [15:0] new_phase;
  logic        new_ok;
  logic [1:0]  new_group;

  pdvc_pilot_est u_pilot_est (
    .clk           (clk_sym),
    .rst_n         (rst_sym),
    .scan_en       (scan_en),
    .in_i          (in_i),
    .in_q          (in_q),
    .pilot_pattern (pilot_pattern),
    .group_step    (group_step),
    .group_valid   (group_valid),
    .group_num     (group_num),
    .new_valid     (new_valid),
    .new_phase     (new_phase),
    .new_ok        (new_ok),
    .new_group     (new_group)
  );

  // ==========================================================================
  // Phase interpolators
  // ==========================================================================

  logic [63:0] theta;
  logic [3:0]  theta_inc;

  pdvc_interp #(
    .POINTS (INTERP_POINTS)
  ) u_interp0 (
    .clk         (clk_sym),
    .rst_n       (rst_sym),
    .scan_en     (scan_en),
    .new_valid   (new_valid[0]),
    .new_phase   (new_phase),
    .new_ok      (new_ok),
    .new_group   (new_group),
    .shift       (shift),
    .shift_group (shift_group),
    .ipos        (ipos),
    .coef_we     (coef_we[0]),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata[13:0]),
    .theta       (theta[15:0]),
    .theta_inc   (theta_inc[0])
  );

  pdvc_interp #(
    .POINTS (INTERP_POINTS)
  ) u_interp1 (
    .clk         (clk_sym),
    .rst_n       (rst_sym),
    .scan_en     (scan_en),
    .new_valid   (new_valid[1]),
    .new_phase   (new_phase),
    .new_ok      (new_ok),
    .new_group   (new_group),
    .shift       (shift),
    .shift_group (shift_group),
    .ipos        (ipos),
    .coef_we     (coef_we[1]),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata[27:14]),
    .theta       (theta[31:16]),
    .theta_inc   (theta_inc[1])
  );

  pdvc_interp #(
    .POINTS (INTERP_POINTS)
  ) u_interp2 (
    .clk         (clk_sym),
    .rst_n       (rst_sym),
    .scan_en     (scan_en),
    .new_valid   (new_valid[2]),
    .new_phase   (new_phase),
    .new_ok      (new_ok),
    .new_group   (new_group),
    .shift       (shift),
    .shift_group (shift_group),
    .ipos        (ipos),
    .coef_we     (coef_we[2]),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata[41:28]),
    .theta       (theta[47:32]),
    .theta_inc   (theta_inc[2])
  );

  pdvc_interp #(
    .POINTS (INTERP_POINTS)
  ) u_interp3 (
    .clk         (clk_sym),
    .rst_n       (rst_sym),
    .scan_en     (scan_en),
    .new_valid   (new_valid[3]),
    .new_phase   (new_phase),
    .new_ok      (new_ok),
    .new_group   (new_group),
    .shift       (shift),
    .shift_group (shift_group),
    .ipos        (ipos),
    .coef_we     (coef_we[3]),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata[55:42]),
    .theta       (theta[63:48]),
    .theta_inc   (theta_inc[3])
  );

  // ==========================================================================
  // Derotators
  // ==========================================================================

  logic [3:0]  derot_clk;
  logic [51:0] y_i;
  logic [51:0] y_q;
  logic [3:0]  y_inc;
  logic [3:0]  y_inc_next;

  pdvc_icg u_icg_derot0 (
    .clk     (clk_sym),
    .enable  (gate_en[0]),
    .scan_en (scan_en),
    .gclk    (derot_clk[0])
  );

  pdvc_derot u_derot0 (
    .clk        (derot_clk[0]),
    .rst_n      (rst_sym),
    .x_i        (x_i[11:0]),
    .x_q        (x_q[11:0]),
    .x_agc      (x_agc[6:0]),
    .theta      (theta[15:0]),
    .theta_inc  (theta_inc[0]),
    .cpe        (cpe),
    .y_i        (y_i[12:0]),
    .y_q        (y_q[12:0]),
    .y_inc      (y_inc[0]),
    .y_inc_next (y_inc_next[0])
  );

  pdvc_icg u_icg_derot1 (
    .clk     (clk_sym),
    .enable  (gate_en[1]),
    .scan_en (scan_en),
    .gclk    (derot_clk[1])
  );

  pdvc_derot u_derot1 (
    .clk        (derot_clk[1]),
    .rst_n      (rst_sym),
    .x_i        (x_i[23:12]),
    .x_q        (x_q[23:12]),
    .x_agc      (x_agc[13:7]),
    .theta      (theta[31:16]),
    .theta_inc  (theta_inc[1]),
    .cpe        (cpe),
    .y_i        (y_i[25:13]),
    .y_q        (y_q[25:13]),
    .y_inc      (y_inc[1]),
    .y_inc_next (y_inc_next[1])
  );

  pdvc_icg u_icg_derot2 (
    .clk     (clk_sym),
    .enable  (gate_en[2]),
    .scan_en (scan_en),
    .gclk    (derot_clk[2])
  );

  pdvc_derot u_derot2 (
    .clk        (derot_clk[2]),
    .rst_n      (rst_sym),
    .x_i        (x_i[35:24]),
    .x_q        (x_q[35:24]),
    .x_agc      (x_agc[20:14]),
    .theta      (theta[47:32]),
    .theta_inc  (theta_inc[2]),
    .cpe        (cpe),
    .y_i        (y_i[38:26]),
    .y_q        (y_q[38:26]),
    .y_inc      (y_inc[2]),
    .y_inc_next (y_inc_next[2])
  );

  pdvc_icg u_icg_derot3 (
    .clk     (clk_sym),
    .enable  (gate_en[3]),
    .scan_en (scan_en),
    .gclk    (derot_clk[3])
  );

  pdvc_derot u_derot3 (
    .clk        (derot_clk[3]),
    .rst_n      (rst_sym),
    .x_i        (x_i[47:36]),
    .x_q        (x_q[47:36]),
    .x_agc      (x_agc[27:21]),
    .theta      (theta[63:48]),
    .theta_inc  (theta_inc[3]),
    .cpe        (cpe),
    .y_i        (y_i[51:39]),
    .y_q        (y_q[51:39]),
    .y_inc      (y_inc[3]),
    .y_inc_next (y_inc_next[3])
  );

  // ==========================================================================
  // Combiner
  // ==========================================================================

  pdvc_combiner u_combiner (
    .clk           (clk_sym),
    .rst_n         (rst_sym),
    .y_i           (y_i),
    .y_q           (y_q),
    .y_inc         (y_inc),
    .y_inc_next    (y_inc_next),
    .x0_pos        (x0_pos),
    .x0_lock       (x0_lock),
    .pilot_pattern (pilot_pattern),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .clr_level     (clr_level),
    .mu_shift      (mu_shift),
    .pilot_shift   (pilot_shift),
    .cpe           (cpe),
    .dec_valid     (dec_valid),
    .dec_pilot     (dec_pilot),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .dec_rel       (dec_rel),
    .included      (included),
    .weights       (weights)
  );

  // ==========================================================================
  // Register file and ring node
  // ==========================================================================

  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [15:0] req_wdata;
  logic        ack;
  logic [15:0] rdata;

  pdvc_regs #(
    .POINTS (INTERP_POINTS)
  ) u_regs (
    .clk           (clk_sym),
    .rst_n         (rst_sym),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .rdata         (rdata),
    .br_en         (br_en),
    .pilot_pattern (pilot_pattern),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .clr_level     (clr_level),
    .mu_shift      (mu_shift),
    .pilot_shift   (pilot_shift),
    .aligned       (aligned),
    .measured      (measured),
    .included      (included),
    .frame_lock    (frame_lock),
    .dec_valid     (dec_valid),
    .missed        (missed),
    .weights       (weights),
    .cpe_phase     (cpe),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata)
  );

  pdvc_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (rst_ring),
    .sym_ready      (sym_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .rdata          (rdata)
  );

endmodule
