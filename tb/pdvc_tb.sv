// ============================================================================
// pdvc_tb.sv : self-checking testbench of the combiner top
// ============================================================================

`timescale 1ns / 1ps

module pdvc_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int  MAX_CYCLES      = 65536;
  localparam int  MAX_EVENTS      = 1024;
  localparam int  SHOWN           = 8;
  localparam real RING_PERIOD_NS  = 40.0;
  localparam real RING_START_NS   = 7.0;
  localparam int  RING_DELAY      = 8;
  localparam int  RING_DRAIN      = 24;
  localparam int  PASS_GAP        = 20;
  localparam real THROUGHPUT_MIN  = 84.0;
  localparam int  LATENCY_MAX     = 290;
  localparam int  CPE_LOOP_MAX    = 12;
  localparam int  LMS_LOOP_MAX    = 8;
  localparam int  INTERVAL        = 128;
  localparam int  WINDOW_COUNT    = 8;
  localparam int  WINDOW_POINTS   = 16384;
  localparam int  WINDOW_HEAD     = 4;
  localparam int  WINDOW_FIELDS   = 5;
  localparam int  WINDOW_LINES    = WINDOW_HEAD + WINDOW_FIELDS * WINDOW_COUNT + WINDOW_POINTS;
  localparam int  ALIGN_LIMIT     = 100000;

  // Interval k is combined only once pilot group k+2 has arrived, so no
  // output pilot group can belong to an input group less than two intervals
  // old. This settles which 128-cycle alias of a group is its own.
  localparam int  LOOKAHEAD       = 2 * INTERVAL;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic             clk_sym        = 1'b0;
  logic             rst_sym_n;
  logic [3:0][11:0] br_i           = '0;
  logic [3:0][11:0] br_q           = '0;
  logic [3:0]       br_pilot       = '0;
  logic [3:0][6:0]  br_agc         = '0;
  logic             dec_valid;
  logic [11:0]      dec_i;
  logic [11:0]      dec_q;
  logic [7:0]       dec_rel;
  logic             dec_pilot;
  logic             clk_ring       = 1'b0;
  logic             rst_ring_n;
  logic             ring_in_valid  = 1'b0;
  logic [15:0]      ring_in_data   = '0;
  logic             ring_out_valid;
  logic [15:0]      ring_out_data;
  logic             test_mode      = 1'b0;
  logic             scan_en        = 1'b0;
  logic [8:0]       scan_in        = '0;
  logic [8:0]       scan_out;

  pdvc dut (
    .clk_sym        (clk_sym),
    .rst_sym_n      (rst_sym_n),
    .br0_i          (br_i[0]),
    .br0_q          (br_q[0]),
    .br0_pilot      (br_pilot[0]),
    .br0_agc        (br_agc[0]),
    .br1_i          (br_i[1]),
    .br1_q          (br_q[1]),
    .br1_pilot      (br_pilot[1]),
    .br1_agc        (br_agc[1]),
    .br2_i          (br_i[2]),
    .br2_q          (br_q[2]),
    .br2_pilot      (br_pilot[2]),
    .br2_agc        (br_agc[2]),
    .br3_i          (br_i[3]),
    .br3_q          (br_q[3]),
    .br3_pilot      (br_pilot[3]),
    .br3_agc        (br_agc[3]),
    .dec_valid      (dec_valid),
    .dec_i          (dec_i),
    .dec_q          (dec_q),
    .dec_rel        (dec_rel),
    .dec_pilot      (dec_pilot),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string        case_name   = "";
  string        then_name   = "";
  string        case_root   = "tests/cases";
  real          period_ns   = 11.904;
  real          period_arg  = 11.904;
  bit           period_own  = 1'b0;
  int           cycle_cap   = 0;
  int           case_length = 0;
  int           last_cycle  = 0;
  bit           shortened   = 1'b0;
  bit           figures_on  = 1'b0;
  int           cpe_kick    = -1;
  int           lms_kick    = -1;

  // A second case starts at a symbol cycle where the ring edges have the
  // same phase as at time 0, so the ring timing of its events still holds.
  int           base_cycle  = 0;
  real          base_ns     = 0.0;
  int           ring_base   = 0;

  // The top bit of each stimulus line and the top nibble of each expect line
  // are never written by $readmemh, so they mark the unwritten lines.
  logic [128:0] stim       [0:MAX_CYCLES];
  logic [39:0]  expected   [0:MAX_CYCLES];
  logic [80:0]  event_line [0:MAX_EVENTS];

  int           event_count = 0;
  int           event_kind   [0:MAX_EVENTS-1];
  int           event_flags  [0:MAX_EVENTS-1];
  int           event_cycle  [0:MAX_EVENTS-1];
  logic [15:0]  event_addr   [0:MAX_EVENTS-1];
  logic [15:0]  event_data   [0:MAX_EVENTS-1];
  logic [15:0]  event_expect [0:MAX_EVENTS-1];
  int           event_edge   [0:MAX_EVENTS-1];
  bit           event_sent   [0:MAX_EVENTS-1];
  bit           event_done   [0:MAX_EVENTS-1];

  // rejoin windows, from the case's window.hex
  logic [24:0]  window_line   [0:WINDOW_LINES];
  bit           window_on     = 1'b0;
  int           window_count  = 0;
  int           steady_wrong  = 0;
  int           steady_total  = 0;
  int           wrong_bound   = 0;
  int           window_wrong  = 0;
  int           window_total  = 0;
  int           window_first  [0:WINDOW_COUNT-1];
  int           window_last   [0:WINDOW_COUNT-1];
  int           window_branch [0:WINDOW_COUNT-1];
  int           window_read   [0:WINDOW_COUNT-1];
  int           window_point  [0:WINDOW_COUNT-1];
  int           window_errors [0:WINDOW_COUNT-1];
  logic [15:0]  steady_weight [0:WINDOW_COUNT-1];
  logic [15:0]  weight_seen   [0:WINDOW_COUNT-1];
  bit           weight_read   [0:WINDOW_COUNT-1];

  // ==========================================================================
  // Error accounting
  // ==========================================================================

  int errors         = 0;
  int mismatches     = 0;
  int ring_errors    = 0;
  int unknowns       = 0;
  int malformed      = 0;
  int compared       = 0;
  int ring_checked   = 0;
  int frames_sent    = 0;
  int frames_passed  = 0;
  int frames_partial = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic longint ring_edge_after(input int cycle);
    longint period_ps;
    longint edge_ps;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    edge_ps = ((2 * longint'(cycle) + 1) * period_ps) / 2;
    if (edge_ps < 7000)
      return 0;
    return (edge_ps - 7000) / 40000 + 1;
  endfunction

  task automatic read_plusargs();
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cpe_kick=%d", cpe_kick));
    void'($value$plusargs("lms_kick=%d", lms_kick));
    if ($value$plusargs("cycles=%d", cycle_cap))
      shortened = 1'b1;
    if (period_ns < 1.0 || period_ns > 1000.0)
      fail($sformatf("period_ns %f out of range", period_ns));
    period_arg = period_ns;
  endtask

  task automatic load_case();
    string path;
    bit    sym_power_on;
    bit    ring_power_on;
    real   clock_ns;

    // A second case without a period of its own needs the clock that
    // +period_ns gives, not the one that the first case may have set.
    clock_ns = period_ns;
    period_ns = period_arg;
    period_own = 1'b0;

    for (int n = 0; n <= MAX_CYCLES; n++) begin
      stim[n]     = {1'b1, 128'd0};
      expected[n] = 40'hF0_0000_0000;
    end
    for (int n = 0; n <= MAX_EVENTS; n++)
      event_line[n] = {1'b1, 80'd0};

    path = {case_root, "/", case_name, "/stim.hex"};
    $readmemh(path, stim);
    path = {case_root, "/", case_name, "/expect.hex"};
    $readmemh(path, expected);
    path = {case_root, "/", case_name, "/events.hex"};
    $readmemh(path, event_line);

    // case length
    case_length = 0;
    while (case_length < MAX_CYCLES && stim[case_length][128] == 1'b0)
      case_length++;
    if (stim[MAX_CYCLES][128] == 1'b0 || expected[MAX_CYCLES][39:36] == 4'h0)
      fail($sformatf("case %s is longer than %0d cycles", case_name, MAX_CYCLES));
    for (int n = 0; n < case_length; n++)
      if (expected[n][39:36] != 4'h0) begin
        fail($sformatf("expect.hex has %0d lines, stim.hex %0d", n, case_length));
        break;
      end
    if (case_length > 0 && expected[case_length][39:36] == 4'h0)
      fail($sformatf("expect.hex is longer than stim.hex (%0d lines)", case_length));
    if (case_length == 0)
      fail($sformatf("case %s has no stimulus", case_name));

    // events
    event_count = 0;
    while (event_count < MAX_EVENTS && event_line[event_count][80] == 1'b0
           && event_line[event_count][79:76] != 4'd0) begin
      event_kind[event_count]   = int'(event_line[event_count][79:76]);
      event_flags[event_count]  = int'(event_line[event_count][75:72]);
      event_cycle[event_count]  = int'(event_line[event_count][71:48]);
      event_addr[event_count]   = event_line[event_count][47:32];
      event_data[event_count]   = event_line[event_count][31:16];
      event_expect[event_count] = event_line[event_count][15:0];
      event_sent[event_count]   = 1'b0;
      event_done[event_count]   = 1'b0;
      event_count++;
    end
    if (event_count == MAX_EVENTS)
      fail($sformatf("events.hex has no end line within %0d events", MAX_EVENTS));

    // A case made for another symbol clock carries its period in picoseconds
    // (kind 6), which replaces +period_ns, since the ring timing of its
    // accesses was worked out for that period.
    for (int k = 0; k < event_count; k++)
      if (event_kind[k] == 6) begin
        period_ns = real'({event_addr[k], event_data[k]}) / 1000.0;
        period_own = 1'b1;
      end
    if (period_ns < 1.0 || period_ns > 1000.0)
      fail($sformatf("period_ns %f out of range", period_ns));

    // clk_sym already runs for a second case, so its period must stay
    if (base_cycle > 0 && period_ns != clock_ns) begin
      fail($sformatf("case %s needs clk_sym at %0.3f ns, but it runs at %0.3f ns",
                     case_name, period_ns, clock_ns));
      period_ns = clock_ns;
    end

    last_cycle = case_length - 1;
    sym_power_on = 1'b0;
    ring_power_on = 1'b0;
    for (int k = 0; k < event_count; k++) begin
      if (k > 0 && event_cycle[k] < event_cycle[k-1])
        fail($sformatf("event %0d is out of cycle order", k));
      if (event_kind[k] > 6)
        fail($sformatf("event %0d has unknown kind %0d", k, event_kind[k]));
      if (event_kind[k] == 1 && event_cycle[k] == 0)
        sym_power_on = 1'b1;
      if (event_kind[k] == 2 && event_cycle[k] == 0)
        ring_power_on = 1'b1;
      if (event_kind[k] == 5) begin
        if (event_cycle[k] >= case_length)
          fail($sformatf("end event at cycle %0d beyond the case length %0d", event_cycle[k], case_length));
        else
          last_cycle = event_cycle[k];
      end
      event_edge[k] = ring_base + int'(ring_edge_after(event_cycle[k]));
    end
    if (!sym_power_on || !ring_power_on)
      fail("events.hex does not start with the power-on resets of both domains");

    if (shortened && cycle_cap > 0 && cycle_cap - 1 < last_cycle)
      last_cycle = cycle_cap - 1;
    else
      shortened = 1'b0;

    figures_on = (case_name.len() >= 8 && case_name.substr(0, 7) == "workload") && !shortened;
    load_window();

    if (period_own)
      $display("case %s: %0d cycles, %0d events, clk_sym %0.3f ns (the case's own), run to cycle %0d",
               case_name, case_length, event_count, period_ns, last_cycle);
    else
      $display("case %s: %0d cycles, %0d events, clk_sym %0.3f ns, run to cycle %0d",
               case_name, case_length, event_count, period_ns, last_cycle);
  endtask

  task automatic load_window();
    string path;
    int    file;
    int    field;
    int    point;

    window_on = 1'b0;
    window_count = 0;
    window_wrong = 0;
    window_total = 0;
    path = {case_root, "/", case_name, "/window.hex"};
    file = $fopen(path, "r");
    if (file == 0)
      return;
    $fclose(file);

    for (int n = 0; n <= WINDOW_LINES; n++)
      window_line[n] = {1'b1, 24'd0};
    $readmemh(path, window_line);
    for (int n = 0; n < WINDOW_HEAD; n++)
      if (window_line[n][24]) begin
        fail($sformatf("%s has %0d header lines, not %0d", path, n, WINDOW_HEAD));
        return;
      end
    window_count = int'(window_line[0][23:0]);
    steady_wrong = int'(window_line[1][23:0]);
    steady_total = int'(window_line[2][23:0]);
    wrong_bound  = int'(window_line[3][23:0]);
    if (window_count < 1 || window_count > WINDOW_COUNT || steady_total == 0
        || wrong_bound != 2 * steady_wrong) begin
      fail($sformatf("%s: %0d windows, %0d steady decisions, bound %0d for %0d steady errors",
                     path, window_count, steady_total, wrong_bound, steady_wrong));
      return;
    end

    // window fields, then the points of every window in turn
    field = WINDOW_HEAD;
    point = WINDOW_HEAD + WINDOW_FIELDS * window_count;
    for (int k = 0; k < window_count; k++) begin
      window_first[k]  = int'(window_line[field][23:0]);
      window_last[k]   = int'(window_line[field + 1][23:0]);
      window_branch[k] = int'(window_line[field + 2][23:0]);
      window_read[k]   = int'(window_line[field + 3][23:0]);
      steady_weight[k] = window_line[field + 4][15:0];
      window_point[k]  = point;
      window_errors[k] = 0;
      weight_read[k]   = 1'b0;
      point += window_last[k] - window_first[k] + 1;
      if (window_line[field + 4][24] || window_last[k] < window_first[k]
          || window_last[k] >= case_length || window_branch[k] > 3
          || (k > 0 && window_first[k] <= window_last[k - 1])
          || $signed(steady_weight[k]) <= 0 || point > WINDOW_LINES) begin
        fail($sformatf("%s: window %0d (cycles %0d to %0d, branch %0d, steady WEIGHT %0d) out of range or order",
                       path, k, window_first[k], window_last[k], window_branch[k],
                       $signed(steady_weight[k])));
        return;
      end
      field += WINDOW_FIELDS;
    end
    if (window_line[point - 1][24] || !window_line[point][24])
      fail($sformatf("%s does not hold one point for each window cycle", path));
    else
      window_on = 1'b1;
  endtask

  // ==========================================================================
  // Symbol side
  // ==========================================================================

  int          sym_event     = 0;
  int          sym_release   = 0;
  int          ring_release  = 0;
  logic [3:0]  last_pilot    = '0;
  int          group_start [0:7];
  int          group_count   = 0;

  task automatic drive_cycle(input int n);
    int rises;

    while (sym_event < event_count && event_cycle[sym_event] <= n) begin
      if (event_kind[sym_event] == 1)
        sym_release = n + int'(event_data[sym_event]);
      if (event_kind[sym_event] == 2)
        ring_release = n + int'(event_data[sym_event]);
      sym_event++;
    end
    rst_sym_n  = (n >= sym_release);
    rst_ring_n = (n >= ring_release);

    for (int b = 0; b < 4; b++) begin
      br_i[b]     = stim[n][32*b +: 12];
      br_q[b]     = stim[n][32*b + 12 +: 12];
      br_pilot[b] = stim[n][32*b + 24];
      br_agc[b]   = stim[n][32*b + 25 +: 7];
    end

    // group starts on the pins
    rises = 0;
    for (int b = 0; b < 4; b++)
      if (br_pilot[b] && !last_pilot[b])
        rises++;
    last_pilot = br_pilot;
    if (rises >= 2) begin
      group_start[group_count % 8] = n;
      group_count++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Output comparison and figures
  // --------------------------------------------------------------------------

  int          valid_count    = 0;
  int          valid_first    = -1;
  int          valid_last     = -1;
  logic        last_dec_pilot = 1'b0;
  int          latency_max    = -1;
  int          latency_min    = 1 << 30;
  int          pilot_groups   = 0;
  int          unmatched      = 0;
  logic [33:0] seen_line      [0:MAX_CYCLES-1];

  function automatic string fields(input logic [33:0] value);
    return $sformatf("valid %b pilot %b rel %3d q %4d i %4d",
                     value[33], value[32], value[31:24],
                     $signed(value[23:12]), $signed(value[11:0]));
  endfunction

  function automatic logic [7:0] slice_level(input logic [11:0] value);
    int level;
    level = 2 * int'($signed(value) >>> 5) + 1;
    if (level > 63)
      level = 63;
    if (level < -63)
      level = -63;
    return 8'(level);
  endfunction

  task automatic check_cycle(input int m);
    logic [33:0] seen;
    logic [39:0] line;
    logic [24:0] point;
    int          found;

    seen = {dec_valid, dec_pilot, dec_rel, dec_q, dec_i};
    line = expected[m];

    if (line[35:34] == 2'b01 || line[35:34] == 2'b10) begin
      malformed++;
      errors++;
      if (malformed <= SHOWN)
        $display("ERROR expect.hex line %0d has an unknown marking %b", m, line[35:34]);
    end else if (line[35:34] == 2'b00) begin
      compared++;
      if (seen !== line[33:0]) begin
        mismatches++;
        errors++;
        if (mismatches <= SHOWN)
          $display("MISMATCH cycle %0d: expected %s, seen %s", m, fields(line[33:0]), fields(seen));
      end
    end

    // unknowns after reset
    if (rst_sym_n && m - sym_release >= 3
        && $isunknown({dec_valid, dec_pilot, dec_rel})) begin
      unknowns++;
      errors++;
      if (unknowns <= SHOWN)
        $display("ERROR cycle %0d: unknown on dec_valid %b, dec_pilot %b or dec_rel %b",
                 m, dec_valid, dec_pilot, dec_rel);
    end

    // throughput
    if (dec_valid === 1'b1) begin
      valid_count++;
      if (valid_first < 0)
        valid_first = m;
      valid_last = m;
    end

    // latency of each pilot group
    if (dec_valid === 1'b1 && dec_pilot === 1'b1 && last_dec_pilot !== 1'b1) begin
      pilot_groups++;
      found = -1;
      for (int k = 0; k < 8 && k < group_count; k++) begin
        int start;
        start = group_start[(group_count - 1 - k) % 8];
        if (m - start >= LOOKAHEAD && m - start < LOOKAHEAD + INTERVAL && found < 0)
          found = m - start;
      end
      if (found < 0)
        unmatched++;
      else begin
        if (found > latency_max)
          latency_max = found;
        if (found < latency_min)
          latency_min = found;
      end
    end
    last_dec_pilot = dec_pilot;
    seen_line[m] = seen;

    // decisions of the rejoin windows against the transmitted points
    if (window_on && dec_valid === 1'b1 && dec_pilot === 1'b0)
      for (int k = 0; k < window_count; k++)
        if (m >= window_first[k] && m <= window_last[k]) begin
          point = window_line[window_point[k] + m - window_first[k]];
          window_total++;
          if (slice_level(dec_i) !== point[15:8] || slice_level(dec_q) !== point[7:0]) begin
            window_wrong++;
            window_errors[k]++;
          end
        end
  endtask

  task automatic report_window();
    real ratio;
    real lowest;
    bit  weights_all;

    lowest = 0.0;
    weights_all = 1'b1;
    for (int k = 0; k < window_count; k++) begin
      if (!weight_read[k]) begin
        fail($sformatf("rejoin window %0d: WEIGHT%0d not read at cycle %0d", k,
                       window_branch[k], window_read[k]));
        weights_all = 1'b0;
        continue;
      end
      ratio = real'($signed(weight_seen[k])) / real'($signed(steady_weight[k]));
      if (k == 0 || ratio < lowest)
        lowest = ratio;
      $display("rejoin window %0d: branch %0d, cycles %0d to %0d, %0d wrong, WEIGHT%0d %0d against %0d without the leaves",
               k, window_branch[k], window_first[k], window_last[k], window_errors[k],
               window_branch[k], $signed(weight_seen[k]), $signed(steady_weight[k]));
      if (2 * int'($signed(weight_seen[k])) < int'($signed(steady_weight[k])))
        fail($sformatf("rejoin window %0d: WEIGHT%0d %0d below half of the %0d without the leaves",
                       k, window_branch[k], $signed(weight_seen[k]), $signed(steady_weight[k])));
    end

    if (window_total == 0) begin
      fail("rejoin windows: no valid data output in the windows");
      return;
    end
    $display("rejoin windows: %0d wrong of %0d data decisions, %0d without the leaves, bound %0d",
             window_wrong, window_total, steady_wrong, wrong_bound);
    $display("FIGURE rejoin_errors %0d", window_wrong);
    $display("FIGURE rejoin_steady_errors %0d", steady_wrong);
    $display("FIGURE rejoin_ser_percent %0.3f", 100.0 * window_wrong / window_total);
    if (weights_all)
      $display("FIGURE rejoin_weight_min_ratio %0.4f", lowest);
    if (window_total != steady_total)
      fail($sformatf("rejoin windows: %0d data decisions, but %0d without the leaves",
                     window_total, steady_total));
    if (window_wrong > wrong_bound)
      fail($sformatf("rejoin windows: %0d wrong decisions, above the bound of %0d (twice the %0d without the leaves)",
                     window_wrong, wrong_bound, steady_wrong));
  endtask

  // ==========================================================================
  // Loop delays
  // ==========================================================================

  // Around each kick the branches are noise-free and every output equals the
  // branch 0 input one latency earlier. The first output after the kicked one
  // that breaks this is the first symbol that the loop has corrected.
  localparam int KICK_LEAD   = 16;
  localparam int KICK_SEARCH = 64;

  int cpe_loop = -1;
  int lms_loop = -1;

  function automatic bit follows_branch0(input int m, input int latency);
    if (m - latency < 0 || m > last_cycle)
      return 1'b0;
    return seen_line[m][33] === 1'b1
           && seen_line[m][23:0] === stim[m - latency][23:0];
  endfunction

  task automatic kick_delay(input string name, input int kick, input int latency, output int delay);
    int  kicked;
    bit  aligned;
    kicked = kick + latency;
    delay = -1;
    aligned = 1'b1;
    if (kick < 0) begin
      fail($sformatf("%s kick cycle not given", name));
      return;
    end
    for (int m = kicked - KICK_LEAD; m < kicked; m++)
      if (aligned && !follows_branch0(m, latency)) begin
        fail($sformatf("%s kick at %0d: output %0d does not follow branch 0 %0d cycles earlier",
                       name, kick, m, latency));
        aligned = 1'b0;
      end
    if (!aligned)
      return;
    for (int m = kicked + 1; m <= kicked + KICK_SEARCH && m <= last_cycle; m++)
      if (delay < 0 && !follows_branch0(m, latency))
        delay = m - kicked;
    if (delay < 0)
      fail($sformatf("%s kick at %0d: no reaction within %0d cycles", name, kick, KICK_SEARCH));
  endtask

  task automatic measure_loops();
    if (latency_max < 0)
      return;
    kick_delay("common-phase", cpe_kick, latency_max, cpe_loop);
    kick_delay("LMS", lms_kick, latency_max, lms_loop);
  endtask

  // ==========================================================================
  // Ring bus model
  // ==========================================================================

  localparam int CHECK_PLAIN  = 0;
  localparam int CHECK_READ   = 1;
  localparam int CHECK_STATUS = 2;
  localparam int CHECK_HEAD   = 3;
  localparam int CHECK_DROP   = 4;

  int          ring_edges      = 0;
  int          last_reset_edge = -1000;
  bit          ring_reset_seen = 1'b0;
  int          ring_high_edges = 0;
  int          ring_reset_next = 0;
  bit          sym_done        = 1'b0;
  logic [31:0] noise           = 32'h2545_F491;

  // one entry per ring edge, by the edge at which the word is captured
  logic        hist_valid      [0:15];
  logic [15:0] hist_data       [0:15];
  logic [15:0] hist_raw        [0:15];
  int          hist_check      [0:15];
  int          hist_frame      [0:15];
  int          hist_event      [0:15];

  bit          frame_tainted   [0:63];
  int          frame_before    [0:63];
  logic [15:0] frame_words     [0:3];
  int          frame_count     = 0;
  int          frame_pos       = 4;
  int          frame_length    = 4;
  int          frame_event     = -1;
  int          partial_kind    = 0;
  int          ring_event      = 0;
  int          idle_edges      = 0;
  logic [15:0] read_seen       = '0;
  bit          dropping        = 1'b0;
  int          lone_headers    = 0;

  task automatic ring_fail(input string message);
    ring_errors++;
    errors++;
    if (ring_errors <= SHOWN)
      $display("ERROR ring edge %0d: %s", ring_edges, message);
  endtask

  task automatic clear_ring_model();
    for (int n = 0; n < 16; n++) begin
      hist_valid[n] = 1'b0;
      hist_data[n]  = 16'h0000;
      hist_raw[n]   = 16'h0000;
      hist_check[n] = CHECK_PLAIN;
      hist_frame[n] = -1;
      hist_event[n] = -1;
    end
    for (int n = 0; n < 64; n++) begin
      frame_tainted[n] = 1'b0;
      frame_before[n]  = -1;
    end
  endtask

  // The node finds the next frame start only after an idle cycle, so a frame
  // sent right behind a lost one is lost with it.
  task automatic open_frame(input int edge_index);
    frame_tainted[frame_count % 64] = 1'b0;
    frame_before[frame_count % 64] = -1;
    if (edge_index > 0 && hist_valid[(edge_index - 1) % 16])
      frame_before[frame_count % 64] = hist_frame[(edge_index - 1) % 16];
  endtask

  function automatic bit frame_lost(input int index);
    int f;
    f = index;
    for (int k = 0; k < 8 && f >= 0; k++) begin
      if (frame_tainted[f % 64])
        return 1'b1;
      f = frame_before[f % 64];
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] next_noise(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // Passing frames keep clear of ring resets so that a cut frame never
  // shifts the node's word count against the frames that follow.
  function automatic bit ring_reset_near(input int edge_index);
    real now_ns;
    real start_ns;
    real end_ns;
    now_ns = RING_START_NS + edge_index * RING_PERIOD_NS;
    if (edge_index - last_reset_edge < 16)
      return 1'b1;
    while (ring_reset_next < event_count) begin
      if (event_kind[ring_reset_next] != 2) begin
        ring_reset_next++;
        continue;
      end
      end_ns = base_ns + (event_cycle[ring_reset_next] + event_data[ring_reset_next]) * period_ns;
      if (end_ns + 16 * RING_PERIOD_NS < now_ns)
        ring_reset_next++;
      else
        break;
    end
    if (ring_reset_next >= event_count)
      return 1'b0;
    start_ns = base_ns + event_cycle[ring_reset_next] * period_ns;
    return start_ns < now_ns + 10 * RING_PERIOD_NS;
  endfunction

  function automatic logic [15:0] header_out(input logic [15:0] header);
    return {header[15:14], header[13:10] - 4'd1, header[9:0]};
  endfunction

  task automatic put_word(input int edge_index, input logic valid, input logic [15:0] data,
                          input logic [15:0] output_data, input int check);
    ring_in_valid = valid;
    ring_in_data  = data;
    hist_valid[edge_index % 16] = valid;
    hist_data[edge_index % 16]  = output_data;
    hist_raw[edge_index % 16]   = data;
    hist_check[edge_index % 16] = check;
    hist_frame[edge_index % 16] = valid ? frame_count - 1 : -1;
    hist_event[edge_index % 16] = valid ? frame_event : -1;
  endtask

  task automatic next_frame_word(input int edge_index);
    int          word;
    int          check;
    logic [15:0] output_data;

    word = frame_pos;
    output_data = frame_words[word];
    check = CHECK_PLAIN;
    if (word == 0 && frame_length == 4)
      output_data = header_out(frame_words[0]);
    if (frame_event >= 0 && word == 2 && event_kind[frame_event] == 4)
      check = CHECK_READ;
    if (frame_event >= 0 && word == 3)
      check = CHECK_STATUS;
    put_word(edge_index, 1'b1, frame_words[word], output_data, check);
    frame_pos++;
  endtask

  task automatic ring_drive();
    int edge_index;
    edge_index = ring_edges;

    // skip events that the run never reaches
    while (ring_event < event_count
           && (event_kind[ring_event] < 3 || event_kind[ring_event] > 4
               || event_cycle[ring_event] > last_cycle))
      ring_event++;

    if (frame_pos < frame_length) begin
      next_frame_word(edge_index);
      idle_edges = 0;
    end else if (frame_length < 4 && idle_edges == 0) begin
      noise = next_noise(noise);
      put_word(edge_index, 1'b0, noise[15:0], noise[15:0], CHECK_PLAIN);
      frame_event = -1;
      idle_edges++;
    end else if (ring_event < event_count && event_edge[ring_event] <= edge_index) begin

      // frame of a case event
      frame_event = ring_event;
      frame_words[0] = {event_kind[ring_event] == 3 ? 2'b01 : 2'b10, 4'd0, 10'(ring_event)};
      frame_words[1] = event_addr[ring_event];
      frame_words[2] = event_data[ring_event];
      frame_words[3] = 16'h0000;
      open_frame(edge_index);
      frame_count++;
      frames_sent++;
      event_sent[ring_event] = 1'b1;
      ring_event++;
      frame_pos = 0;
      frame_length = 4;
      next_frame_word(edge_index);
      idle_edges = 0;

    end else if (!sym_done && (idle_edges >= PASS_GAP || (idle_edges == 0 && frame_event >= 0))
                 && (ring_event >= event_count || event_edge[ring_event] > edge_index + 4)
                 && !ring_reset_near(edge_index)) begin

      // frame for another node, or one that asks for nothing
      noise = next_noise(noise);
      frame_words[0] = noise[15:0];
      if (frame_words[0][15:14] == 2'b01 || frame_words[0][15:14] == 2'b10)
        if (frame_words[0][13:10] == 4'd0)
          frame_words[0][13:10] = 4'd1 + 4'(noise[19:16] % 15);
      frame_words[1] = noise[31:16];
      noise = next_noise(noise);
      frame_words[2] = noise[15:0];
      frame_words[3] = noise[31:16];
      frame_length = 4;

      // Every fifth one is cut short. It is a write of 0 to CTRL or a read
      // for this node, which would disable every branch or replace a word if
      // the node acted on it.
      if (frames_passed % 5 == 4) begin
        frame_length = 1 + partial_kind % 3;
        frame_words[0] = {(partial_kind % 2 == 0) ? 2'b01 : 2'b10, 4'd0, noise[9:0]};
        frame_words[1] = 16'h0000;
        frame_words[2] = 16'h0000;
        partial_kind++;
        frames_partial++;
      end

      frame_event = -1;
      open_frame(edge_index);
      frame_count++;
      frames_passed++;
      frame_pos = 0;
      next_frame_word(edge_index);
      idle_edges = 0;

    end else begin
      noise = next_noise(noise);
      put_word(edge_index, 1'b0, noise[15:0], noise[15:0], CHECK_PLAIN);
      frame_event = -1;
      idle_edges++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Ring output monitor
  // --------------------------------------------------------------------------

  task automatic taint(input int edge_index);
    if (edge_index >= 0 && hist_frame[edge_index % 16] >= 0)
      frame_tainted[hist_frame[edge_index % 16] % 64] = 1'b1;
  endtask

  task automatic check_status(input int event_index, input logic [15:0] status);
    bit error_flag;
    error_flag = status[14];
    if (!status[15])
      ring_fail($sformatf("event %0d: status 0x%04h without DONE", event_index, status));
    if (status[13:0] != 14'd0)
      ring_fail($sformatf("event %0d: status 0x%04h has bits set in [13:0]", event_index, status));
    if (event_kind[event_index] == 4 && error_flag && read_seen != 16'h0000)
      ring_fail($sformatf("event %0d: read answered with ERR but data 0x%04h", event_index, read_seen));
    if ((event_flags[event_index] & 2) == 0) begin
      if (error_flag != event_flags[event_index][0])
        ring_fail($sformatf("event %0d (cycle %0d, address 0x%04h): ERR %0d, expected %0d",
                            event_index, event_cycle[event_index], event_addr[event_index],
                            error_flag, event_flags[event_index][0]));
      event_done[event_index] = 1'b1;
    end
  endtask

  task automatic ring_monitor();
    int edge_index;
    int source;
    edge_index = ring_edges;

    // reset windows
    if (!rst_ring_n || ring_reset_seen) begin
      last_reset_edge = edge_index;
      ring_reset_seen = 1'b0;
      dropping = 1'b0;
      for (int k = 0; k <= RING_DELAY; k++)
        taint(edge_index - k);
    end
    if (edge_index - last_reset_edge <= 2)
      taint(edge_index);

    // The node leaves reset at the third edge that samples rst_ring_n high.
    // A word captured there right after an idle cycle is taken as a header,
    // but the node has not yet seen an idle cycle of its own, so the words
    // after it are dropped up to the next idle cycle: the header leaves
    // unchanged as a one-word partial frame and nothing is acted on.
    if (edge_index == last_reset_edge + 3 && edge_index > 0
        && hist_valid[edge_index % 16] && !hist_valid[(edge_index - 1) % 16]) begin
      hist_check[edge_index % 16] = CHECK_HEAD;
      dropping = 1'b1;
      lone_headers++;
    end else if (dropping && hist_valid[edge_index % 16])
      hist_check[edge_index % 16] = CHECK_DROP;
    else
      dropping = 1'b0;

    if (!rst_ring_n && edge_index > 0 && ring_out_valid !== 1'b0)
      ring_fail($sformatf("ring_out_valid %b while rst_ring_n is low", ring_out_valid));

    // Before edge 8 the output data has no input word to carry, so only the
    // valid bit is held to be known there.
    if (ring_high_edges >= 4
        && (edge_index >= RING_DELAY ? $isunknown({ring_out_valid, ring_out_data})
                                     : $isunknown(ring_out_valid))) begin
      unknowns++;
      errors++;
      if (unknowns <= SHOWN)
        $display("ERROR ring edge %0d: unknown on ring_out_valid %b or ring_out_data %h",
                 edge_index, ring_out_valid, ring_out_data);
    end
    ring_high_edges = rst_ring_n ? ring_high_edges + 1 : 0;

    // forwarding
    source = edge_index - RING_DELAY;
    if (source >= 0 && last_reset_edge + 2 < source
        && !(hist_frame[source % 16] >= 0 && frame_lost(hist_frame[source % 16]))) begin
      ring_checked++;
      if (hist_check[source % 16] == CHECK_DROP) begin
        if (ring_out_valid !== 1'b0)
          ring_fail($sformatf("ring_out_valid %b, expected 0 from edge %0d, a word dropped behind a lone header",
                              ring_out_valid, source));
      end else if (ring_out_valid !== hist_valid[source % 16])
        ring_fail($sformatf("ring_out_valid %b, expected %b from edge %0d",
                            ring_out_valid, hist_valid[source % 16], source));
      else if (hist_check[source % 16] == CHECK_HEAD) begin
        if (ring_out_data !== hist_raw[source % 16])
          ring_fail($sformatf("ring_out_data 0x%04h, expected the lone header 0x%04h unchanged from edge %0d",
                              ring_out_data, hist_raw[source % 16], source));
      end else if (hist_check[source % 16] == CHECK_PLAIN) begin
        if (ring_out_data !== hist_data[source % 16])
          ring_fail($sformatf("ring_out_data 0x%04h, expected 0x%04h from edge %0d",
                              ring_out_data, hist_data[source % 16], source));
      end else if (hist_check[source % 16] == CHECK_READ) begin
        read_seen = ring_out_data;
        for (int k = 0; k < window_count; k++)
          if (window_on && event_cycle[hist_event[source % 16]] == window_read[k]
              && event_addr[hist_event[source % 16]] == 16'h0008 + 16'(window_branch[k])) begin
            weight_seen[k] = ring_out_data;
            weight_read[k] = 1'b1;
          end
        if ((event_flags[hist_event[source % 16]] & 2) == 0
            && ring_out_data !== event_expect[hist_event[source % 16]])
          ring_fail($sformatf("event %0d (cycle %0d, address 0x%04h): read 0x%04h, expected 0x%04h",
                              hist_event[source % 16], event_cycle[hist_event[source % 16]],
                              event_addr[hist_event[source % 16]], ring_out_data,
                              event_expect[hist_event[source % 16]]));
      end else if (hist_check[source % 16] == CHECK_STATUS)
        check_status(hist_event[source % 16], ring_out_data);
    end

    ring_edges++;
  endtask

  // The reset is asserted asynchronously, so the valid bit must drop as soon
  // as the pin falls. The power-on fall at time 0 is left out because a
  // netlist started from random state has not been reset yet.
  always @(negedge rst_ring_n) begin
    ring_reset_seen = 1'b1;
    #0.1;
    if ($realtime > 1.0 && ring_out_valid !== 1'b0)
      ring_fail($sformatf("ring_out_valid %b just after rst_ring_n fell", ring_out_valid));
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  bit running = 1'b0;

  always @(negedge clk_ring)
    if (running)
      ring_drive();

  always @(posedge clk_ring)
    if (running)
      ring_monitor();

  task automatic report_figures();
    real throughput;

    if (valid_count == 0)
      fail("no dec_valid cycle, so no throughput can be measured");
    else begin
      throughput = valid_count / ((valid_last - valid_first + 1) * period_ns / 1000.0);
      $display("FIGURE throughput_mbd %0.3f", throughput);
      if (throughput < THROUGHPUT_MIN)
        fail($sformatf("throughput %0.3f MBd below %0.1f", throughput, THROUGHPUT_MIN));
    end

    if (latency_max < 0 || unmatched > 0)
      fail($sformatf("latency: %0d of %0d output pilot groups have no input group 256 to 383 cycles before",
                     unmatched, pilot_groups));
    else begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        $display("note: latency ranges from %0d to %0d over %0d pilot groups",
                 latency_min, latency_max, pilot_groups);
      if (latency_max > LATENCY_MAX)
        fail($sformatf("latency %0d cycles above %0d", latency_max, LATENCY_MAX));
    end

    measure_loops();
    if (cpe_loop < 0)
      fail("common-phase loop delay not measured");
    else begin
      $display("FIGURE cpe_loop_cycles %0d", cpe_loop);
      if (cpe_loop > CPE_LOOP_MAX)
        fail($sformatf("common-phase loop %0d cycles above %0d", cpe_loop, CPE_LOOP_MAX));
    end

    if (lms_loop < 0)
      fail("LMS loop delay not measured");
    else begin
      $display("FIGURE lms_loop_cycles %0d", lms_loop);
      if (lms_loop > LMS_LOOP_MAX)
        fail($sformatf("LMS loop %0d cycles above %0d", lms_loop, LMS_LOOP_MAX));
    end
  endtask

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  real watchdog_ns = 0.0;

  task automatic run_case();
    int compared_before;
    int mismatches_before;

    compared_before = compared;
    mismatches_before = mismatches;
    watchdog_ns = base_ns + (last_cycle + 2) * period_ns + (RING_DRAIN + 8) * RING_PERIOD_NS + 1000.0;

    // symbol cycles, then the ring drains
    for (int n = 0; n <= last_cycle + 1; n++) begin
      if (n > 0) begin
        @(negedge clk_sym);
        check_cycle(n - 1);
      end
      if (n <= last_cycle)
        drive_cycle(n);
    end
    sym_done = 1'b1;
    repeat (RING_DRAIN) @(posedge clk_ring);

    // frames that were never answered
    for (int k = 0; k < event_count; k++) begin
      if (event_kind[k] != 3 && event_kind[k] != 4)
        continue;
      if (event_cycle[k] > last_cycle) begin
        if (!shortened)
          fail($sformatf("event %0d at cycle %0d lies after the end of the run", k, event_cycle[k]));
      end else if ((event_flags[k] & 2) == 0 && !event_done[k])
        fail($sformatf("event %0d (cycle %0d): status word never came back%s", k, event_cycle[k],
                       event_sent[k] ? " (frame lost in a ring reset)" : " (frame not sent)"));
    end

    if (compared == compared_before)
      fail($sformatf("case %s: no output cycle was compared", case_name));

    // figures
    if (figures_on)
      report_figures();
    else if (shortened)
      $display("figures not measured: run shortened to %0d cycles", last_cycle + 1);
    if (window_on && !shortened)
      report_window();
    else if (window_on)
      $display("rejoin windows not measured: run shortened to %0d cycles", last_cycle + 1);

    $display("case %s: cycles compared %0d, mismatches %0d", case_name,
             compared - compared_before, mismatches - mismatches_before);
  endtask

  // Both domains are reset by the second case's own power-on events. Only
  // the state of the testbench is cleared here.
  task automatic clear_case_state();
    sym_event = 0;
    sym_release = 0;
    ring_release = 0;
    last_pilot = '0;
    group_count = 0;
    valid_count = 0;
    valid_first = -1;
    valid_last = -1;
    last_dec_pilot = 1'b0;
    latency_max = -1;
    latency_min = 1 << 30;
    pilot_groups = 0;
    unmatched = 0;
    cpe_loop = -1;
    lms_loop = -1;
    ring_event = 0;
    ring_reset_next = 0;
    frame_event = -1;
    sym_done = 1'b0;
  endtask

  // Waits on clk_sym falling edges for one whose time is a whole number of
  // ring periods, where clk_ring has the phase of time 0.
  task automatic align_to_ring(output bit aligned);
    real phase;
    aligned = 1'b0;
    for (int n = 0; n < ALIGN_LIMIT && !aligned; n++) begin
      @(negedge clk_sym);
      phase = $realtime - RING_PERIOD_NS * $floor($realtime / RING_PERIOD_NS);
      if (phase < 0.0005 || RING_PERIOD_NS - phase < 0.0005) begin
        // A cast to int already rounds to the nearest integer. Adding a half
        // as well put ring_base one edge late, so every frame of the second
        // case went out 40 ns after its ring timing.
        base_cycle = int'($realtime / period_ns);
        base_ns = $realtime;
        ring_base = int'($realtime / RING_PERIOD_NS);
        aligned = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    int errors_before;
    bit aligned;

    read_plusargs();
    load_case();
    if (errors > 0) begin
      $display("BENCH FAIL: case not loaded");
      $finish;
    end

    // clocks and watchdog
    clear_ring_model();
    running = 1'b1;
    fork
      forever #(period_ns / 2.0) clk_sym = ~clk_sym;
      begin
        #(RING_START_NS);
        forever begin
          clk_ring = 1'b1;
          #(RING_PERIOD_NS / 2.0);
          clk_ring = 1'b0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
      forever begin
        #(1000.0);
        if ($realtime > watchdog_ns) begin
          $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
          $finish;
        end
      end
    join_none

    run_case();

    // The simulator may run on to the end of the time step after $finish,
    // so a failed start of the second case goes straight to the verdict.
    if (then_name != "") begin
      watchdog_ns = $realtime + (ALIGN_LIMIT + 2) * period_ns;
      align_to_ring(aligned);
      errors_before = errors;
      if (!aligned)
        fail($sformatf("no clk_sym edge in phase with clk_ring within %0d cycles", ALIGN_LIMIT));
      else begin
        case_name = then_name;
        load_case();
      end
      if (errors == errors_before) begin
        clear_case_state();
        $display("case %s starts at symbol cycle %0d (%0.3f ns)", case_name, base_cycle, base_ns);
        run_case();
      end else
        $display("case %s not run", then_name);
    end

    // verdict
    $display("cycles compared %0d, mismatches %0d, unknowns %0d", compared, mismatches, unknowns);
    $display("ring words checked %0d, ring errors %0d, case frames %0d, other frames %0d (%0d partial), lone headers %0d",
             ring_checked, ring_errors, frames_sent, frames_passed, frames_partial, lone_headers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
