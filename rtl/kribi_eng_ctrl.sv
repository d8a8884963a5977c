// ============================================================================
// kribi_eng_ctrl.sv : engine block, slot and commit control
// ============================================================================
module kribi_eng_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // input stream from the pin registers
  input  logic        in_valid,
  input  logic        in_start,
  input  logic        in_quiet,

  // input buffer
  output logic        wr_en,
  output logic [2:0]  wr_slot,
  output logic [7:0]  wr_addr,
  output logic [2:0]  lane_slot,
  output logic [2:0]  quiet_slot,

  // combiner lanes
  output logic        data_take,
  input  logic        lanes_init_done,
  input  logic        lanes_busy,
  output logic        blk_go,
  output logic        commit,
  input  logic        y_wr,
  output logic        y_slot,

  // Sherman-Morrison unit
  input  logic        sm_init_done,
  input  logic        sm_busy,
  output logic        sm_start,

  // status
  output logic        overflow,
  output logic        sm_late,
  output logic        quiet_busy
);

  localparam logic [1:0] QUIET_IDLE  = 2'd0;
  localparam logic [1:0] QUIET_READY = 2'd1;
  localparam logic [1:0] QUIET_START = 2'd2;
  localparam logic [1:0] QUIET_RUN   = 2'd3;

  logic        fill_active;
  logic [2:0]  fill_slot;
  logic        fill_quiet;
  logic [7:0]  fill_count;

  logic        lane_active;
  logic        lane_seen;
  logic        wait_valid;
  logic [2:0]  wait_slot;
  logic [1:0]  quiet_state;

  logic        commit_armed;
  logic        commit_wait;
  logic [2:0]  commit_count;
  logic [7:0]  y_count;

  logic        block_start;
  logic        block_write;
  logic        block_last;
  logic        data_done;
  logic        quiet_done;
  logic        lane_release;
  logic        lane_held;
  logic        quiet_release;
  logic        quiet_held;
  logic [2:0]  occupied;
  logic [2:0]  first_free;
  logic        no_free;
  logic [2:0]  new_slot;
  logic        issue;
  logic        commit_point;

  // ==========================================================================
  // Block framing
  // ==========================================================================
  assign block_start = in_valid & in_start;
  assign block_write = in_valid & (in_start | fill_active);
  assign block_last  = in_valid & ~in_start & fill_active & (fill_count == 8'd255);
  assign data_done   = block_last & ~fill_quiet;
  assign quiet_done  = block_last & fill_quiet;
  assign data_take   = data_done;

  // ==========================================================================
  // Slot allocation
  // ==========================================================================
  // A slot whose owner drops its busy level in this cycle already counts as
  // free, so a block start in that cycle does not report a false overflow.
  assign lane_release  = lane_active & lane_seen & ~lanes_busy;
  assign lane_held     = lane_active & ~lane_release;
  assign quiet_release = (quiet_state == QUIET_RUN) & ~sm_busy;
  assign quiet_held    = (quiet_state != QUIET_IDLE) & ~quiet_release;

  assign occupied = ({3{lane_held}} & lane_slot)
                  | ({3{wait_valid}} & wait_slot)
                  | ({3{quiet_held}} & quiet_slot);

  always_comb begin
    first_free = 3'b000;
    if (!occupied[0])
      first_free = 3'b001;
    else if (!occupied[1])
      first_free = 3'b010;
    else if (!occupied[2])
      first_free = 3'b100;
  end

  assign no_free = &occupied;

  // abandon reuses the partial slot, overflow takes the slot the lanes read
  always_comb begin
    if (fill_active)
      new_slot = fill_slot;
    else if (no_free)
      new_slot = lane_slot;
    else
      new_slot = first_free;
  end

  assign overflow = block_start & ~fill_active & no_free;

  // ==========================================================================
  // Fill state and write command
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_slot   <= 3'b001;
      fill_quiet  <= 1'b0;
      fill_count  <= 8'd0;
    end else if (block_start) begin
      fill_active <= 1'b1;
      fill_slot   <= new_slot;
      fill_quiet  <= in_quiet;
      fill_count  <= 8'd1;
    end else if (in_valid && fill_active) begin
      fill_count <= fill_count + 8'd1;
      if (fill_count == 8'd255)
        fill_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_en <= 1'b0;
    else
      wr_en <= block_write;
  end

  always_ff @(posedge clk) begin
    wr_slot <= block_start ? new_slot : fill_slot;
    wr_addr <= block_start ? 8'd0 : fill_count;
  end

  // ==========================================================================
  // Data blocks to the lanes
  // ==========================================================================
  assign issue = wait_valid & ~lane_active & lanes_init_done;

  // A block completed while another still waits replaces it, so the older
  // slot is freed. Only a lane schedule far behind the input can do this.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_slot  <= 3'b001;
    end else if (data_done) begin
      wait_valid <= 1'b1;
      wait_slot  <= fill_slot;
    end else if (issue) begin
      wait_valid <= 1'b0;
    end
  end

  // lanes raise blk_busy some cycles after blk_go
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_go      <= 1'b0;
      lane_active <= 1'b0;
      lane_seen   <= 1'b0;
      lane_slot   <= 3'b001;
    end else if (issue) begin
      blk_go      <= 1'b1;
      lane_active <= 1'b1;
      lane_seen   <= 1'b0;
      lane_slot   <= wait_slot;
    end else begin
      blk_go <= 1'b0;
      if (lane_active && lanes_busy)
        lane_seen <= 1'b1;
      if (lane_release)
        lane_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Quiet block to the Sherman-Morrison unit
  // ==========================================================================
  // A quiet block that completes while the unit still holds the previous one
  // is dropped and its slot freed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_state <= QUIET_IDLE;
      quiet_slot  <= 3'b100;
      sm_start    <= 1'b0;
    end else begin
      sm_start <= 1'b0;
      if (quiet_done && !quiet_held) begin
        quiet_state <= QUIET_READY;
        quiet_slot  <= fill_slot;
      end else begin
        case (quiet_state)
          QUIET_READY: begin
            if (sm_init_done) begin
              quiet_state <= QUIET_START;
              sm_start    <= 1'b1;
            end
          end
          QUIET_START: begin
            if (sm_busy)
              quiet_state <= QUIET_RUN;
          end
          QUIET_RUN: begin
            if (!sm_busy)
              quiet_state <= QUIET_IDLE;
          end
          default: begin
            quiet_state <= QUIET_IDLE;
          end
        endcase
      end
    end
  end

  assign quiet_busy = quiet_held | (fill_active & fill_quiet);

  // ==========================================================================
  // Bank commit
  // ==========================================================================
  // Block starts after a quiet block are counted. The 8th, or an earlier
  // quiet start, is the commit point. A commit point that meets a running
  // refresh commits nothing, and only the next quiet start commits then.
  assign commit_point = block_start & commit_armed
                      & (((commit_count == 3'd7) & ~commit_wait) | in_quiet);
  assign sm_late      = commit_point & quiet_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_armed <= 1'b0;
      commit_wait  <= 1'b0;
      commit_count <= 3'd0;
      commit       <= 1'b0;
    end else begin
      commit <= commit_point & ~quiet_held;
      if (block_start) begin
        if (in_quiet) begin
          commit_armed <= 1'b1;
          commit_wait  <= sm_late;
          commit_count <= 3'd0;
        end else if (commit_point) begin
          commit_armed <= quiet_held;
          commit_wait  <= quiet_held;
        end else begin
          commit_count <= commit_count + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Output slot
  // ==========================================================================
  // The write slot turns after every 256 lane writes rather than at blk_go,
  // because the lane pipeline may still write the last block after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_count <= 8'd0;
      y_slot  <= 1'b0;
    end else if (y_wr) begin
      y_count <= y_count + 8'd1;
      if (y_count == 8'd255)
        y_slot <= ~y_slot;
    end
  end

endmodule
