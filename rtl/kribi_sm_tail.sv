// ============================================================================
// kribi_sm_tail.sv : correction, forgetting and saturation of P words
// ============================================================================
module kribi_sm_tail (
  input  logic               clk,
  input  logic               rst_n,
  // product selected in the lane this cycle
  input  logic               go,
  input  logic               diag,
  input  logic               first,
  input  logic signed [47:0] acc,
  // per-update shift of the correction
  input  logic               t_neg,
  input  logic [4:0]         shift_left,
  input  logic [5:0]         shift_right,
  input  logic [37:0]        ovf_mask,
  // per-block forgetting shift m, less 3
  input  logic [2:0]         lambda_code,
  // old P word of the word in s1
  input  logic signed [33:0] p_old,
  // ceiling flags and write
  output logic               s3_first,
  output logic               s2_over,
  output logic               s3_over,
  input  logic               flag,
  output logic               wr_en,
  output logic [33:0]        wr_data
);

  localparam logic signed [37:0] C_MAX = 38'sh07_FFFF_FFFF;
  localparam logic signed [37:0] C_MIN = -38'sh08_0000_0000;

  // ---------------------------------------------------------------------------
  // wait for the product to reach the lane accumulator
  // ---------------------------------------------------------------------------
  logic [2:0] dly_go;
  logic [2:0] dly_diag;
  logic [2:0] dly_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dly_go <= '0;
    end else begin
      dly_go <= {dly_go[1:0], go};
    end
  end

  always_ff @(posedge clk) begin
    dly_diag  <= {dly_diag[1:0], diag};
    dly_first <= {dly_first[1:0], first};
  end

  // ---------------------------------------------------------------------------
  // s1: c = p * 2^t, rounded, overflow forced to a saturating value
  // ---------------------------------------------------------------------------
  logic              left_ovf;
  logic [37:0]       left_val;
  logic signed [47:0] right_val;
  logic [37:0]       c_wide;

  assign left_ovf  = |((acc[37:0] ^ {38{acc[47]}}) & ovf_mask);
  assign left_val  = acc[37:0] << shift_left;
  assign right_val = acc >>> shift_right;

  always_comb begin
    if (t_neg) begin
      c_wide = right_val[37:0];
    end else if (left_ovf) begin
      c_wide = acc[47] ? C_MIN : C_MAX;
    end else begin
      c_wide = left_val;
    end
  end

  logic              s1_valid;
  logic              s1_first;
  logic              s1_diag;
  logic signed [37:0] s1_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= dly_go[2];
    end
  end

  always_ff @(posedge clk) begin
    s1_diag  <= dly_diag[2];
    s1_first <= dly_first[2];
    s1_c     <= c_wide;
  end

  // ---------------------------------------------------------------------------
  // s2: Pp = P - sat36(c)
  // ---------------------------------------------------------------------------
  logic signed [37:0] c_sat;

  always_comb begin
    if (s1_c > C_MAX) begin
      c_sat = C_MAX;
    end else if (s1_c < C_MIN) begin
      c_sat = C_MIN;
    end else begin
      c_sat = s1_c;
    end
  end

  logic              s2_valid;
  logic              s2_diag;
  logic              s2_first;
  logic signed [37:0] s2_pp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_diag  <= s1_diag;
    s2_first <= s1_first;
    s2_pp    <= 38'(p_old) - c_sat;
  end

  // ---------------------------------------------------------------------------
  // s3: Ps = Pp + round(Pp 2^-m) + round(Pp 2^-2m), ceiling test
  // ---------------------------------------------------------------------------
  // Each shift rounds half up: (v + 2^(m-1)) >>> m equals (v >>> m) plus
  // bit m-1 of v, so the rounding enters the sum as two carry bits.
  // Ps is monotonic in Pp, so Ps > 2^33 - 1 is tested as Pp >= ceiling.
  logic signed [39:0] pp_wide;
  logic signed [39:0] term_m;
  logic signed [39:0] term_2m;
  logic               round_m;
  logic               round_2m;
  logic signed [37:0] ceiling;
  logic               s2_high;

  // smallest Pp whose Ps reaches 2^33, for lambda shifts 3 to 10
  always_comb begin
    case (lambda_code)
      3'd0:    ceiling = 38'sd7530901560;
      3'd1:    ceiling = 38'sd8055030240;
      3'd2:    ceiling = 38'sd8321753096;
      3'd3:    ceiling = 38'sd8455749120;
      3'd4:    ceiling = 38'sd8522829792;
      3'd5:    ceiling = 38'sd8556380670;
      3'd6:    ceiling = 38'sd8573157440;
      default: ceiling = 38'sd8581545992;
    endcase
  end

  // shifts by m = code + 3 and 2m = 2 code + 6
  assign pp_wide  = 40'(s2_pp);
  assign term_m   = (pp_wide >>> 3) >>> lambda_code;
  assign term_2m  = (pp_wide >>> 6) >>> {lambda_code, 1'b0};
  assign round_m  = s2_pp[{2'b00, lambda_code} + 5'd2];
  assign round_2m = s2_pp[{1'b0, lambda_code, 1'b0} + 5'd5];
  assign s2_high  = (s2_pp >= ceiling);
  assign s2_over = s2_valid & s2_diag & s2_high;

  logic               s3_valid;
  logic               s3_diag;
  logic               s3_high;
  logic signed [39:0] s3_ps;
  logic signed [37:0] s3_pp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_first <= s2_first & s2_valid;
    s3_diag  <= s2_diag;
    s3_high  <= s2_high;
    s3_ps    <= pp_wide + term_m + term_2m + 40'(round_m) + 40'(round_2m);
    s3_pp    <= s2_pp;
  end

  assign s3_over = s3_valid & s3_diag & s3_high;

  // ---------------------------------------------------------------------------
  // write: ceiling choice and 34-bit saturation
  // ---------------------------------------------------------------------------
  // Both candidates are saturated ahead of the choice, which keeps the flag
  // of the word in s2 off the saturation compare.
  localparam logic signed [39:0] P_MAX = 40'sh01_FFFF_FFFF;
  localparam logic signed [39:0] P_MIN = -40'sh02_0000_0000;

  function automatic logic [33:0] saturate(input logic signed [39:0] value);
    if (value > P_MAX) begin
      saturate = P_MAX[33:0];
    end else if (value < P_MIN) begin
      saturate = P_MIN[33:0];
    end else begin
      saturate = value[33:0];
    end
  endfunction

  assign wr_data = flag ? saturate(40'(s3_pp)) : saturate(s3_ps);
  assign wr_en   = s3_valid;

endmodule
