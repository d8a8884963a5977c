// ============================================================================
// kribi_lane.sv : one complex multiply-accumulate lane
// ============================================================================
module kribi_lane #(
  parameter int CTRL_W = 11
) (
  input  logic                clk,
  input  logic                rst_n,

  // operand stage
  input  logic                op_valid,
  input  logic                op_first,
  input  logic [CTRL_W-1:0]   op_ctrl,
  input  logic signed [16:0]  op_a_re,
  input  logic signed [16:0]  op_a_im,
  input  logic signed [15:0]  op_b_re,
  input  logic signed [15:0]  op_b_im,

  // accumulate stage
  output logic [CTRL_W-1:0]   ac_ctrl,
  input  logic signed [35:0]  ac_init_re,
  input  logic signed [35:0]  ac_init_im,

  // result stage
  output logic                res_valid,
  output logic [CTRL_W-1:0]   res_ctrl,
  output logic signed [35:0]  res_re,
  output logic signed [35:0]  res_im,
  output logic signed [15:0]  res_z_re,
  output logic signed [15:0]  res_z_im,
  output logic signed [11:0]  res_y_re,
  output logic signed [11:0]  res_y_im
);

  // ==========================================================================
  // Operand registers
  // ==========================================================================
  logic               v1;
  logic               first1;
  logic [CTRL_W-1:0]  ctrl1;
  logic signed [16:0] a_re;
  logic signed [16:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      v1 <= 1'b0;
    else
      v1 <= op_valid;
  end

  always_ff @(posedge clk) begin
    first1 <= op_first;
    ctrl1  <= op_ctrl;
    a_re   <= op_a_re;
    a_im   <= op_a_im;
    b_re   <= op_b_re;
    b_im   <= op_b_im;
  end

  // ==========================================================================
  // Multiplier, first stage: complex parts on byte halves of b
  // ==========================================================================
  // The low byte is taken unsigned, so b = hi * 256 + lo exactly.
  logic signed [8:0] b_re_lo;
  logic signed [8:0] b_im_lo;
  logic signed [7:0] b_re_hi;
  logic signed [7:0] b_im_hi;

  assign b_re_lo = $signed({1'b0, b_re[7:0]});
  assign b_im_lo = $signed({1'b0, b_im[7:0]});
  assign b_re_hi = b_re[15:8];
  assign b_im_hi = b_im[15:8];

  logic               v2;
  logic               first2;
  logic [CTRL_W-1:0]  ctrl2;
  logic signed [26:0] re_lo;
  logic signed [25:0] re_hi;
  logic signed [26:0] im_lo;
  logic signed [25:0] im_hi;

  always_ff @(posedge clk) begin
    if (!rst_n)
      v2 <= 1'b0;
    else
      v2 <= v1;
  end

  always_ff @(posedge clk) begin
    first2 <= first1;
    ctrl2  <= ctrl1;
    re_lo  <= 27'(a_re * b_re_lo) - 27'(a_im * b_im_lo);
    re_hi  <= 26'(a_re * b_re_hi) - 26'(a_im * b_im_hi);
    im_lo  <= 27'(a_re * b_im_lo) + 27'(a_im * b_re_lo);
    im_hi  <= 26'(a_re * b_im_hi) + 26'(a_im * b_re_hi);
  end

  // ==========================================================================
  // Multiplier, second stage: byte halves joined
  // ==========================================================================
  logic signed [33:0] prod_re_d;
  logic signed [33:0] prod_im_d;

  assign prod_re_d = (34'(re_hi) <<< 8) + 34'(re_lo);
  assign prod_im_d = (34'(im_hi) <<< 8) + 34'(im_lo);

  logic               v3;
  logic               first3;
  logic [CTRL_W-1:0]  ctrl3;
  logic signed [33:0] prod_re;
  logic signed [33:0] prod_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      v3 <= 1'b0;
    else
      v3 <= v2;
  end

  always_ff @(posedge clk) begin
    first3  <= first2;
    ctrl3   <= ctrl2;
    prod_re <= prod_re_d;
    prod_im <= prod_im_d;
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================
  logic               v4;
  logic [CTRL_W-1:0]  ctrl4;
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  logic signed [35:0] base_re;
  logic signed [35:0] base_im;

  assign ac_ctrl  = ctrl3;

  assign base_re = first3 ? ac_init_re : acc_re;
  assign base_im = first3 ? ac_init_im : acc_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      v4 <= 1'b0;
    else
      v4 <= v3;
  end

  // The sum loads in every cycle. An item's terms come in consecutive valid
  // cycles from its first, and a sum is read only with res_valid, so an idle
  // cycle's load is never seen.
  always_ff @(posedge clk) begin
    ctrl4  <= ctrl3;
    acc_re <= base_re + 36'(prod_re);
    acc_im <= base_im + 36'(prod_im);
  end

  // ==========================================================================
  // Result: shifted and saturated views of the sum
  // ==========================================================================
  assign res_valid = v4;
  assign res_ctrl  = ctrl4;
  assign res_re    = acc_re;
  assign res_im    = acc_im;

  always_comb begin
    if (acc_re[35:23] == {13{acc_re[35]}})
      res_z_re = acc_re[23:8];
    else
      res_z_re = acc_re[35] ? 16'sh8000 : 16'sh7FFF;

    if (acc_im[35:23] == {13{acc_im[35]}})
      res_z_im = acc_im[23:8];
    else
      res_z_im = acc_im[35] ? 16'sh8000 : 16'sh7FFF;

    if (acc_re[35:25] == {11{acc_re[35]}})
      res_y_re = acc_re[25:14];
    else
      res_y_re = acc_re[35] ? 12'sh800 : 12'sh7FF;

    if (acc_im[35:25] == {11{acc_im[35]}})
      res_y_im = acc_im[25:14];
    else
      res_y_im = acc_im[35] ? 12'sh800 : 12'sh7FF;
  end

endmodule
