// ============================================================================
// pdvc_sincos.sv : quarter-wave sine and cosine table
// ============================================================================

module pdvc_sincos (
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]        phase,
  // verilator lint_on UNUSEDSIGNAL
  output logic signed [13:0] sin_value,
  output logic signed [13:0] cos_value
);

  // ==========================================================================
  // Table contents
  // ==========================================================================

  // Q[m] = round(4096 * sin(2*pi*m/1024)) by a Taylor series in 64-bit fixed
  // point with 30 fraction bits. Its error stays below 1e-4 of an LSB, and the
  // nearest entry lies 0.0068 LSB from a rounding tie, so every entry is exact.
  localparam longint PI_Q30 = 64'd3373259426;

  function automatic int quarter_sine(input int m);
    longint angle;
    longint angle_sq;
    longint term;
    longint sum;
    angle    = (longint'(m) * PI_Q30) / 512;
    angle_sq = (angle * angle) >>> 30;
    term     = angle;
    sum      = angle;
    for (int k = 1; k <= 12; k++) begin
      term = -((term * angle_sq) >>> 30) / longint'((2 * k) * (2 * k + 1));
      sum  = sum + term;
    end
    return int'((sum + (64'sd1 <<< 17)) >>> 18);
  endfunction

  // rising and falling halves of the quarter wave, Q[o] and Q[256-o]
  logic [12:0] rising  [256];
  logic [12:0] falling [256];

  for (genvar m = 0; m < 256; m++) begin : g_table
    localparam int RISING  = quarter_sine(m);
    localparam int FALLING = quarter_sine(256 - m);
    assign rising[m]  = 13'(RISING);
    assign falling[m] = 13'(FALLING);
  end

  // ==========================================================================
  // Index and quadrant
  // ==========================================================================

  logic [9:0]         index;
  logic [1:0]         quadrant;
  logic [7:0]         offset;
  logic signed [13:0] near_value;
  logic signed [13:0] far_value;

  assign index    = phase[15:6] + 10'(phase[5]);
  assign quadrant = index[9:8];
  assign offset   = index[7:0];

  assign near_value = signed'({1'b0, rising[offset]});
  assign far_value  = signed'({1'b0, falling[offset]});

  always_comb begin
    case (quadrant)
      2'd0: begin
        sin_value = near_value;
        cos_value = far_value;
      end
      2'd1: begin
        sin_value = far_value;
        cos_value = -near_value;
      end
      2'd2: begin
        sin_value = -near_value;
        cos_value = -far_value;
      end
      default: begin
        sin_value = -far_value;
        cos_value = near_value;
      end
    endcase
  end

endmodule
