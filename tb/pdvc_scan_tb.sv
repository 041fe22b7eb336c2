// ============================================================================
// pdvc_scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

package pdvc_scan_pkg;

  int srams        = 0;
  int sram_edges   = 0;
  int sram_selects = 0;

endpackage

// ============================================================================
// SRAM deselect monitor, bound into every macro
// ============================================================================

module pdvc_scan_deselect (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  initial pdvc_scan_pkg::srams++;

  always @(posedge clk0) begin
    pdvc_scan_pkg::sram_edges++;
    if (csb0 !== 1'b1) begin
      if (pdvc_scan_pkg::sram_selects == 0)
        $display("SRAM SELECTED: %m port 0 at %0.1f ns, csb0 %b", $realtime, csb0);
      pdvc_scan_pkg::sram_selects++;
    end
  end

  always @(posedge clk1) begin
    if (csb1 !== 1'b1) begin
      if (pdvc_scan_pkg::sram_selects == 0)
        $display("SRAM SELECTED: %m port 1 at %0.1f ns, csb1 %b", $realtime, csb1);
      pdvc_scan_pkg::sram_selects++;
    end
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 pdvc_scan_deselect deselect (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);

module pdvc_scan_tb;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int  CHAINS        = 9;
  localparam int  SYMBOL_CHAINS = 8;
  localparam int  SRAMS         = 8;
  localparam int  MAX_LENGTH    = 8192;
  localparam int  PREFIX        = 16;
  localparam int  RANDOM_EXTRA  = 64;
  localparam int  MAX_PATTERN   = 2 * PREFIX + MAX_LENGTH + RANDOM_EXTRA;
  localparam real SCAN_PERIOD   = 40.0;
  localparam real RING_PERIOD   = 40.0;
  localparam real RING_START    = 7.0;
  localparam real LONGER_PERIOD = SCAN_PERIOD > RING_PERIOD ? SCAN_PERIOD : RING_PERIOD;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic       clk_sym      = 1'b0;
  logic       clk_ring     = 1'b0;
  logic [7:0] scan_in_sym  = '0;
  logic       scan_in_ring = 1'b0;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  assign scan_in = {scan_in_ring, scan_in_sym};

  // Both resets stay released, since test_mode takes the pins straight to
  // the flops and a low pin would clear every chain.
  pdvc dut (
    .clk_sym        (clk_sym),
    .rst_sym_n      (1'b1),
    .br0_i          (12'd0),
    .br0_q          (12'd0),
    .br0_pilot      (1'b0),
    .br0_agc        (7'd0),
    .br1_i          (12'd0),
    .br1_q          (12'd0),
    .br1_pilot      (1'b0),
    .br1_agc        (7'd0),
    .br2_i          (12'd0),
    .br2_q          (12'd0),
    .br2_pilot      (1'b0),
    .br2_agc        (7'd0),
    .br3_i          (12'd0),
    .br3_q          (12'd0),
    .br3_pilot      (1'b0),
    .br3_agc        (7'd0),
    .dec_valid      (),
    .dec_i          (),
    .dec_q          (),
    .dec_rel        (),
    .dec_pilot      (),
    .clk_ring       (clk_ring),
    .rst_ring_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chain lengths and patterns
  // ==========================================================================

  string       length_file    = "";
  int unsigned seed           = 1;
  int          pattern_length = 0;

  // One entry more than there are chains, which must stay unwritten
  logic [31:0] lengths [0:CHAINS];
  bit          pattern [0:CHAINS-1][0:MAX_PATTERN-1];

  int errors = 0;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic load_lengths();
    int longest = 0;

    foreach (lengths[k])
      lengths[k] = 'x;
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("ERROR: +lengths=FILE not given");
      errors++;
      return;
    end
    void'($value$plusargs("seed=%d", seed));
    $readmemh(length_file, lengths);

    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(lengths[k]) || lengths[k] == 0 || lengths[k] > MAX_LENGTH) begin
        $display("ERROR: %s gives no usable length for chain %0d", length_file, k);
        errors++;
      end else if (lengths[k] > longest)
        longest = lengths[k];
    end
    if (!$isunknown(lengths[CHAINS])) begin
      $display("ERROR: %s lists more than %0d chains", length_file, CHAINS);
      errors++;
    end
    pattern_length = 2 * PREFIX + longest + RANDOM_EXTRA;
  endtask

  // Zeros, then ones, then a pseudo-random run of each chain's own, so that
  // a stuck bit, a short or long chain and two crossed chains all show.
  task automatic make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      int unsigned state = seed * 32'h9e37_79b9 + (k + 1) * 32'h85eb_ca6b;
      if (state == 0)
        state = 1;
      for (int i = 0; i < pattern_length; i++) begin
        state = xorshift(state);
        if (i < PREFIX)
          pattern[k][i] = 1'b0;
        else if (i < 2 * PREFIX)
          pattern[k][i] = 1'b1;
        else
          pattern[k][i] = state[16];
      end
    end
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int   compared    [0:CHAINS-1];
  int   mismatches  [0:CHAINS-1];
  int   known_after [0:CHAINS-1];
  int   first_bit   [0:CHAINS-1];
  int   first_shift [0:CHAINS-1];
  real  first_time  [0:CHAINS-1];
  logic first_seen  [0:CHAINS-1];

  // Called after rising edge number shift of the chain's clock. The last
  // flop then holds bit shift - length, and earlier it holds start state.
  task automatic sample(int chain, int shift);
    int   index = shift - lengths[chain];
    logic seen  = scan_out[chain];

    if (known_after[chain] < 0 && !$isunknown(seen))
      known_after[chain] = shift;
    if (index < 0 || index >= pattern_length)
      return;

    compared[chain]++;
    if (seen !== pattern[chain][index]) begin
      if (mismatches[chain] == 0) begin
        first_bit[chain]   = index;
        first_shift[chain] = shift;
        first_time[chain]  = $realtime;
        first_seen[chain]  = seen;
      end
      mismatches[chain]++;
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  task automatic wait_edge(int domain, bit rising);
    if (domain == 0) begin
      if (rising) @(posedge clk_sym);
      else        @(negedge clk_sym);
    end else begin
      if (rising) @(posedge clk_ring);
      else        @(negedge clk_ring);
    end
  endtask

  task automatic drive(int chain, logic value);
    if (chain < SYMBOL_CHAINS)
      scan_in_sym[chain] = value;
    else
      scan_in_ring = value;
  endtask

  // Bit i goes in while the clock is low before edge i + 1, and scan_out is
  // read at the falling edge after each rising one.
  task automatic shift_domain(int domain);
    int first   = domain == 0 ? 0 : SYMBOL_CHAINS;
    int last    = domain == 0 ? SYMBOL_CHAINS - 1 : CHAINS - 1;
    int longest = 0;

    for (int k = first; k <= last; k++)
      if (lengths[k] > longest)
        longest = lengths[k];

    for (int shift = 1; shift <= longest + pattern_length; shift++) begin
      for (int k = first; k <= last; k++)
        drive(k, shift - 1 < pattern_length ? pattern[k][shift - 1] : 1'b0);
      wait_edge(domain, 1'b1);
      wait_edge(domain, 1'b0);
      for (int k = first; k <= last; k++)
        sample(k, shift);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    real limit_ns;
    int  longest;
    int  worst;

    load_lengths();
    if (errors > 0) begin
      $display("SCAN FAIL: chain lengths not loaded");
      $fatal(1, "scan shift not run");
    end
    make_patterns();

    longest = 0;
    worst   = -1;
    foreach (compared[k]) begin
      compared[k]    = 0;
      mismatches[k]  = 0;
      known_after[k] = -1;
      if (lengths[k] > longest)
        longest = lengths[k];
    end

    // clocks and watchdog
    limit_ns = (longest + pattern_length + 4) * LONGER_PERIOD + RING_START + 1000.0;
    fork
      forever #(SCAN_PERIOD / 2.0) clk_sym = ~clk_sym;
      begin
        #(RING_START);
        forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
      end
      begin
        #(limit_ns);
        $display("SCAN FAIL: watchdog at %0.1f ns", $realtime);
        $fatal(1, "scan shift did not finish");
      end
    join_none

    fork
      shift_domain(0);
      shift_domain(1);
    join

    // per-chain results
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches, output known after %0d shifts",
               k, lengths[k], compared[k], mismatches[k], known_after[k]);
      if (compared[k] != pattern_length) begin
        $display("ERROR: chain %0d compared %0d bits of %0d", k, compared[k], pattern_length);
        errors++;
      end
      if (mismatches[k] == 0)
        continue;
      errors++;
      $display("MISMATCH chain %0d bit %0d at shift %0d (%0.1f ns): expected %b, seen %b",
               k, first_bit[k], first_shift[k], first_time[k], pattern[k][first_bit[k]],
               first_seen[k]);
      // From an unknown start, the output turns known after as many shifts as
      // there are flops behind the first one whose scan input is constant, or
      // after fewer than the length when the chain is short.
      if (known_after[k] > 0 && known_after[k] < lengths[k])
        $display("EARLY chain %0d position %0d: output known after %0d shifts of %0d",
                 k, lengths[k] - known_after[k], known_after[k], lengths[k]);
      if (worst < 0 || first_time[k] < first_time[worst])
        worst = k;
    end

    // SRAM chip selects
    $display("SRAMs %0d, clock edges %0d, selected %0d", pdvc_scan_pkg::srams,
             pdvc_scan_pkg::sram_edges, pdvc_scan_pkg::sram_selects);
    if (pdvc_scan_pkg::srams != SRAMS) begin
      $display("ERROR: %0d SRAMs found, %0d expected", pdvc_scan_pkg::srams, SRAMS);
      errors++;
    end
    if (pdvc_scan_pkg::sram_edges == 0) begin
      $display("ERROR: no SRAM clock edge seen");
      errors++;
    end
    if (pdvc_scan_pkg::sram_selects > 0) begin
      $display("ERROR: SRAM chip select active %0d times while scan_en is 1",
               pdvc_scan_pkg::sram_selects);
      errors++;
    end

    // verdict
    if (errors == 0)
      $display("SCAN PASS");
    else if (worst >= 0) begin
      $display("SCAN FAIL: chain %0d bit %0d, %0d errors", worst, first_bit[worst], errors);
      $fatal(1, "scan shift failed");
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
