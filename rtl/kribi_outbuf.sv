// ============================================================================
// kribi_outbuf.sv : two-slot engine output buffer
// ============================================================================
module kribi_outbuf (
  input  logic         clk,
  input  logic         rst_n,

  // lane write port
  input  logic         y_wr,
  input  logic         y_slot,
  input  logic [7:0]   y_addr,
  input  logic [95:0]  y_data,
  input  logic         sub_done,
  output logic         sub_written,

  // merge read port
  input  logic         pop,
  output logic         pop_valid,
  output logic [95:0]  pop_data,

  // scan
  input  logic         scan_en
);

  // Lane writes wait here while the merge pops the same slot. A pop burst is
  // 16 cycles in every 64, and any lane output pattern that meets the subband
  // deadline leaves at most 16 writes behind after one, so 17 entries hold
  // the worst case including the entry that arrives as a burst ends.
  localparam int QUEUE_DEPTH = 17;

  logic [QUEUE_DEPTH-1:0]        queue_slot;
  logic [QUEUE_DEPTH-1:0]        queue_mark;
  logic [QUEUE_DEPTH-1:0][7:0]   queue_addr;
  logic [QUEUE_DEPTH-1:0][95:0]  queue_data;
  logic [QUEUE_DEPTH-1:0]        queue_head;
  logic [QUEUE_DEPTH-1:0]        queue_tail;
  logic [QUEUE_DEPTH-1:0]        queue_last;
  logic [4:0]                    queue_count;
  logic                          head_slot;
  logic                          head_mark;
  logic [7:0]                    head_addr;
  logic [95:0]                   head_data;
  logic                          drain;
  logic                          done_now;
  logic                          done_drain;
  logic [1:0]                    done_pending;

  logic             read_slot;
  logic [7:0]       read_addr;
  logic [1:0]       write_sel;
  logic [1:0]       read_sel;
  logic [1:0]       ram_ce;
  logic [1:0][7:0]  ram_addr;
  logic [1:0][95:0] ram_rdata;
  logic [1:0]       read_pick;
  logic [95:0]      read_mux;

  // ==========================================================================
  // Write queue
  // ==========================================================================
  // head and tail pointers are one-hot
  always_comb begin
    head_slot = 1'b0;
    head_mark = 1'b0;
    head_addr = '0;
    head_data = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_slot = head_slot | (queue_head[e] & queue_slot[e]);
      head_mark = head_mark | (queue_head[e] & queue_mark[e]);
      head_addr = head_addr | ({8{queue_head[e]}} & queue_addr[e]);
      head_data = head_data | ({96{queue_head[e]}} & queue_data[e]);
    end
  end

  assign drain      = (queue_count != 5'd0) & ~(pop & (read_slot == head_slot));
  assign queue_last = {queue_tail[0], queue_tail[QUEUE_DEPTH-1:1]};

  // one gate an entry, open only for the write into it
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        entry_slot;
    logic [7:0]  entry_addr;
    logic [95:0] entry_data;

    kribi_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (y_wr && queue_tail[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot <= y_slot;
      entry_addr <= y_addr;
      entry_data <= y_data;
    end

    assign queue_slot[e] = entry_slot;
    assign queue_addr[e] = entry_addr;
    assign queue_data[e] = entry_data;
  end

  // A subband's done pulse is held back until its last write has left the
  // queue. It is tied to the newest entry, which is never earlier than that.
  assign done_now = sub_done & ~y_wr & ((queue_count == 5'd0) | ((queue_count == 5'd1) & drain));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_mark <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (y_wr) begin
          if (queue_tail[e])
            queue_mark[e] <= sub_done;
        end else if (sub_done && !done_now && queue_last[e]) begin
          queue_mark[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= QUEUE_DEPTH'(1);
      queue_tail  <= QUEUE_DEPTH'(1);
      queue_count <= 5'd0;
    end else begin
      if (y_wr)
        queue_tail <= {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]};
      if (drain)
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      queue_count <= queue_count + 5'(y_wr) - 5'(drain);
    end
  end

  assign done_drain = drain & head_mark;

  // two subbands can finish in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_pending <= 2'd0;
    else
      done_pending <= done_pending + 2'(done_now) + 2'(done_drain) - 2'(done_pending != 2'd0);
  end

  assign sub_written = done_pending != 2'd0;

  // ==========================================================================
  // Pop sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      read_addr <= 8'd0;
    end else if (pop) begin
      read_addr <= read_addr + 8'd1;
      if (read_addr == 8'd255)
        read_slot <= ~read_slot;
    end
  end

  // ==========================================================================
  // Slot port selection
  // ==========================================================================
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_sel[s] = drain & (head_slot == s[0]);
      read_sel[s]  = pop & (read_slot == s[0]);
      ram_ce[s]    = write_sel[s] | read_sel[s];
      ram_addr[s]  = write_sel[s] ? head_addr : read_addr;
    end
  end

  // ==========================================================================
  // Slot memories
  // ==========================================================================
  kribi_sram_256x64 u_out_wide0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (write_sel[0]),
    .addr  (ram_addr[0]),
    .wdata (head_data[63:0]),
    .rdata (ram_rdata[0][63:0])
  );

  kribi_sram_256x32 u_out_narrow0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (write_sel[0]),
    .addr  (ram_addr[0]),
    .wdata (head_data[95:64]),
    .rdata (ram_rdata[0][95:64])
  );

  kribi_sram_256x64 u_out_wide1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (write_sel[1]),
    .addr  (ram_addr[1]),
    .wdata (head_data[63:0]),
    .rdata (ram_rdata[1][63:0])
  );

  kribi_sram_256x32 u_out_narrow1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (write_sel[1]),
    .addr  (ram_addr[1]),
    .wdata (head_data[95:64]),
    .rdata (ram_rdata[1][95:64])
  );

  // ==========================================================================
  // Read data register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pick <= 2'b00;
      pop_valid <= 1'b0;
    end else begin
      read_pick <= read_sel;
      pop_valid <= |read_pick;
    end
  end

  assign read_mux = ({96{read_pick[0]}} & ram_rdata[0]) | ({96{read_pick[1]}} & ram_rdata[1]);

  logic pop_clk;

  kribi_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (|read_pick),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    pop_data <= read_mux;
  end

endmodule
