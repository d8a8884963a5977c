// ============================================================================
// kribi_lanes.sv : combiner lanes, group sequencing and outputs
// ============================================================================
module kribi_lanes #(
  parameter int LANES = kribi_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         init_done,
  input  logic         blk_go,
  output logic         blk_busy,
  output logic         x_rd,
  output logic [7:0]   x_addr,
  input  logic [95:0]  x_data,
  output logic         y_wr,
  output logic [7:0]   y_addr,
  output logic [95:0]  y_data,
  output logic         sub_done,
  input  logic [3:0]   cfg_mu,
  input  logic [1:0]   cfg_qam,
  input  logic         cfg_lms_en,
  input  logic         g_wr,
  input  logic [7:0]   g_addr,
  input  logic [31:0]  g_data,
  output logic         g_ack,
  input  logic         w_req,
  input  logic [3:0]   w_sub,
  input  logic [271:0] w_data,
  output logic         w_ack,
  input  logic         commit,
  input  logic         scan_en
);

  import kribi_lanes_pkg::*;

  // SCHED_OK is set when the schedule meets every pipeline distance
  localparam int                 P        = period(LANES);
  localparam logic [SCHED_W-1:0] SCHED    = schedule(LANES);
  localparam bit                 SCHED_OK = SCHED[SCHED_W-1];

  // lane control word: {kind, a, i, k, last, parity, first group of subband}
  localparam int CTRL_W = 11;

  // ==========================================================================
  // Block acceptance
  // ==========================================================================
  logic       coef_init_done;
  logic [6:0] groups_left;
  logic [5:0] group_next;
  logic [3:0] blk_mu;
  logic [1:0] blk_qam;
  logic       blk_lms;

  logic       stage_fill;
  logic       stage_read;
  logic       stage_valid;
  logic [1:0] stage_count;
  logic [2:0] stage_returned;
  logic [5:0] stage_group;
  logic       stage_parity;
  logic [3:0] stage_mu;
  logic [1:0] stage_qam;
  logic       stage_lms;
  logic       stage_begin;

  logic       x_pipe1;
  logic       x_pipe2;

  assign init_done   = coef_init_done;
  assign stage_begin = !stage_valid && !stage_fill && (groups_left != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_left <= 7'd0;
      group_next  <= 6'd0;
      blk_mu      <= 4'd0;
      blk_qam     <= 2'd0;
      blk_lms     <= 1'b0;
    end else if (blk_go) begin
      groups_left <= 7'd64;
      group_next  <= 6'd0;
      blk_mu      <= cfg_mu;
      blk_qam     <= cfg_qam;
      blk_lms     <= cfg_lms_en;
    end else if (stage_begin) begin
      groups_left <= groups_left - 7'd1;
      group_next  <= group_next + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      blk_busy <= 1'b1;
    else
      blk_busy <= !coef_init_done || blk_go || (groups_left != 7'd0) || stage_fill;
  end

  // ==========================================================================
  // Staging: the next group's four x vectors
  // ==========================================================================
  logic issue;
  logic boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_fill     <= 1'b0;
      stage_read     <= 1'b0;
      stage_valid    <= 1'b0;
      stage_count    <= 2'd0;
      stage_returned <= 3'd0;
      stage_group    <= 6'd0;
      stage_parity   <= 1'b1;
      stage_mu       <= 4'd0;
      stage_qam      <= 2'd0;
      stage_lms      <= 1'b0;
    end else begin
      if (stage_begin) begin
        stage_fill     <= 1'b1;
        stage_read     <= 1'b1;
        stage_count    <= 2'd0;
        stage_returned <= 3'd0;
        stage_group    <= group_next;
        stage_parity   <= !stage_parity;
        stage_mu       <= blk_mu;
        stage_qam      <= blk_qam;
        stage_lms      <= blk_lms;
      end else if (stage_read) begin
        stage_count <= stage_count + 2'd1;
        if (stage_count == 2'd3)
          stage_read <= 1'b0;
      end
      if (x_pipe2) begin
        stage_returned <= stage_returned + 3'd1;
        if (stage_returned == 3'd3) begin
          stage_fill  <= 1'b0;
          stage_valid <= 1'b1;
        end
      end
      if (boundary && issue)
        stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_rd    <= 1'b0;
      x_pipe1 <= 1'b0;
      x_pipe2 <= 1'b0;
    end else begin
      x_rd    <= stage_read;
      x_pipe1 <= x_rd;
      x_pipe2 <= x_pipe1;
    end
  end

  always_ff @(posedge clk) begin
    x_addr    <= {stage_group, stage_count};
  end

  // x buffer: the staged group's vectors shift in at the top, and the whole
  // group moves to the z period's set when that group issues
  logic [3:0][95:0] x_next;
  logic [3:0][95:0] x_buf;
  logic             x_next_clk;
  logic             x_buf_clk;

  kribi_clock_gate u_x_next_gate (
    .clk         (clk),
    .enable      (x_pipe2),
    .test_enable (scan_en),
    .gated_clk   (x_next_clk)
  );

  always_ff @(posedge x_next_clk) begin
    x_next <= {x_data, x_next[3:1]};
  end

  kribi_clock_gate u_x_buf_gate (
    .clk         (clk),
    .enable      (boundary && issue),
    .test_enable (scan_en),
    .gated_clk   (x_buf_clk)
  );

  always_ff @(posedge x_buf_clk) begin
    x_buf <= x_next;
  end

  // ==========================================================================
  // Group periods
  // ==========================================================================
  // hot is the one-hot cycle of the period. With no group in flight it rests
  // on the last cycle, so a ready group starts in the next cycle.
  logic [P-1:0] hot;

  logic       z_valid;
  logic [3:0] z_sub;
  logic [1:0] z_group;
  logic       z_parity;
  logic [3:0] z_mu;
  logic [1:0] z_qam;
  logic       z_lms;

  logic       y_valid;
  logic [3:0] y_sub;
  logic [1:0] y_group;
  logic       y_parity;
  logic [3:0] y_mu;
  logic [1:0] y_qam;
  logic       y_lms;

  logic [3:0] y_prev_sub;
  logic [1:0] y_prev_group;

  logic [1:0]      w_valid;
  logic [1:0][3:0] w_slot_sub;
  logic [1:0]      g_valid;
  logic [1:0][3:0] g_slot_sub;
  logic            g_fill;
  logic [3:0]      g_fill_sub;
  logic [4:0]      g_fill_left;
  logic            stage_slot;
  logic            w_ready;
  logic            g_ready;

  assign boundary   = hot[P-1];
  assign stage_slot = stage_group[2];

  // issue rule
  // G is first read one period after the group's z period, so for the first
  // group of a subband a G prefetch that ends within the period is enough.
  assign w_ready = w_valid[stage_slot] && (w_slot_sub[stage_slot] == stage_group[5:2]);
  assign g_ready = (g_valid[stage_slot] && (g_slot_sub[stage_slot] == stage_group[5:2]))
                   || (g_fill && (g_fill_sub == stage_group[5:2]) && (int'(g_fill_left) + 4 <= P));
  assign issue   = stage_valid && w_ready && ((stage_group[1:0] != 2'd0) || g_ready);

  // lane start: the block's first group issues
  logic blk_start;

  assign blk_start = boundary && issue && (stage_group == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hot     <= P'(1) << (P - 1);
      z_valid <= 1'b0;
      y_valid <= 1'b0;
    end else if (boundary) begin
      hot     <= (issue || z_valid) ? P'(1) : P'(1) << (P - 1);
      z_valid <= issue;
      y_valid <= z_valid;
    end else begin
      hot <= hot << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_sub        <= 4'd0;
      z_group      <= 2'd0;
      z_parity     <= 1'b0;
      z_mu         <= 4'd0;
      z_qam        <= 2'd0;
      z_lms        <= 1'b0;
      y_sub        <= 4'd0;
      y_group      <= 2'd0;
      y_parity     <= 1'b0;
      y_mu         <= 4'd0;
      y_qam        <= 2'd0;
      y_lms        <= 1'b0;
      y_prev_sub   <= 4'd0;
      y_prev_group <= 2'd0;
    end else if (boundary) begin
      z_sub    <= stage_group[5:2];
      z_group  <= stage_group[1:0];
      z_parity <= stage_parity;
      z_mu     <= stage_mu;
      z_qam    <= stage_qam;
      z_lms    <= stage_lms;
      y_sub    <= z_sub;
      y_group  <= z_group;
      y_parity <= z_parity;
      y_mu     <= z_mu;
      y_qam    <= z_qam;
      y_lms    <= z_lms;
      if (y_valid) begin
        y_prev_sub   <= y_sub;
        y_prev_group <= y_group;
      end
    end
  end

  // slot hand-back at the end of a subband's last z and y periods
  logic w_release;
  logic g_release;
  logic update_arm;

  assign w_release  = boundary && z_valid && (z_group == 2'd3);
  assign g_release  = boundary && y_valid && (y_group == 2'd3);
  assign update_arm = g_release && y_lms;

  // ==========================================================================
  // Coefficient cache and LMS
  // ==========================================================================
  logic [15:0][16:0] w_re;
  logic [15:0][16:0] w_im;
  logic [15:0][15:0] g_re;
  logic [15:0][15:0] g_im;
  logic              burst_ok;
  logic              lanes_idle;

  logic             update_start;
  logic             update_slot;
  logic [2:0]       update_read_pair;
  logic [1:0][31:0] update_read_data;
  logic             update_we;
  logic [2:0]       update_write_pair;
  logic [1:0][31:0] update_write_data;

  // A refresh write burst may hold off a W prefetch for 16 cycles. That is
  // harmless while three groups of the block remain, or with the lanes idle,
  // but not while a block drains, when the next block's first fetch is due.
  assign lanes_idle = !z_valid && !y_valid && !stage_valid && !stage_fill && (groups_left == 7'd0);
  assign burst_ok   = lanes_idle || (groups_left >= 7'd3);

  kribi_coef u_coef (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (coef_init_done),
    .blk_go         (blk_go),
    .blk_start      (blk_start),
    .burst_ok       (burst_ok),
    .w_release      (w_release),
    .w_release_slot (z_sub[0]),
    .z_slot         (z_sub[0]),
    .w_valid        (w_valid),
    .w_sub          (w_slot_sub),
    .w_re           (w_re),
    .w_im           (w_im),
    .g_release      (g_release),
    .g_release_slot (y_sub[0]),
    .g_release_keep (y_lms),
    .y_slot         (y_sub[0]),
    .g_valid        (g_valid),
    .g_sub          (g_slot_sub),
    .g_re           (g_re),
    .g_im           (g_im),
    .g_fill         (g_fill),
    .g_fill_sub     (g_fill_sub),
    .g_fill_left    (g_fill_left),
    .update_start      (update_start),
    .update_slot       (update_slot),
    .update_read_pair    (update_read_pair),
    .update_read_data    (update_read_data),
    .update_we         (update_we),
    .update_write_pair    (update_write_pair),
    .update_write_data    (update_write_data),
    .g_wr           (g_wr),
    .g_addr         (g_addr),
    .g_data         (g_data),
    .g_ack          (g_ack),
    .w_req          (w_req),
    .w_sub_req      (w_sub),
    .w_data         (w_data),
    .w_ack          (w_ack),
    .commit         (commit),
    .scan_en        (scan_en)
  );

  logic [3:0]             slice_en;
  logic [3:0][11:0]       y0_re;
  logic [3:0][11:0]       y0_im;
  logic [3:0][12:0]       e_re;
  logic [3:0][12:0]       e_im;
  logic [15:0]            a_we;
  logic [15:0][35:0]      a_in_re;
  logic [15:0][35:0]      a_in_im;
  logic [LANES-1:0][3:0]  a_rd_idx;
  logic [LANES-1:0][30:0] a_rd_re;
  logic [LANES-1:0][30:0] a_rd_im;

  kribi_lms #(
    .LANES (LANES)
  ) u_lms (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_en     (slice_en),
    .y0_re        (y0_re),
    .y0_im        (y0_im),
    .qam          (y_qam),
    .e_re         (e_re),
    .e_im         (e_im),
    .a_we         (a_we),
    .a_in_re      (a_in_re),
    .a_in_im      (a_in_im),
    .a_rd_idx     (a_rd_idx),
    .a_rd_re      (a_rd_re),
    .a_rd_im      (a_rd_im),
    .update_arm      (update_arm),
    .update_arm_slot (y_sub[0]),
    .update_arm_mu   (y_mu),
    .update_start    (update_start),
    .update_slot     (update_slot),
    .update_read_pair  (update_read_pair),
    .update_read_data  (update_read_data),
    .update_we       (update_we),
    .update_write_pair  (update_write_pair),
    .update_write_data  (update_write_data),
    .scan_en            (scan_en)
  );

  // ==========================================================================
  // Operand sources of the current periods
  // ==========================================================================
  logic [3:0][3:0][11:0]      x_re;
  logic [3:0][3:0][11:0]      x_im;
  logic [1:0][3:0][3:0][15:0] z_buf_re;
  logic [1:0][3:0][3:0][15:0] z_buf_im;
  logic [3:0][3:0][15:0]      z_re;
  logic [3:0][3:0][15:0]      z_im;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < 4; k++) begin
        x_re[a][k] = x_buf[a][24*k +: 12];
        x_im[a][k] = x_buf[a][24*k + 12 +: 12];
        z_re[a][k] = z_buf_re[y_parity][a][k];
        z_im[a][k] = z_buf_im[y_parity][a][k];
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES-1:0]             res_valid;
  logic [LANES-1:0][CTRL_W-1:0] res_ctrl;
  logic [LANES-1:0][35:0]       res_re;
  logic [LANES-1:0][35:0]       res_im;
  logic [LANES-1:0][15:0]       res_z_re;
  logic [LANES-1:0][15:0]       res_z_im;
  logic [LANES-1:0][11:0]       res_y_re;
  logic [LANES-1:0][11:0]       res_y_im;

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // operand select: an AND-OR over the cycles of the period, each cycle
    // with the one source that the schedule gives it
    logic [P-1:0][OP_W-1:0] op_term;
    logic [P-1:0]           valid_term;
    logic [P-1:0][16:0]     a_re_term;
    logic [P-1:0][16:0]     a_im_term;
    logic [P-1:0][15:0]     b_re_term;
    logic [P-1:0][15:0]     b_im_term;

    for (genvar c = 0; c < P; c++) begin : g_cycle
      localparam logic [OP_W-1:0] OP   = op_at(SCHED, l, c);
      localparam logic [1:0]      KIND = OP[9:8];
      localparam int              VA   = int'(OP[7:6]);
      localparam int              VI   = int'(OP[5:4]);
      localparam int              VK   = int'(OP[3:2]);

      assign op_term[c] = hot[c] ? OP : '0;

      if (KIND == OP_Z) begin : g_z
        assign valid_term[c] = hot[c] && z_valid;
        assign a_re_term[c]  = hot[c] ? w_re[4*VI+VK] : '0;
        assign a_im_term[c]  = hot[c] ? w_im[4*VI+VK] : '0;
        assign b_re_term[c]  = hot[c] ? 16'($signed(x_re[VA][VK])) : '0;
        assign b_im_term[c]  = hot[c] ? 16'($signed(x_im[VA][VK])) : '0;
      end else if (KIND == OP_Y) begin : g_y
        assign valid_term[c] = hot[c] && y_valid;
        assign a_re_term[c]  = hot[c] ? 17'($signed(g_re[4*VI+VK])) : '0;
        assign a_im_term[c]  = hot[c] ? 17'($signed(g_im[4*VI+VK])) : '0;
        assign b_re_term[c]  = hot[c] ? z_re[VA][VK] : '0;
        assign b_im_term[c]  = hot[c] ? z_im[VA][VK] : '0;
      end else if (KIND == OP_LMS) begin : g_lms
        // error with its rails swapped: the product is then e * conj(z)
        // with its rails swapped, and no negation is needed
        assign valid_term[c] = hot[c] && y_valid && y_lms;
        assign a_re_term[c]  = hot[c] ? 17'($signed(e_im[VI])) : '0;
        assign a_im_term[c]  = hot[c] ? 17'($signed(e_re[VI])) : '0;
        assign b_re_term[c]  = hot[c] ? z_re[0][VK] : '0;
        assign b_im_term[c]  = hot[c] ? z_im[0][VK] : '0;
      end else begin : g_idle
        assign valid_term[c] = 1'b0;
        assign a_re_term[c]  = '0;
        assign a_im_term[c]  = '0;
        assign b_re_term[c]  = '0;
        assign b_im_term[c]  = '0;
      end
    end

    logic [OP_W-1:0]   op;
    logic              op_valid;
    logic [16:0]       op_a_re;
    logic [16:0]       op_a_im;
    logic [15:0]       op_b_re;
    logic [15:0]       op_b_im;
    logic [CTRL_W-1:0] op_ctrl;

    always_comb begin
      op       = '0;
      op_valid = 1'b0;
      op_a_re  = '0;
      op_a_im  = '0;
      op_b_re  = '0;
      op_b_im  = '0;
      for (int c = 0; c < P; c++) begin
        op       = op | op_term[c];
        op_valid = op_valid | valid_term[c];
        op_a_re  = op_a_re | a_re_term[c];
        op_a_im  = op_a_im | a_im_term[c];
        op_b_re  = op_b_re | b_re_term[c];
        op_b_im  = op_b_im | b_im_term[c];
      end
    end

    assign op_ctrl = {op[9:2], op[0], (op[9:8] == OP_Z) ? z_parity : y_parity, y_group == 2'd0};

    // first-term addend: rounding constant, or the LMS accumulator
    logic [CTRL_W-1:0] ac_ctrl;
    logic [35:0]       ac_init_re;
    logic [35:0]       ac_init_im;

    assign a_rd_idx[l] = ac_ctrl[6:3];

    always_comb begin
      case (ac_ctrl[10:9])
        OP_Z: begin
          ac_init_re = 36'd128;
          ac_init_im = 36'd128;
        end
        OP_Y: begin
          ac_init_re = 36'd8192;
          ac_init_im = 36'd8192;
        end
        OP_LMS: begin
          ac_init_re = ac_ctrl[0] ? 36'd0 : 36'($signed(a_rd_re[l]));
          ac_init_im = ac_ctrl[0] ? 36'd0 : 36'($signed(a_rd_im[l]));
        end
        default: begin
          ac_init_re = 36'd0;
          ac_init_im = 36'd0;
        end
      endcase
    end

    kribi_lane #(
      .CTRL_W (CTRL_W)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .op_valid   (op_valid),
      .op_first   (op[1]),
      .op_ctrl    (op_ctrl),
      .op_a_re    (op_a_re),
      .op_a_im    (op_a_im),
      .op_b_re    (op_b_re),
      .op_b_im    (op_b_im),
      .ac_ctrl    (ac_ctrl),
      .ac_init_re (ac_init_re),
      .ac_init_im (ac_init_im),
      .res_valid  (res_valid[l]),
      .res_ctrl   (res_ctrl[l]),
      .res_re     (res_re[l]),
      .res_im     (res_im[l]),
      .res_z_re   (res_z_re[l]),
      .res_z_im   (res_z_im[l]),
      .res_y_re   (res_y_re[l]),
      .res_y_im   (res_y_im[l])
    );

  end

  // ==========================================================================
  // Results
  // ==========================================================================
  logic [3:0][3:0]       y_we;
  logic [3:0][3:0][11:0] y_buf_re;
  logic [3:0][3:0][11:0] y_buf_im;

  for (genvar a = 0; a < 4; a++) begin : g_vec
    for (genvar i = 0; i < 4; i++) begin : g_row
      localparam int ZL = item_lane(SCHED, FIRST_Z + 4 * a + i);
      localparam int YL = item_lane(SCHED, 4 * a + i);

      logic z_we;

      assign z_we = res_valid[ZL] && (res_ctrl[ZL][10:9] == OP_Z) && (res_ctrl[ZL][8:7] == 2'(a))
                    && (res_ctrl[ZL][6:5] == 2'(i)) && res_ctrl[ZL][2];

      assign y_we[a][i] = res_valid[YL] && (res_ctrl[YL][10:9] == OP_Y)
                          && (res_ctrl[YL][8:7] == 2'(a)) && (res_ctrl[YL][6:5] == 2'(i))
                          && res_ctrl[YL][2];

      // z buffer, one gated process per parity
      // Constant indices only: with a variable parity index some readers take
      // each process as a driver of the whole buffer.
      for (genvar q = 0; q < 2; q++) begin : g_par
        logic z_clk;

        kribi_clock_gate u_z_gate (
          .clk         (clk),
          .enable      (z_we && (res_ctrl[ZL][1] == 1'(q))),
          .test_enable (scan_en),
          .gated_clk   (z_clk)
        );

        always_ff @(posedge z_clk) begin
          z_buf_re[q][a][i] <= res_z_re[ZL];
          z_buf_im[q][a][i] <= res_z_im[ZL];
        end
      end

      logic y_clk;

      kribi_clock_gate u_y_gate (
        .clk         (clk),
        .enable      (y_we[a][i]),
        .test_enable (scan_en),
        .gated_clk   (y_clk)
      );

      always_ff @(posedge y_clk) begin
        y_buf_re[a][i] <= res_y_re[YL];
        y_buf_im[a][i] <= res_y_im[YL];
      end
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_acc
    localparam int LL = item_lane(SCHED, FIRST_L + n);

    assign a_we[n]    = res_valid[LL] && (res_ctrl[LL][10:9] == OP_LMS) && (res_ctrl[LL][6:3] == 4'(n));
    assign a_in_re[n] = res_re[LL];
    assign a_in_im[n] = res_im[LL];
  end

  // error of vector 0 one cycle after its y lands
  always_ff @(posedge clk) begin
    if (!rst_n)
      slice_en <= 4'd0;
    else
      slice_en <= y_we[0];
  end

  assign y0_re = y_buf_re[0];
  assign y0_im = y_buf_im[0];

  // ==========================================================================
  // Output writes
  // ==========================================================================
  logic [3:0][3:0] y_mask;
  logic [3:0]      y_pend;
  logic [3:0][7:0] y_vector_addr;
  logic [3:0]      y_set;
  logic [3:0]      y_clear;
  logic [1:0]      y_pick;
  logic [3:0]      sub_count;

  for (genvar a = 0; a < 4; a++) begin : g_done
    localparam bit LATE = y_late(LANES, SCHED, a);

    assign y_set[a] = ((y_mask[a] | y_we[a]) == 4'hF);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        y_mask[a] <= 4'd0;
      end else if (y_set[a]) begin
        y_mask[a] <= 4'd0;
      end else begin
        y_mask[a] <= y_mask[a] | y_we[a];
      end
    end

    always_ff @(posedge clk) begin
      if (y_set[a])
        y_vector_addr[a] <= LATE ? {y_prev_sub, y_prev_group, 2'(a)} : {y_sub, y_group, 2'(a)};
    end
  end

  always_comb begin
    y_pick = 2'd0;
    for (int a = 3; a >= 0; a--)
      if (y_pend[a])
        y_pick = 2'(a);
  end

  assign y_clear = (y_pend != 4'd0) ? (4'd1 << y_pick) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_pend    <= 4'd0;
      y_wr      <= 1'b0;
      sub_count <= 4'd0;
      sub_done  <= 1'b0;
    end else begin
      y_pend   <= (y_pend & ~y_clear) | y_set;
      y_wr     <= (y_pend != 4'd0);
      sub_done <= y_wr && (sub_count == 4'd15);
      if (y_wr)
        sub_count <= sub_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    y_addr <= y_vector_addr[y_pick];
    for (int s = 0; s < 4; s++)
      y_data[24*s +: 24] <= {y_buf_im[y_pick][s], y_buf_re[y_pick][s]};
  end

endmodule
