// ============================================================================
// kribi_coef.sv : W and G memories, coefficient cache and banks
// ============================================================================
module kribi_coef (
  input  logic                clk,
  input  logic                rst_n,
  output logic                init_done,

  // block start, lane start and write-burst permission from the sequencer
  input  logic                blk_go,
  input  logic                blk_start,
  input  logic                burst_ok,

  // W slots, read by the z stage
  input  logic                w_release,
  input  logic                w_release_slot,
  input  logic                z_slot,
  output logic [1:0]          w_valid,
  output logic [1:0][3:0]     w_sub,
  output logic [15:0][16:0]   w_re,
  output logic [15:0][16:0]   w_im,

  // G slots, read by the y stage
  input  logic                g_release,
  input  logic                g_release_slot,
  input  logic                g_release_keep,
  input  logic                y_slot,
  output logic [1:0]          g_valid,
  output logic [1:0][3:0]     g_sub,
  output logic [15:0][15:0]   g_re,
  output logic [15:0][15:0]   g_im,
  output logic                g_fill,
  output logic [3:0]          g_fill_sub,
  output logic [4:0]          g_fill_left,

  // LMS update of a held G slot, two words a cycle
  input  logic                update_start,
  input  logic                update_slot,
  input  logic [2:0]          update_read_pair,
  output logic [1:0][31:0]    update_read_data,
  input  logic                update_we,
  input  logic [2:0]          update_write_pair,
  input  logic [1:0][31:0]    update_write_data,

  // G writes from the registers
  input  logic                g_wr,
  input  logic [7:0]          g_addr,
  input  logic [31:0]         g_data,
  output logic                g_ack,

  // refresh bursts and bank commit
  input  logic                w_req,
  input  logic [3:0]          w_sub_req,
  input  logic [271:0]        w_data,
  output logic                w_ack,
  input  logic                commit,

  // scan
  input  logic                scan_en
);

  // ==========================================================================
  // Memory initialisation
  // ==========================================================================
  logic       init_run;
  logic [7:0] init_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_run  <= 1'b1;
      init_addr <= 8'd0;
      init_done <= 1'b0;
    end else if (init_run) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255)
        init_run <= 1'b0;
    end else begin
      init_done <= 1'b1;
    end
  end

  // ==========================================================================
  // Bank bits, pending bits and the block snapshot
  // ==========================================================================
  logic [15:0] bank;
  logic [15:0] pending;
  logic [15:0] snap;
  logic        rmw_done;
  logic [3:0]  rmw_sub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank    <= 16'd0;
      pending <= 16'd0;
      snap    <= 16'd0;
    end else begin
      if (commit)
        bank <= bank ^ pending;
      pending <= (commit ? 16'd0 : pending) | (rmw_done ? (16'd1 << rmw_sub) : 16'd0);
      if (blk_go)
        snap <= bank;
    end
  end

  // ==========================================================================
  // Blocks from before the last commit
  // ==========================================================================
  // Subbands leave the G slots in order, block after block. open counts the
  // blocks that the lanes have started and that still hold G, old the part
  // of them that started before the last commit, and done_count the
  // subbands that the oldest open block has finished.
  logic        sub_finish;
  logic        block_finish;
  logic [1:0]  open_blocks;
  logic [1:0]  old_blocks;
  logic [3:0]  done_count;
  logic        epoch;
  logic        fetch_epoch;
  logic [15:0] rb_w_hold;
  logic [15:0] rb_g_hold;
  logic        fetch_new;
  logic        wb_last;

  assign sub_finish   = (g_release && !g_release_keep) || wb_last;
  assign block_finish = sub_finish && (done_count == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_blocks <= 2'd0;
      old_blocks  <= 2'd0;
      done_count  <= 4'd0;
      epoch       <= 1'b0;
      fetch_epoch <= 1'b0;
    end else begin
      open_blocks <= open_blocks + 2'(blk_go) - 2'(block_finish);
      if (sub_finish)
        done_count <= done_count + 4'd1;
      if (commit && pending != 16'd0) begin
        epoch      <= !epoch;
        old_blocks <= open_blocks + 2'(blk_go) - 2'(block_finish);
      end else if (block_finish && old_blocks != 2'd0) begin
        old_blocks <= old_blocks - 2'd1;
      end
      if (blk_go)
        fetch_epoch <= epoch;
    end
  end

  // A block from after the commit fetches no G that is still to be rebased.
  // The rebase follows every old block's use of a subband's G by itself.
  assign fetch_new = (fetch_epoch == epoch);

  // ==========================================================================
  // W port
  // ==========================================================================
  logic [3:0] w_fetch_sub;
  logic [4:0] w_fetch_left;
  logic       w_fetch_run;
  logic       w_fetch_slot;
  logic       w_fetch_half;
  logic [3:0] w_fetch_count;
  logic       w_fetch_want;
  logic       w_fetch_start;

  logic              rmw_run;
  logic              rmw_half;
  logic              rmw_wait_low;
  logic [4:0]        rmw_read_count;
  logic [4:0]        rmw_returned;
  logic              rmw_write_run;
  logic [3:0]        rmw_write_count;
  logic              rmw_read_go;
  logic              rmw_write_start;
  logic [3:0]        rmw_write_index;
  logic [15:0][16:0] rmw_keep;

  logic        w_cmd_ce;
  logic        w_cmd_we;
  logic [7:0]  w_cmd_addr;
  logic [33:0] w_cmd_wdata;
  logic [33:0] w_rdata;

  // read returns, two cycles after the command decision
  logic [1:0]      w_return_fetch;
  logic [1:0]      w_return_rmw;
  logic [1:0][3:0] w_return_index;
  logic [1:0]      w_return_slot;
  logic [1:0]      w_return_half;

  logic [16:0] w_half;
  logic [16:0] w_new;

  logic        rb_w_req;
  logic [7:0]  rb_w_addr;
  logic        rb_w_go;
  logic [1:0]  w_return_rb;

  assign w_fetch_want    = init_done && (w_fetch_left != 5'd0) && !w_valid[w_fetch_sub[0]] && !w_fetch_run;
  assign w_fetch_start   = w_fetch_want && !rmw_write_run;
  assign rmw_write_start = rmw_run && !rmw_write_run && (rmw_returned == 5'd16) && !w_fetch_run
                           && !w_fetch_want && burst_ok;
  assign rmw_read_go     = rmw_run && (rmw_read_count != 5'd16) && !rmw_write_run && !w_fetch_run
                           && !w_fetch_start;
  assign rb_w_go         = rb_w_req && !init_run && !w_fetch_start && !w_fetch_run && !rmw_write_start
                           && !rmw_write_run && !rmw_read_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_fetch_left  <= 5'd0;
      w_fetch_sub   <= 4'd0;
      w_fetch_run   <= 1'b0;
      w_fetch_count <= 4'd0;
      w_fetch_slot  <= 1'b0;
      w_fetch_half  <= 1'b0;
    end else begin
      if (blk_go) begin
        w_fetch_sub  <= 4'd0;
        w_fetch_left <= 5'd16;
      end else if (w_fetch_start) begin
        w_fetch_sub  <= w_fetch_sub + 4'd1;
        w_fetch_left <= w_fetch_left - 5'd1;
      end
      if (w_fetch_start) begin
        w_fetch_run   <= 1'b1;
        w_fetch_count <= 4'd1;
        w_fetch_slot  <= w_fetch_sub[0];
        w_fetch_half  <= snap[w_fetch_sub];
      end
      if (w_fetch_run) begin
        w_fetch_count <= w_fetch_count + 4'd1;
        if (w_fetch_count == 4'd15)
          w_fetch_run <= 1'b0;
      end
    end
  end

  // refresh: 16 reads in free cycles, then 16 writes in one burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_run         <= 1'b0;
      rmw_wait_low    <= 1'b0;
      rmw_sub         <= 4'd0;
      rmw_half        <= 1'b0;
      rmw_read_count  <= 5'd0;
      rmw_returned    <= 5'd0;
      rmw_write_run   <= 1'b0;
      rmw_write_count <= 4'd0;
      rmw_done        <= 1'b0;
      w_ack           <= 1'b0;
    end else begin
      rmw_done <= 1'b0;
      w_ack    <= 1'b0;
      if (!w_req)
        rmw_wait_low <= 1'b0;
      if (!rmw_run && w_req && !rmw_wait_low && init_done && !rb_w_hold[w_sub_req]) begin
        rmw_run        <= 1'b1;
        rmw_sub        <= w_sub_req;
        rmw_half       <= bank[w_sub_req];
        rmw_read_count <= 5'd0;
        rmw_returned   <= 5'd0;
      end
      if (rmw_read_go)
        rmw_read_count <= rmw_read_count + 5'd1;
      if (w_return_rmw[1])
        rmw_returned <= rmw_returned + 5'd1;
      if (rmw_write_start) begin
        rmw_write_run   <= 1'b1;
        rmw_write_count <= 4'd1;
      end
      if (rmw_write_run) begin
        rmw_write_count <= rmw_write_count + 4'd1;
        if (rmw_write_count == 4'd15) begin
          rmw_write_run <= 1'b0;
          rmw_run       <= 1'b0;
          rmw_done      <= 1'b1;
          w_ack         <= 1'b1;
          rmw_wait_low  <= 1'b1;
        end
      end
    end
  end

  // word of the write burst: new half beside the kept one
  assign rmw_write_index = rmw_write_run ? rmw_write_count : 4'd0;
  assign w_new           = w_data[17*rmw_write_index +: 17];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_cmd_ce <= 1'b0;
      w_cmd_we <= 1'b0;
    end else begin
      w_cmd_ce <= init_run || w_fetch_start || w_fetch_run || rmw_write_start || rmw_write_run
                  || rmw_read_go || rb_w_go;
      w_cmd_we <= init_run || rmw_write_start || rmw_write_run;
    end
  end

  always_ff @(posedge clk) begin
    if (init_run) begin
      w_cmd_addr  <= init_addr;
      w_cmd_wdata <= (init_addr[3:2] == 2'd0) ? {17'd512, 17'd512} : 34'd0;
    end else if (w_fetch_start) begin
      w_cmd_addr <= {w_fetch_sub, 4'd0};
    end else if (w_fetch_run) begin
      w_cmd_addr <= {w_cmd_addr[7:4], w_fetch_count};
    end else if (rmw_write_start || rmw_write_run) begin
      w_cmd_addr  <= {rmw_sub, rmw_write_index};
      w_cmd_wdata <= rmw_half ? {rmw_keep[0], w_new} : {w_new, rmw_keep[0]};
    end else if (rmw_read_go) begin
      w_cmd_addr <= {rmw_sub, rmw_read_count[3:0]};
    end else if (rb_w_go) begin
      w_cmd_addr <= rb_w_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_return_fetch <= 2'b00;
      w_return_rmw   <= 2'b00;
      w_return_rb    <= 2'b00;
    end else begin
      w_return_fetch <= {w_return_fetch[0], w_fetch_start || w_fetch_run};
      w_return_rmw   <= {w_return_rmw[0], rmw_read_go};
      w_return_rb    <= {w_return_rb[0], rb_w_go};
    end
  end

  always_ff @(posedge clk) begin
    w_return_index[0] <= w_fetch_start ? 4'd0 : (w_fetch_run ? w_fetch_count : rmw_read_count[3:0]);
    w_return_slot[0]  <= w_fetch_start ? w_fetch_sub[0] : w_fetch_slot;
    w_return_half[0]  <= w_fetch_start ? snap[w_fetch_sub] : (w_fetch_run ? w_fetch_half : rmw_half);
    w_return_index[1] <= w_return_index[0];
    w_return_slot[1]  <= w_return_slot[0];
    w_return_half[1]  <= w_return_half[0];
  end

  kribi_sram_256x34 u_w_ram (
    .clk   (clk),
    .ce    (w_cmd_ce),
    .we    (w_cmd_we),
    .addr  (w_cmd_addr),
    .wdata (w_cmd_wdata),
    .rdata (w_rdata)
  );

  assign w_half = w_return_half[1] ? w_rdata[33:17] : w_rdata[16:0];

  // The kept half returns in word order and leaves in word order during the
  // write burst, so it is shifted in and out at the ends.
  logic keep_clk;

  kribi_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (w_return_rmw[1] || rmw_write_start || rmw_write_run),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    rmw_keep <= {w_half, rmw_keep[15:1]};
  end

  // ==========================================================================
  // W slots
  // ==========================================================================
  // A prefetch returns its 16 words in order and shifts them in at the top
  // of the slot.
  logic [1:0][15:0][16:0] w_slot;

  for (genvar q = 0; q < 2; q++) begin : g_w_slot
    logic w_slot_clk;

    kribi_clock_gate u_w_slot_gate (
      .clk         (clk),
      .enable      (w_return_fetch[1] && (w_return_slot[1] == 1'(q))),
      .test_enable (scan_en),
      .gated_clk   (w_slot_clk)
    );

    always_ff @(posedge w_slot_clk) begin
      w_slot[q] <= {w_half, w_slot[q][15:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 2'b00;
      w_sub   <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (w_return_fetch[1] && w_return_slot[1] == s[0] && w_return_index[1] == 4'd15)
          w_valid[s] <= 1'b1;
        else if (w_release && w_release_slot == s[0])
          w_valid[s] <= 1'b0;
        if (w_fetch_start && w_fetch_sub[0] == s[0])
          w_sub[s] <= w_fetch_sub;
      end
    end
  end

  // upper triangle of the selected slot, diagonal real
  always_comb begin
    w_re = '0;
    w_im = '0;
    for (int i = 0; i < 4; i++)
      w_re[5*i] = w_slot[z_slot][i];
    w_re[1]  = w_slot[z_slot][4];
    w_im[1]  = w_slot[z_slot][5];
    w_re[2]  = w_slot[z_slot][6];
    w_im[2]  = w_slot[z_slot][7];
    w_re[3]  = w_slot[z_slot][8];
    w_im[3]  = w_slot[z_slot][9];
    w_re[6]  = w_slot[z_slot][10];
    w_im[6]  = w_slot[z_slot][11];
    w_re[7]  = w_slot[z_slot][12];
    w_im[7]  = w_slot[z_slot][13];
    w_re[11] = w_slot[z_slot][14];
    w_im[11] = w_slot[z_slot][15];
  end

  // ==========================================================================
  // G port
  // ==========================================================================
  logic [3:0] g_fetch_sub;
  logic [4:0] g_fetch_left;
  logic       g_fetch_run;
  logic       g_fetch_slot;
  logic [4:0] g_fetch_count;
  logic [3:0] g_fetch_current;
  logic       g_fetch_go;
  logic       g_fetch_start;

  logic [1:0] g_hold;
  logic       wb_run;
  logic [1:0] wb_delay;
  logic       wb_slot;
  logic [3:0] wb_sub;
  logic [4:0] wb_cnt;
  logic       wb_go;

  logic       gwr_wait_low;
  logic [5:0] gwr_age;
  logic       gwr_want;
  logic       gwr_ready;
  logic       gwr_urgent;
  logic       gwr_go;
  logic       patch_valid;

  logic        g_cmd_ce;
  logic        g_cmd_we;
  logic [7:0]  g_cmd_addr;
  logic [31:0] g_cmd_wdata;
  logic [31:0] g_rdata;

  logic [1:0]      g_return_fetch;
  logic [1:0][3:0] g_return_index;
  logic [1:0]      g_return_slot;

  logic        rb_g_req;
  logic        rb_g_we;
  logic [7:0]  rb_g_addr;
  logic [31:0] rb_g_wdata;
  logic        rb_g_go;
  logic [1:0]  g_return_rb;

  logic [1:0][15:0][31:0] g_slot;

  // A G write that has waited 40 cycles goes first, so its ack stays within
  // 64 cycles while write-back and prefetch run back to back. Before that it
  // waits for the rebase too, because a write inside the rebase's G stretch
  // splits a row and costs the stage more than the one cycle.
  assign gwr_want      = init_done && g_wr && !gwr_wait_low;
  assign gwr_ready     = gwr_want && !patch_valid;
  assign gwr_urgent    = gwr_ready && gwr_age[5] && gwr_age[3];
  assign wb_go         = wb_run && (wb_delay == 2'd0) && !gwr_urgent;
  assign g_fetch_start = init_done && !g_fetch_run && (g_fetch_left != 5'd0)
                         && !g_valid[g_fetch_sub[0]] && !g_hold[g_fetch_sub[0]]
                         && !(fetch_new && rb_g_hold[g_fetch_sub]);
  assign g_fetch_go    = g_fetch_run && !gwr_urgent && !wb_go;
  assign gwr_go        = gwr_ready && (gwr_urgent || (!wb_go && !g_fetch_go && !rb_g_req));
  assign rb_g_go       = rb_g_req && !init_run && !gwr_go && !wb_go && !g_fetch_go;
  assign wb_last       = wb_go && (wb_cnt == 5'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gwr_wait_low <= 1'b0;
      gwr_age      <= 6'd0;
      g_ack        <= 1'b0;
    end else begin
      g_ack <= gwr_go;
      gwr_wait_low <= g_wr && (gwr_wait_low || gwr_go);
      if (!gwr_want || gwr_go)
        gwr_age <= 6'd0;
      else if (gwr_age != 6'd63)
        gwr_age <= gwr_age + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_fetch_left    <= 5'd0;
      g_fetch_sub     <= 4'd0;
      g_fetch_run     <= 1'b0;
      g_fetch_slot    <= 1'b0;
      g_fetch_current <= 4'd0;
      g_fetch_count   <= 5'd0;
    end else begin
      if (blk_go) begin
        g_fetch_sub  <= 4'd0;
        g_fetch_left <= 5'd16;
      end else if (g_fetch_start) begin
        g_fetch_sub  <= g_fetch_sub + 4'd1;
        g_fetch_left <= g_fetch_left - 5'd1;
      end
      if (g_fetch_start) begin
        g_fetch_run     <= 1'b1;
        g_fetch_slot    <= g_fetch_sub[0];
        g_fetch_current <= g_fetch_sub;
        g_fetch_count   <= 5'd0;
      end else if (g_fetch_go) begin
        g_fetch_count <= g_fetch_count + 5'd1;
        if (g_fetch_count == 5'd15)
          g_fetch_run <= 1'b0;
      end
    end
  end

  // write-back of an updated slot, three cycles behind the update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_run   <= 1'b0;
      wb_delay <= 2'd0;
      wb_slot  <= 1'b0;
      wb_sub   <= 4'd0;
      wb_cnt   <= 5'd0;
    end else if (update_start) begin
      wb_run   <= 1'b1;
      wb_delay <= 2'd2;
      wb_slot  <= update_slot;
      wb_sub   <= g_sub[update_slot];
      wb_cnt   <= 5'd0;
    end else if (wb_run) begin
      if (wb_delay != 2'd0)
        wb_delay <= wb_delay - 2'd1;
      else if (wb_go) begin
        wb_cnt <= wb_cnt + 5'd1;
        if (wb_cnt == 5'd15)
          wb_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_cmd_ce <= 1'b0;
      g_cmd_we <= 1'b0;
    end else begin
      g_cmd_ce <= init_run || wb_go || g_fetch_go || gwr_go || rb_g_go;
      g_cmd_we <= init_run || wb_go || gwr_go || (rb_g_go && rb_g_we);
    end
  end

  always_ff @(posedge clk) begin
    if (init_run) begin
      g_cmd_addr  <= init_addr;
      g_cmd_wdata <= (init_addr[3:2] == init_addr[1:0]) ? 32'h0000_0800 : 32'd0;
    end else if (gwr_urgent) begin
      g_cmd_addr  <= g_addr;
      g_cmd_wdata <= g_data;
    end else if (wb_go) begin
      g_cmd_addr  <= {wb_sub, wb_cnt[3:0]};
      g_cmd_wdata <= g_slot[wb_slot][wb_cnt[3:0]];
    end else if (g_fetch_go) begin
      g_cmd_addr <= {g_fetch_current, g_fetch_count[3:0]};
    end else if (rb_g_go) begin
      g_cmd_addr  <= rb_g_addr;
      g_cmd_wdata <= rb_g_wdata;
    end else begin
      g_cmd_addr  <= g_addr;
      g_cmd_wdata <= g_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_return_fetch <= 2'b00;
      g_return_rb    <= 2'b00;
    end else begin
      g_return_fetch <= {g_return_fetch[0], g_fetch_go};
      g_return_rb    <= {g_return_rb[0], rb_g_go && !rb_g_we};
    end
  end

  always_ff @(posedge clk) begin
    g_return_index <= {g_return_index[0], g_fetch_count[3:0]};
    g_return_slot  <= {g_return_slot[0], g_fetch_slot};
  end

  // ==========================================================================
  // G writes ahead of the lane start
  // ==========================================================================
  // Between blk_go and the block's first issue the lanes may already have
  // fetched subband 0 (and 1) of the block. A G write performed in that time
  // is copied into the fetched slot as well, at the fill's last word or at
  // once when the slot is complete, so the block uses the new word. One copy
  // is held at a time: the next G write waits while it is held, which is
  // longer than a cycle only when an urgent write fell inside a fill.
  logic        blk_wait;
  logic [1:0]  g_early;
  logic [1:0]  early_hit;
  logic        patch_slot;
  logic [3:0]  patch_word;
  logic [31:0] patch_data;
  logic [1:0]  patch_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_wait <= 1'b0;
      g_early  <= 2'b00;
    end else begin
      if (blk_go)
        blk_wait <= 1'b1;
      else if (blk_start)
        blk_wait <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (blk_go || blk_start)
          g_early[s] <= 1'b0;
        else if (blk_wait && g_fetch_start && g_fetch_sub[0] == s[0])
          g_early[s] <= 1'b1;
      end
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_early_hit
    assign early_hit[q]   = gwr_go && blk_wait && g_early[q] && (g_sub[q] == g_addr[7:4]);
    assign patch_apply[q] = patch_valid && (patch_slot == 1'(q)) && (g_valid[q]
                            || (g_return_fetch[1] && (g_return_slot[1] == 1'(q))
                                && (g_return_index[1] == 4'd15)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      patch_valid <= 1'b0;
    else if (early_hit != 2'b00)
      patch_valid <= 1'b1;
    else if (patch_apply != 2'b00)
      patch_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (early_hit != 2'b00) begin
      patch_slot <= early_hit[1];
      patch_word <= g_addr[3:0];
      patch_data <= g_data;
    end
  end

  kribi_sram_256x32 u_g_ram (
    .clk   (clk),
    .ce    (g_cmd_ce),
    .we    (g_cmd_we),
    .addr  (g_cmd_addr),
    .wdata (g_cmd_wdata),
    .rdata (g_rdata)
  );

  // ==========================================================================
  // G slots
  // ==========================================================================
  // A prefetch shifts its words in at the top of the slot, as the W slots.
  // The LMS writes a held slot a pair at a time, and a slot is never
  // prefetched while it is held. A G write ahead of the lane start replaces
  // one word of a slot that is not held.
  for (genvar q = 0; q < 2; q++) begin : g_g_slot
    logic                   fill;
    logic [15:0][31:0]      shifted;
    logic [15:0]            patch_here;

    assign fill    = g_return_fetch[1] && (g_return_slot[1] == 1'(q));
    assign shifted = {g_rdata, g_slot[q][15:1]};

    always_comb begin
      for (int n = 0; n < 16; n++)
        patch_here[n] = patch_apply[q] && (patch_word == 4'(n));
    end

    // one gate a word, since a copied write takes a single word
    for (genvar n = 0; n < 16; n++) begin : g_word
      logic g_word_clk;

      kribi_clock_gate u_g_word_gate (
        .clk         (clk),
        .enable      (fill || (update_we && (update_slot == 1'(q)) && (update_write_pair == 3'(n / 2)))
                      || patch_here[n]),
        .test_enable (scan_en),
        .gated_clk   (g_word_clk)
      );

      always_ff @(posedge g_word_clk) begin
        if (patch_here[n])
          g_slot[q][n] <= patch_data;
        else if (fill)
          g_slot[q][n] <= shifted[n];
        else
          g_slot[q][n] <= update_write_data[n % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 2'b00;
      g_hold  <= 2'b00;
      g_sub   <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (g_return_fetch[1] && g_return_slot[1] == s[0] && g_return_index[1] == 4'd15)
          g_valid[s] <= 1'b1;
        else if (g_release && g_release_slot == s[0])
          g_valid[s] <= 1'b0;
        if (g_release && g_release_slot == s[0] && g_release_keep)
          g_hold[s] <= 1'b1;
        else if (wb_run && wb_go && wb_slot == s[0] && wb_cnt == 5'd15)
          g_hold[s] <= 1'b0;
        if (g_fetch_start && g_fetch_sub[0] == s[0])
          g_sub[s] <= g_fetch_sub;
      end
    end
  end

  // ==========================================================================
  // Rebase of G at a commit
  // ==========================================================================
  kribi_rebase u_rebase (
    .clk        (clk),
    .rst_n      (rst_n),
    .commit     (commit),
    .commit_set (pending),
    .bank       (bank),
    .w_rd_req   (rb_w_req),
    .w_rd_addr  (rb_w_addr),
    .w_rd_gnt   (rb_w_go),
    .w_rd_valid (w_return_rb[1]),
    .w_rd_data  (w_rdata),
    .g_req      (rb_g_req),
    .g_we       (rb_g_we),
    .g_addr     (rb_g_addr),
    .g_wdata    (rb_g_wdata),
    .g_gnt      (rb_g_go),
    .g_rd_valid (g_return_rb[1]),
    .g_rd_data  (g_rdata),
    .old_blocks (old_blocks),
    .done_count (done_count),
    .w_hold     (rb_w_hold),
    .g_hold     (rb_g_hold)
  );

  // prefetch in progress, for the sequencer's readiness test
  assign g_fill      = g_fetch_run || (g_return_fetch != 2'b00);
  assign g_fill_sub  = g_fetch_current;
  assign g_fill_left = g_fetch_run ? 5'd16 - g_fetch_count : 5'd0;

  assign update_read_data[0] = g_slot[update_slot][{update_read_pair, 1'b0}];
  assign update_read_data[1] = g_slot[update_slot][{update_read_pair, 1'b1}];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      g_re[n] = g_slot[y_slot][n][15:0];
      g_im[n] = g_slot[y_slot][n][31:16];
    end
  end

endmodule
