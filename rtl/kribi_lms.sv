// ============================================================================
// kribi_lms.sv : slicer, error, LMS accumulators and G update
// ============================================================================
module kribi_lms #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // slicer: y of vector 0, row by row
  input  logic [3:0]                    slice_en,
  input  logic [3:0][11:0]              y0_re,
  input  logic [3:0][11:0]              y0_im,
  input  logic [1:0]                    qam,
  output logic [3:0][12:0]              e_re,
  output logic [3:0][12:0]              e_im,

  // accumulator writes, one per LMS item, from its lane's result stage
  input  logic [15:0]                   a_we,
  input  logic [15:0][35:0]             a_in_re,
  input  logic [15:0][35:0]             a_in_im,

  // accumulator read for each lane at its accumulate stage
  input  logic [LANES-1:0][3:0]         a_rd_idx,
  output logic [LANES-1:0][30:0]        a_rd_re,
  output logic [LANES-1:0][30:0]        a_rd_im,

  // G update, armed at the end of a subband's last y period
  input  logic                          update_arm,
  input  logic                          update_arm_slot,
  input  logic [3:0]                    update_arm_mu,
  output logic                          update_start,
  output logic                          update_slot,
  output logic [2:0]                    update_read_pair,
  input  logic [1:0][31:0]              update_read_data,
  output logic                          update_we,
  output logic [2:0]                    update_write_pair,
  output logic [1:0][31:0]              update_write_data,

  // scan
  input  logic                          scan_en
);

  import kribi_lanes_pkg::*;

  localparam logic [SCHED_W-1:0] SCHED        = schedule(LANES);
  localparam int                 UPDATE_DELAY = update_delay(LANES, SCHED);

  // ==========================================================================
  // Slicer and error
  // ==========================================================================
  // ((r >>> s) << s) + u only sets bit s-1 of the truncated value, so no
  // adder is needed before the clamp.
  function automatic logic signed [12:0] slice_error(input logic signed [11:0] r,
                                                     input logic [1:0]         q);
    logic signed [12:0] d;
    logic signed [12:0] lim;
    logic [11:0]        mask;
    mask = 12'hFFF << (4'd10 - 4'(q));
    d    = 13'($signed(r & mask)) | (13'sd1 <<< (4'd9 - 4'(q)));
    lim  = 13'((13'sd2 <<< q) - 13'sd1) <<< (4'd9 - 4'(q));
    if (d > lim)
      d = lim;
    else if (d < -lim)
      d = -lim;
    return d - 13'(r);
  endfunction

  logic error_clk;

  kribi_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (|slice_en),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (slice_en[i]) begin
        e_re[i] <= slice_error(y0_re[i], qam);
        e_im[i] <= slice_error(y0_im[i], qam);
      end
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================
  // Kept as the lanes produce them, with the rails swapped: acc_re holds
  // Im(A) and acc_im holds Re(A).
  logic [15:0][30:0] acc_re;
  logic [15:0][30:0] acc_im;

  for (genvar n = 0; n < 16; n++) begin : g_acc
    logic acc_clk;

    kribi_clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (a_we[n]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_re[n] <= a_in_re[n][30:0];
      acc_im[n] <= a_in_im[n][30:0];
    end
  end

  // each lane sees only the accumulators of its own items
  for (genvar l = 0; l < LANES; l++) begin : g_read
    logic [15:0][61:0] term;
    logic [61:0]       merged;

    for (genvar n = 0; n < 16; n++) begin : g_item
      if (item_lane(SCHED, FIRST_L + n) == l) begin : g_own
        assign term[n] = (a_rd_idx[l] == 4'(n)) ? {acc_re[n], acc_im[n]} : 62'd0;
      end else begin : g_other
        assign term[n] = 62'd0;
      end
    end

    always_comb begin
      merged = 62'd0;
      for (int n = 0; n < 16; n++)
        merged = merged | term[n];
    end

    assign a_rd_re[l] = merged[61:31];
    assign a_rd_im[l] = merged[30:0];
  end

  // ==========================================================================
  // Update sequence
  // ==========================================================================
  logic       arm_wait;
  logic [2:0] arm_delay;
  logic [3:0] update_mu;
  logic       update_run;
  logic [2:0] update_pair;

  assign update_start     = arm_wait && (arm_delay == 3'd0);
  assign update_read_pair = update_start ? 3'd0 : update_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_wait    <= 1'b0;
      arm_delay   <= 3'd0;
      update_slot <= 1'b0;
      update_mu   <= 4'd0;
      update_run  <= 1'b0;
      update_pair <= 3'd0;
    end else begin
      if (update_arm) begin
        arm_wait    <= 1'b1;
        arm_delay   <= 3'(UPDATE_DELAY);
        update_slot <= update_arm_slot;
        update_mu   <= update_arm_mu;
      end else if (update_start) begin
        arm_wait <= 1'b0;
      end else if (arm_wait) begin
        arm_delay <= arm_delay - 3'd1;
      end
      if (update_start) begin
        update_run  <= 1'b1;
        update_pair <= 3'd1;
      end else if (update_run) begin
        update_pair <= update_pair + 3'd1;
        if (update_pair == 3'd7)
          update_run <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Update datapath
  // ==========================================================================
  // G + ((A + 2^(9+m)) >>> (10+m)) is formed as G + (((A >>> (9+m)) + 1) >>> 1),
  // which is the same value with a narrower adder.
  logic             sel_valid;
  logic [2:0]       sel_pair;
  logic [1:0][30:0] sel_a_i;
  logic [1:0][30:0] sel_a_q;
  logic [1:0][31:0] sel_g;

  logic             rnd_valid;
  logic [2:0]       rnd_pair;
  logic [1:0][22:0] rnd_r_i;
  logic [1:0][22:0] rnd_r_q;
  logic [1:0][31:0] rnd_g;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      rnd_valid <= 1'b0;
    end else begin
      sel_valid <= update_start || update_run;
      rnd_valid <= sel_valid;
    end
  end

  // Both stages hold between updates, when rnd_valid marks their data unused.
  logic update_clk;

  kribi_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_start || update_run || sel_valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    sel_pair <= update_read_pair;
    for (int h = 0; h < 2; h++) begin
      sel_a_i[h] <= acc_im[{update_read_pair, h[0]}];
      sel_a_q[h] <= acc_re[{update_read_pair, h[0]}];
      sel_g[h]   <= update_read_data[h];
    end
  end

  always_ff @(posedge update_clk) begin
    rnd_pair <= sel_pair;
    rnd_g    <= sel_g;
    for (int h = 0; h < 2; h++) begin
      rnd_r_i[h] <= 23'(($signed(sel_a_i[h]) >>> (5'd9 + 5'(update_mu)))) + 23'sd1;
      rnd_r_q[h] <= 23'(($signed(sel_a_q[h]) >>> (5'd9 + 5'(update_mu)))) + 23'sd1;
    end
  end

  function automatic logic [15:0] add_sat(input logic [15:0] g, input logic [22:0] r);
    logic signed [23:0] sum;
    sum = 24'($signed(g)) + 24'($signed(r[22:1]));
    if (sum > 24'sd32767)
      return 16'h7FFF;
    if (sum < -24'sd32768)
      return 16'h8000;
    return sum[15:0];
  endfunction

  // saturated sums go straight into the held G slot
  assign update_we         = rnd_valid;
  assign update_write_pair = rnd_pair;

  always_comb begin
    for (int h = 0; h < 2; h++)
      update_write_data[h] = {add_sat(rnd_g[h][31:16], rnd_r_q[h]), add_sat(rnd_g[h][15:0], rnd_r_i[h])};
  end

endmodule
