// ============================================================================
// kribi_gain.sv : per-stream complex gain, three stages
// ============================================================================
module kribi_gain (
  input  logic        clk,
  input  logic [95:0] x_in,
  input  logic [95:0] gain,
  output logic [95:0] x_out
);

  for (genvar s = 0; s < 4; s++) begin : g_stream

    logic signed [11:0] xi;
    logic signed [11:0] xq;
    logic signed [5:0]  gi_hi;
    logic signed [5:0]  gq_hi;
    logic signed [6:0]  gi_lo;
    logic signed [6:0]  gq_lo;

    assign xi    = x_in[24*s +: 12];
    assign xq    = x_in[24*s+12 +: 12];
    assign gi_hi = gain[24*s+6 +: 6];
    assign gq_hi = gain[24*s+18 +: 6];
    assign gi_lo = {1'b0, gain[24*s +: 6]};
    assign gq_lo = {1'b0, gain[24*s+12 +: 6]};

    // ------------------------------------------------------------------------
    // Stage 1: half products, gain split at bit 6
    // ------------------------------------------------------------------------
    logic signed [17:0] ii_hi;
    logic signed [17:0] ii_lo;
    logic signed [17:0] qq_hi;
    logic signed [17:0] qq_lo;
    logic signed [17:0] iq_hi;
    logic signed [17:0] iq_lo;
    logic signed [17:0] qi_hi;
    logic signed [17:0] qi_lo;

    always_ff @(posedge clk) begin
      ii_hi <= xi * gi_hi;
      ii_lo <= xi * gi_lo;
      qq_hi <= xq * gq_hi;
      qq_lo <= xq * gq_lo;
      iq_hi <= xq * gi_hi;
      iq_lo <= xq * gi_lo;
      qi_hi <= xi * gq_hi;
      qi_lo <= xi * gq_lo;
    end

    // ------------------------------------------------------------------------
    // Stage 2: products summed, rounded and scaled
    // ------------------------------------------------------------------------
    logic signed [25:0] re_sum;
    logic signed [25:0] im_sum;
    logic signed [15:0] re_scaled;
    logic signed [15:0] im_scaled;

    assign re_sum = ((26'(ii_hi) - 26'(qq_hi)) <<< 6) + 26'(ii_lo) - 26'(qq_lo) + 26'sd512;
    assign im_sum = ((26'(iq_hi) + 26'(qi_hi)) <<< 6) + 26'(iq_lo) + 26'(qi_lo) + 26'sd512;

    always_ff @(posedge clk) begin
      re_scaled <= re_sum[25:10];
      im_scaled <= im_sum[25:10];
    end

    // ------------------------------------------------------------------------
    // Stage 3: saturate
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
