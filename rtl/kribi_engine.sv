// ============================================================================
// kribi_engine.sv : hardened engine partition with pin registers
// ============================================================================
module kribi_engine #(
  parameter int LANES = kribi_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  // input stream
  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_quiet,
  input  logic [95:0]  in_data,

  // output stream
  input  logic         out_pop,
  output logic         out_valid,
  output logic [95:0]  out_data,

  // configuration
  input  logic [3:0]   cfg_lambda,
  input  logic [3:0]   cfg_mu,
  input  logic [1:0]   cfg_qam,
  input  logic         cfg_lms_en,
  input  logic         cfg_g_wr,
  input  logic [7:0]   cfg_g_addr,
  input  logic [31:0]  cfg_g_data,

  // status
  output logic         sts_g_ack,
  output logic         sts_sub_done,
  output logic         sts_overflow,
  output logic         sts_pivot,
  output logic         sts_sm_late,
  output logic         sts_quiet_busy,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // pin registers
  logic          core_rst_n;
  logic          in_valid_q;
  logic          in_start_q;
  logic          in_quiet_q;
  logic [95:0]   in_data_q;
  logic          out_pop_q;
  logic [3:0]    lambda_q;
  logic [3:0]    mu_q;
  logic [1:0]    qam_q;
  logic          lms_en_q;
  logic          g_wr_q;
  logic [7:0]    g_addr_q;
  logic [31:0]   g_data_q;

  // G write handshake
  logic          g_done;
  logic          g_wr;
  logic          g_ack;

  // control
  logic          wr_en;
  logic [2:0]    wr_slot;
  logic [7:0]    wr_addr;
  logic [2:0]    lane_slot;
  logic [2:0]    quiet_slot;
  logic          blk_go;
  logic          data_take;
  logic [3:0]    take_mu;
  logic [1:0]    take_qam;
  logic          take_lms_en;
  logic          commit;
  logic          y_slot;
  logic          sm_start;
  logic          overflow;
  logic          sm_late;
  logic          quiet_busy;

  // combiner lanes
  logic          lanes_init_done;
  logic          lanes_busy;
  logic          lane_rd;
  logic [7:0]    lane_addr;
  logic [95:0]   lane_data;
  logic          y_wr;
  logic [7:0]    y_addr;
  logic [95:0]   y_data;
  logic          sub_done;

  // Sherman-Morrison unit
  logic          sm_init_done;
  logic          sm_busy;
  logic          sm_rd;
  logic [7:0]    sm_addr;
  logic [95:0]   sm_data;
  logic          w_req;
  logic [3:0]    w_sub;
  logic [271:0]  w_data;
  logic          w_ack;
  logic          pivot;

  // output buffer
  logic          sub_written;
  logic          pop_valid;
  logic [95:0]   pop_data;

  // ==========================================================================
  // Input pin registers
  // ==========================================================================
  // These registers have no reset, so that every input goes straight into a
  // flop. The logic behind them is held in reset by core_rst_n, which is one
  // cycle later, so the first cycle of rst_n high at the pin is accepted.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    in_valid_q <= in_valid;
    in_start_q <= in_start;
    in_quiet_q <= in_quiet;
    in_data_q  <= in_data;
    out_pop_q  <= out_pop;
    lambda_q   <= cfg_lambda;
    mu_q       <= cfg_mu;
    qam_q      <= cfg_qam;
    lms_en_q   <= cfg_lms_en;
    g_wr_q     <= cfg_g_wr;
    g_addr_q   <= cfg_g_addr;
    g_data_q   <= cfg_g_data;
  end

  // ==========================================================================
  // G write handshake
  // ==========================================================================
  // The request stays high for a few cycles after the ack while it travels
  // back to the top, so it is masked from the ack until it drops.
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      g_done <= 1'b0;
    else if (g_ack)
      g_done <= 1'b1;
    else if (!g_wr_q)
      g_done <= 1'b0;
  end

  assign g_wr = g_wr_q & ~g_done;

  // ==========================================================================
  // Units
  // ==========================================================================
  kribi_eng_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .in_valid        (in_valid_q),
    .in_start        (in_start_q),
    .in_quiet        (in_quiet_q),
    .wr_en           (wr_en),
    .wr_slot         (wr_slot),
    .wr_addr         (wr_addr),
    .lane_slot       (lane_slot),
    .quiet_slot      (quiet_slot),
    .data_take       (data_take),
    .lanes_init_done (lanes_init_done),
    .lanes_busy      (lanes_busy),
    .blk_go          (blk_go),
    .commit          (commit),
    .y_wr            (y_wr),
    .y_slot          (y_slot),
    .sm_init_done    (sm_init_done),
    .sm_busy         (sm_busy),
    .sm_start        (sm_start),
    .overflow        (overflow),
    .sm_late         (sm_late),
    .quiet_busy      (quiet_busy)
  );

  // A data block takes its lane configuration with its 256th vector and
  // keeps it while it waits for the lanes. Under the pacing rule no later
  // block completes before the lanes have started it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      take_mu     <= 4'd0;
      take_qam    <= 2'd0;
      take_lms_en <= 1'b0;
    end else if (data_take) begin
      take_mu     <= mu_q;
      take_qam    <= qam_q;
      take_lms_en <= lms_en_q;
    end
  end

  kribi_inbuf u_inbuf (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (in_valid_q),
    .wr_en      (wr_en),
    .wr_slot    (wr_slot),
    .wr_addr    (wr_addr),
    .in_data    (in_data_q),
    .lane_slot  (lane_slot),
    .lane_rd    (lane_rd),
    .lane_addr  (lane_addr),
    .lane_data  (lane_data),
    .quiet_slot (quiet_slot),
    .sm_rd      (sm_rd),
    .sm_addr    (sm_addr),
    .sm_data    (sm_data),
    .scan_en    (scan_en)
  );

  kribi_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .init_done  (lanes_init_done),
    .blk_go     (blk_go),
    .blk_busy   (lanes_busy),
    .x_rd       (lane_rd),
    .x_addr     (lane_addr),
    .x_data     (lane_data),
    .y_wr       (y_wr),
    .y_addr     (y_addr),
    .y_data     (y_data),
    .sub_done   (sub_done),
    .cfg_mu     (take_mu),
    .cfg_qam    (take_qam),
    .cfg_lms_en (take_lms_en),
    .g_wr       (g_wr),
    .g_addr     (g_addr_q),
    .g_data     (g_data_q),
    .g_ack      (g_ack),
    .w_req      (w_req),
    .w_sub      (w_sub),
    .w_data     (w_data),
    .w_ack      (w_ack),
    .commit     (commit),
    .scan_en    (scan_en)
  );

  kribi_sm u_sm (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .init_done (sm_init_done),
    .start     (sm_start),
    .lambda_m  (lambda_q),
    .busy      (sm_busy),
    .x_rd      (sm_rd),
    .x_addr    (sm_addr),
    .x_data    (sm_data),
    .w_req     (w_req),
    .w_sub     (w_sub),
    .w_data    (w_data),
    .w_ack     (w_ack),
    .pivot     (pivot),
    .scan_en   (scan_en)
  );

  kribi_outbuf u_outbuf (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .y_wr        (y_wr),
    .y_slot      (y_slot),
    .y_addr      (y_addr),
    .y_data      (y_data),
    .sub_done    (sub_done),
    .sub_written (sub_written),
    .pop         (out_pop_q),
    .pop_valid   (pop_valid),
    .pop_data    (pop_data),
    .scan_en     (scan_en)
  );

  // ==========================================================================
  // Output pin registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid      <= 1'b0;
      out_data       <= '0;
      sts_g_ack      <= 1'b0;
      sts_sub_done   <= 1'b0;
      sts_overflow   <= 1'b0;
      sts_pivot      <= 1'b0;
      sts_sm_late    <= 1'b0;
      sts_quiet_busy <= 1'b0;
    end else begin
      out_valid      <= pop_valid;
      sts_g_ack      <= g_ack;
      sts_sub_done   <= sub_written;
      sts_overflow   <= overflow;
      sts_pivot      <= pivot;
      sts_sm_late    <= sm_late;
      sts_quiet_busy <= quiet_busy;
      if (pop_valid)
        out_data <= pop_data;
    end
  end

  // the flow stitches the chains
  assign scan_out = 8'd0;

endmodule
