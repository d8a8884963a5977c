// ============================================================================
// kribi_dist.sv : input framing, quiet decision and broadcast bus
// ============================================================================
module kribi_dist (
  input  logic        clk,
  input  logic        rst_n,

  // input stream
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [95:0] in_data,

  // gain, four stages
  output logic [95:0] x_raw,
  input  logic [95:0] x_gain,

  // sequencer
  input  logic        quiet_busy,
  input  logic        seq_en_cfg,
  input  logic [2:0]  phase_cfg,
  output logic        phase_pending,

  // power
  output logic        pwr_valid,
  output logic        pwr_first,
  output logic        pwr_last,
  output logic        pwr_quiet,

  // events
  output logic        block_done,
  output logic        data_done,
  output logic        framing,
  output logic        quiet_drop,
  output logic        pace,

  // broadcast bus, west pair
  output logic [1:0]  west_valid,
  output logic        west_start,
  output logic        west_quiet,
  output logic [95:0] west_data,

  // broadcast bus, east pair
  output logic [1:0]  east_valid,
  output logic        east_start,
  output logic        east_quiet,
  output logic [95:0] east_data
);

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic        valid_in;
  logic        start_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      start_in <= 1'b0;
    end else begin
      valid_in <= in_valid;
      start_in <= in_start;
    end
    x_raw <= in_data;
  end

  // ==========================================================================
  // Framing and block number
  // ==========================================================================
  logic       active;
  logic [9:0] bin_count;
  logic [2:0] block_number;
  logic       block_start;
  logic       accept;
  logic [9:0] bin;

  assign block_start = valid_in && start_in;
  assign accept      = valid_in && (start_in || active);
  assign bin         = start_in ? 10'd0 : bin_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      bin_count    <= 10'd0;
      block_number <= 3'd0;
    end else if (accept) begin
      active    <= (bin != 10'd1023);
      bin_count <= bin + 10'd1;
      if (block_start) begin
        block_number <= block_number + 3'd1;
      end
    end
  end

  logic       f_valid;
  logic       f_first;
  logic       f_last;
  logic       f_engine_start;
  logic [1:0] f_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid    <= 1'b0;
      framing    <= 1'b0;
      block_done <= 1'b0;
    end else begin
      f_valid    <= accept;
      framing    <= block_start && active;
      block_done <= accept && (bin == 10'd1023);
    end
    f_first        <= block_start;
    f_last         <= bin == 10'd1023;
    f_engine_start <= (bin[9:6] == 4'd0) && (bin[3:0] == 4'd0);
    f_select       <= bin[5:4];
  end

  // ==========================================================================
  // Quiet decision
  // ==========================================================================
  logic blk_quiet;
  logic blk_drop;

  kribi_quiet_seq u_quiet_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .block_start   (block_start),
    .block_number  (block_number),
    .quiet_busy    (quiet_busy),
    .seq_en_cfg    (seq_en_cfg),
    .phase_cfg     (phase_cfg),
    .blk_quiet     (blk_quiet),
    .blk_drop      (blk_drop),
    .drop          (quiet_drop),
    .phase_pending (phase_pending)
  );

  assign data_done = block_done && !blk_quiet;

  // ==========================================================================
  // Pacing check
  // ==========================================================================
  // Cycles since the last data block's bin 1023, held at BLOCK_CYCLES, which
  // is also the value after reset, so the first data block is never early.
  // Below 8 lanes only: at BLOCK_CYCLES of 1,024 or less no block can be early.
  localparam int BLOCK_CYCLES = kribi_pkg::BLOCK_CYCLES;

  if (BLOCK_CYCLES > 1024) begin : g_pace
    localparam int PACE_BITS = $clog2(BLOCK_CYCLES + 1);

    logic [PACE_BITS-1:0] since_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        since_data <= PACE_BITS'(BLOCK_CYCLES);
        pace       <= 1'b0;
      end else begin
        pace <= data_done && (since_data != PACE_BITS'(BLOCK_CYCLES));
        if (data_done) begin
          since_data <= PACE_BITS'(1);
        end else if (since_data != PACE_BITS'(BLOCK_CYCLES)) begin
          since_data <= since_data + 1'b1;
        end
      end
    end
  end else begin : g_no_pace
    assign pace = 1'b0;
  end

  // ==========================================================================
  // Align with the gain
  // ==========================================================================
  localparam int GAIN_DEPTH = 4;

  logic [GAIN_DEPTH-2:0]   send_d;
  logic [GAIN_DEPTH-2:0]   valid_d;
  logic [GAIN_DEPTH-2:0]   first_d;
  logic [GAIN_DEPTH-2:0]   last_d;
  logic [GAIN_DEPTH-2:0]   quiet_d;
  logic [GAIN_DEPTH-2:0]   start_d;
  logic [2*GAIN_DEPTH-3:0] select_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_d  <= '0;
      valid_d <= '0;
    end else begin
      send_d  <= {send_d[GAIN_DEPTH-3:0], f_valid && !blk_drop};
      valid_d <= {valid_d[GAIN_DEPTH-3:0], f_valid};
    end
    first_d  <= {first_d[GAIN_DEPTH-3:0], f_first};
    last_d   <= {last_d[GAIN_DEPTH-3:0], f_last};
    quiet_d  <= {quiet_d[GAIN_DEPTH-3:0], blk_quiet};
    start_d  <= {start_d[GAIN_DEPTH-3:0], f_engine_start};
    select_d <= {select_d[2*GAIN_DEPTH-5:0], f_select};
  end

  assign pwr_valid = valid_d[GAIN_DEPTH-2];
  assign pwr_first = first_d[GAIN_DEPTH-2];
  assign pwr_last  = last_d[GAIN_DEPTH-2];
  assign pwr_quiet = quiet_d[GAIN_DEPTH-2];

  // ==========================================================================
  // Broadcast bus
  // ==========================================================================
  // west end, feeds the west pair
  logic        west_send;
  logic [1:0]  west_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_send  <= 1'b0;
      west_valid <= 2'b00;
    end else begin
      west_send     <= send_d[GAIN_DEPTH-2];
      west_valid[0] <= send_d[GAIN_DEPTH-2] && (select_d[2*GAIN_DEPTH-3 -: 2] == 2'd0);
      west_valid[1] <= send_d[GAIN_DEPTH-2] && (select_d[2*GAIN_DEPTH-3 -: 2] == 2'd1);
    end
    west_select <= select_d[2*GAIN_DEPTH-3 -: 2];
    west_start  <= start_d[GAIN_DEPTH-2];
    west_quiet  <= quiet_d[GAIN_DEPTH-2];
    west_data   <= x_gain;
  end

  // centre
  logic        centre_send;
  logic [1:0]  centre_select;
  logic        centre_start;
  logic        centre_quiet;
  logic [95:0] centre_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_send <= 1'b0;
    end else begin
      centre_send <= west_send;
    end
    centre_select <= west_select;
    centre_start  <= west_start;
    centre_quiet  <= west_quiet;
    centre_data   <= west_data;
  end

  // east pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 2'b00;
    end else begin
      east_valid[0] <= centre_send && (centre_select == 2'd2);
      east_valid[1] <= centre_send && (centre_select == 2'd3);
    end
    east_start <= centre_start;
    east_quiet <= centre_quiet;
    east_data  <= centre_data;
  end

endmodule
