// ============================================================================
// kribi_gain.sv : per-stream complex gain, four stages
// ============================================================================
module kribi_gain (
  input  logic        clk,
  input  logic [95:0] x_in,
  input  logic [95:0] gain,
  output logic [95:0] x_out
);

  // The gain is copied beside the multipliers. It changes only at a register
  // write, so the copy delays no vector, and a write still takes effect
  // between two vectors.
  logic [95:0] gain_local;

  always_ff @(posedge clk) begin
    gain_local <= gain;
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream

    logic signed [11:0] xi;
    logic signed [11:0] xq;
    logic        [11:0] gi;
    logic        [11:0] gq;

    assign xi = x_in[24*s +: 12];
    assign xq = x_in[24*s+12 +: 12];
    assign gi = gain_local[24*s +: 12];
    assign gq = gain_local[24*s+12 +: 12];

    // ------------------------------------------------------------------------
    // Stage 1: digit products, gain in 3-bit digits
    // ------------------------------------------------------------------------
    // digit 3 is signed, digits 0 to 2 unsigned
    logic signed [14:0] ii_digit [4];
    logic signed [14:0] qq_digit [4];
    logic signed [14:0] iq_digit [4];
    logic signed [14:0] qi_digit [4];

    for (genvar d = 0; d < 4; d++) begin : g_digit
      logic signed [3:0] gi_digit;
      logic signed [3:0] gq_digit;

      if (d == 3) begin : g_signed
        assign gi_digit = {gi[11], gi[11:9]};
        assign gq_digit = {gq[11], gq[11:9]};
      end else begin : g_unsigned
        assign gi_digit = {1'b0, gi[3*d +: 3]};
        assign gq_digit = {1'b0, gq[3*d +: 3]};
      end

      always_ff @(posedge clk) begin
        ii_digit[d] <= 15'(xi * gi_digit);
        qq_digit[d] <= 15'(xq * gq_digit);
        iq_digit[d] <= 15'(xq * gi_digit);
        qi_digit[d] <= 15'(xi * gq_digit);
      end
    end

    // ------------------------------------------------------------------------
    // Stage 2: full products
    // ------------------------------------------------------------------------
    logic signed [23:0] ii;
    logic signed [23:0] qq;
    logic signed [23:0] iq;
    logic signed [23:0] qi;

    always_ff @(posedge clk) begin
      ii <= (24'(ii_digit[3]) <<< 9) + (24'(ii_digit[2]) <<< 6) + (24'(ii_digit[1]) <<< 3) + 24'(ii_digit[0]);
      qq <= (24'(qq_digit[3]) <<< 9) + (24'(qq_digit[2]) <<< 6) + (24'(qq_digit[1]) <<< 3) + 24'(qq_digit[0]);
      iq <= (24'(iq_digit[3]) <<< 9) + (24'(iq_digit[2]) <<< 6) + (24'(iq_digit[1]) <<< 3) + 24'(iq_digit[0]);
      qi <= (24'(qi_digit[3]) <<< 9) + (24'(qi_digit[2]) <<< 6) + (24'(qi_digit[1]) <<< 3) + 24'(qi_digit[0]);
    end

    // ------------------------------------------------------------------------
    // Stage 3: real and imaginary parts, rounded and scaled
    // ------------------------------------------------------------------------
    logic signed [25:0] re_sum;
    logic signed [25:0] im_sum;
    logic signed [15:0] re_scaled;
    logic signed [15:0] im_scaled;

    assign re_sum = 26'(ii) - 26'(qq) + 26'sd512;
    assign im_sum = 26'(iq) + 26'(qi) + 26'sd512;

    always_ff @(posedge clk) begin
      re_scaled <= re_sum[25:10];
      im_scaled <= im_sum[25:10];
    end

    // ------------------------------------------------------------------------
    // Stage 4: saturate
    // ------------------------------------------------------------------------
    logic        [11:0] re_sat;
    logic        [11:0] im_sat;

    always_comb begin
      if (re_scaled > 16'sd2047) begin
        re_sat = 12'h7FF;
      end else if (re_scaled < -16'sd2048) begin
        re_sat = 12'h800;
      end else begin
        re_sat = re_scaled[11:0];
      end
      if (im_scaled > 16'sd2047) begin
        im_sat = 12'h7FF;
      end else if (im_scaled < -16'sd2048) begin
        im_sat = 12'h800;
      end else begin
        im_sat = im_scaled[11:0];
      end
    end

    always_ff @(posedge clk) begin
      x_out[24*s +: 24] <= {im_sat, re_sat};
    end

  end

endmodule
