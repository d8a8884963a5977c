// ============================================================================
// kribi.sv : Kribi-IRC top level, spine and four engines
// ============================================================================
module kribi (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // input stream
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [95:0] in_data,

  // output stream
  output logic        out_valid,
  output logic        out_start,
  output logic [95:0] out_data,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // scan
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // chains are stitched by the layout flow
  assign scan_out = 9'd0;

  // ==========================================================================
  // Core reset
  // ==========================================================================
  logic core_rst_n;

  kribi_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n)
  );

  // The synchronizer resets only the input framing and the output flags,
  // whose timing is seen at the ports, and one copy of itself for each region
  // of the strip, so that no wide reset net spans the whole length. Each
  // engine's reset register is fed from the copy nearest its pins.
  logic       rst_west_n;
  logic       rst_centre_n;
  logic       rst_east_n;
  logic [3:0] rst_engine;

  always_ff @(posedge clk) begin
    rst_west_n    <= core_rst_n;
    rst_centre_n  <= core_rst_n;
    rst_east_n    <= core_rst_n;
    rst_engine[0] <= rst_west_n;
    rst_engine[1] <= rst_west_n;
    rst_engine[2] <= rst_centre_n;
    rst_engine[3] <= rst_centre_n;
  end

  // ==========================================================================
  // Registers and AHB-Lite slave
  // ==========================================================================
  logic        ahb_rst_n;
  logic        acc_req;
  logic [11:0] acc_addr;
  logic        acc_write;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;

  kribi_ahb u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .rst_n      (rst_n),
    .core_rst_n (rst_west_n),
    .ahb_rst_n  (ahb_rst_n),
    .acc_req    (acc_req),
    .acc_addr   (acc_addr),
    .acc_write  (acc_write),
    .acc_wdata  (acc_wdata),
    .acc_ack    (acc_ack),
    .acc_rdata  (acc_rdata)
  );

  logic        seq_en;
  logic [2:0]  phase;
  logic        lms_en;
  logic [1:0]  qam;
  logic [3:0]  lambda;
  logic [3:0]  mu;
  logic [95:0] gain;
  logic [7:0]  g_addr;
  logic [31:0] g_data;
  logic [3:0]  g_go;
  logic        g_ack;
  logic        st_overflow;
  logic        st_late;
  logic        st_pivot;
  logic        st_framing;
  logic        st_quiet_drop;
  logic        st_sm_late;
  logic        st_pace;
  logic        st_skip;
  logic        quiet_busy;
  logic        phase_pending;
  logic        block_done;
  logic [95:0] pwr_data;
  logic [95:0] pwr_quiet;

  kribi_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_west_n),
    .ahb_rst_n     (ahb_rst_n),
    .acc_req       (acc_req),
    .acc_addr      (acc_addr),
    .acc_write     (acc_write),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .seq_en        (seq_en),
    .phase         (phase),
    .lms_en        (lms_en),
    .qam           (qam),
    .lambda        (lambda),
    .mu            (mu),
    .gain          (gain),
    .g_addr        (g_addr),
    .g_data        (g_data),
    .g_go          (g_go),
    .g_ack         (g_ack),
    .st_overflow   (st_overflow),
    .st_late       (st_late),
    .st_pivot      (st_pivot),
    .st_framing    (st_framing),
    .st_quiet_drop (st_quiet_drop),
    .st_sm_late    (st_sm_late),
    .st_pace       (st_pace),
    .st_skip       (st_skip),
    .quiet_busy    (quiet_busy),
    .phase_pending (phase_pending),
    .block_done    (block_done),
    .pwr_data      (pwr_data),
    .pwr_quiet     (pwr_quiet)
  );

  // ==========================================================================
  // Input side
  // ==========================================================================
  logic [95:0] x_raw;
  logic [95:0] x_gain;
  logic        pwr_valid;
  logic        pwr_first;
  logic        pwr_last;
  logic        pwr_quiet_block;
  logic        data_done;
  logic [1:0]  west_valid;
  logic        west_start;
  logic        west_quiet;
  logic [95:0] west_data;
  logic [1:0]  east_valid;
  logic        east_start;
  logic        east_quiet;
  logic [95:0] east_data;

  kribi_dist u_dist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_data       (in_data),
    .x_raw         (x_raw),
    .x_gain        (x_gain),
    .quiet_busy    (quiet_busy),
    .seq_en_cfg    (seq_en),
    .phase_cfg     (phase),
    .phase_pending (phase_pending),
    .pwr_valid     (pwr_valid),
    .pwr_first     (pwr_first),
    .pwr_last      (pwr_last),
    .pwr_quiet     (pwr_quiet_block),
    .block_done    (block_done),
    .data_done     (data_done),
    .framing       (st_framing),
    .quiet_drop    (st_quiet_drop),
    .pace          (st_pace),
    .west_valid    (west_valid),
    .west_start    (west_start),
    .west_quiet    (west_quiet),
    .west_data     (west_data),
    .east_valid    (east_valid),
    .east_start    (east_start),
    .east_quiet    (east_quiet),
    .east_data     (east_data)
  );

  kribi_gain u_gain (
    .clk   (clk),
    .x_in  (x_raw),
    .gain  (gain),
    .x_out (x_gain)
  );

  kribi_power u_power (
    .clk       (clk),
    .rst_n     (rst_west_n),
    .x         (x_gain),
    .valid     (pwr_valid),
    .first     (pwr_first),
    .last      (pwr_last),
    .quiet     (pwr_quiet_block),
    .pwr_data  (pwr_data),
    .pwr_quiet (pwr_quiet)
  );

  // ==========================================================================
  // Configuration spine
  // ==========================================================================
  localparam int CFG_BITS = 51;

  logic [CFG_BITS-1:0] cfg_all;
  logic [CFG_BITS-1:0] cfg_west;
  logic [CFG_BITS-1:0] cfg_centre;
  logic [CFG_BITS-1:0] cfg_east;
  logic [3:0]          g_go_west;
  logic [3:2]          g_go_centre;
  logic [3:2]          g_go_east;
  logic [3:0]          g_wr;
  logic [3:0]          sts_g_ack;

  assign cfg_all = {g_data, g_addr, lms_en, qam, mu, lambda};

  always_ff @(posedge clk) begin
    if (!rst_west_n) begin
      g_go_west <= 4'b0000;
    end else begin
      g_go_west <= g_go;
    end
    if (!rst_centre_n) begin
      g_go_centre <= 2'b00;
      g_go_east   <= 2'b00;
    end else begin
      g_go_centre <= g_go_west[3:2];
      g_go_east   <= g_go_centre;
    end
    cfg_west   <= cfg_all;
    cfg_centre <= cfg_west;
    cfg_east   <= cfg_centre;
  end

  // The request near each engine drops in the cycle after the engine's ack,
  // so the engine never sees it held after the write.
  always_ff @(posedge clk) begin
    if (!rst_west_n) begin
      g_wr[1:0] <= 2'b00;
    end else begin
      g_wr[1:0] <= (g_wr[1:0] & ~sts_g_ack[1:0]) | g_go_west[1:0];
    end
    if (!rst_centre_n) begin
      g_wr[3:2] <= 2'b00;
    end else begin
      g_wr[3:2] <= (g_wr[3:2] & ~sts_g_ack[3:2]) | g_go_east;
    end
  end

  // ==========================================================================
  // Status spine
  // ==========================================================================
  // per engine: g_ack, overflow, pivot, sm_late, quiet_busy
  logic [3:0] sts_overflow;
  logic [3:0] sts_pivot;
  logic [3:0] sts_sm_late;
  logic [3:0] sts_quiet_busy;
  logic [3:0] sts_sub_done;
  logic [4:0] sts_near [4];
  logic [4:0] sts_centre;
  logic [4:0] sts_west;

  // the merge's late and skip flags ride along from the east end
  logic       merge_late;
  logic       late_centre;
  logic       late_west;
  logic       merge_skip;
  logic       skip_centre;
  logic       skip_west;

  // status pins of engines 0 and 1 stand at the centre, of 2 and 3 at the east end
  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      sts_near[0] <= 5'd0;
      sts_near[1] <= 5'd0;
    end else begin
      sts_near[0] <= {sts_g_ack[0], sts_overflow[0], sts_pivot[0], sts_sm_late[0], sts_quiet_busy[0]};
      sts_near[1] <= {sts_g_ack[1], sts_overflow[1], sts_pivot[1], sts_sm_late[1], sts_quiet_busy[1]};
    end
    if (!rst_east_n) begin
      sts_near[2] <= 5'd0;
      sts_near[3] <= 5'd0;
    end else begin
      sts_near[2] <= {sts_g_ack[2], sts_overflow[2], sts_pivot[2], sts_sm_late[2], sts_quiet_busy[2]};
      sts_near[3] <= {sts_g_ack[3], sts_overflow[3], sts_pivot[3], sts_sm_late[3], sts_quiet_busy[3]};
    end
  end

  // centre hop, then one register beside the register file
  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      sts_centre  <= 5'd0;
      late_centre <= 1'b0;
      skip_centre <= 1'b0;
    end else begin
      sts_centre  <= sts_near[0] | sts_near[1] | sts_near[2] | sts_near[3];
      late_centre <= merge_late;
      skip_centre <= merge_skip;
    end
    if (!rst_west_n) begin
      sts_west  <= 5'd0;
      late_west <= 1'b0;
      skip_west <= 1'b0;
    end else begin
      sts_west  <= sts_centre;
      late_west <= late_centre;
      skip_west <= skip_centre;
    end
  end

  assign g_ack       = sts_west[4];
  assign st_overflow = sts_west[3];
  assign st_pivot    = sts_west[2];
  assign st_sm_late  = sts_west[1];
  assign quiet_busy  = sts_west[0];
  assign st_late     = late_west;
  assign st_skip     = skip_west;

  // a data block's end, at the centre and beside the merge
  logic data_done_centre;
  logic data_done_east;

  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      data_done_centre <= 1'b0;
    end else begin
      data_done_centre <= data_done;
    end
    if (!rst_east_n) begin
      data_done_east <= 1'b0;
    end else begin
      data_done_east <= data_done_centre;
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  logic [3:0]   out_pop;
  logic [3:0]   eng_valid;
  logic [383:0] eng_data;

  kribi_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_east_n),
    .out_rst_n    (core_rst_n),
    .data_done    (data_done_east),
    .eng_pop      (out_pop),
    .eng_valid    (eng_valid),
    .eng_data     (eng_data),
    .eng_sub_done (sts_sub_done),
    .out_valid    (out_valid),
    .out_start    (out_start),
    .out_data     (out_data),
    .late         (merge_late),
    .skip         (merge_skip)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================
  // north-west
  kribi_engine u_engine0 (
    .clk            (clk),
    .rst_n          (rst_engine[0]),
    .in_valid       (west_valid[0]),
    .in_start       (west_start),
    .in_quiet       (west_quiet),
    .in_data        (west_data),
    .out_pop        (out_pop[0]),
    .out_valid      (eng_valid[0]),
    .out_data       (eng_data[95:0]),
    .cfg_lambda     (cfg_west[3:0]),
    .cfg_mu         (cfg_west[7:4]),
    .cfg_qam        (cfg_west[9:8]),
    .cfg_lms_en     (cfg_west[10]),
    .cfg_g_wr       (g_wr[0]),
    .cfg_g_addr     (cfg_west[18:11]),
    .cfg_g_data     (cfg_west[50:19]),
    .sts_g_ack      (sts_g_ack[0]),
    .sts_sub_done   (sts_sub_done[0]),
    .sts_overflow   (sts_overflow[0]),
    .sts_pivot      (sts_pivot[0]),
    .sts_sm_late    (sts_sm_late[0]),
    .sts_quiet_busy (sts_quiet_busy[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       ()
  );

  // south-west
  kribi_engine u_engine1 (
    .clk            (clk),
    .rst_n          (rst_engine[1]),
    .in_valid       (west_valid[1]),
    .in_start       (west_start),
    .in_quiet       (west_quiet),
    .in_data        (west_data),
    .out_pop        (out_pop[1]),
    .out_valid      (eng_valid[1]),
    .out_data       (eng_data[191:96]),
    .cfg_lambda     (cfg_west[3:0]),
    .cfg_mu         (cfg_west[7:4]),
    .cfg_qam        (cfg_west[9:8]),
    .cfg_lms_en     (cfg_west[10]),
    .cfg_g_wr       (g_wr[1]),
    .cfg_g_addr     (cfg_west[18:11]),
    .cfg_g_data     (cfg_west[50:19]),
    .sts_g_ack      (sts_g_ack[1]),
    .sts_sub_done   (sts_sub_done[1]),
    .sts_overflow   (sts_overflow[1]),
    .sts_pivot      (sts_pivot[1]),
    .sts_sm_late    (sts_sm_late[1]),
    .sts_quiet_busy (sts_quiet_busy[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       ()
  );

  // north-east
  kribi_engine u_engine2 (
    .clk            (clk),
    .rst_n          (rst_engine[2]),
    .in_valid       (east_valid[0]),
    .in_start       (east_start),
    .in_quiet       (east_quiet),
    .in_data        (east_data),
    .out_pop        (out_pop[2]),
    .out_valid      (eng_valid[2]),
    .out_data       (eng_data[287:192]),
    .cfg_lambda     (cfg_east[3:0]),
    .cfg_mu         (cfg_east[7:4]),
    .cfg_qam        (cfg_east[9:8]),
    .cfg_lms_en     (cfg_east[10]),
    .cfg_g_wr       (g_wr[2]),
    .cfg_g_addr     (cfg_east[18:11]),
    .cfg_g_data     (cfg_east[50:19]),
    .sts_g_ack      (sts_g_ack[2]),
    .sts_sub_done   (sts_sub_done[2]),
    .sts_overflow   (sts_overflow[2]),
    .sts_pivot      (sts_pivot[2]),
    .sts_sm_late    (sts_sm_late[2]),
    .sts_quiet_busy (sts_quiet_busy[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       ()
  );

  // south-east
  kribi_engine u_engine3 (
    .clk            (clk),
    .rst_n          (rst_engine[3]),
    .in_valid       (east_valid[1]),
    .in_start       (east_start),
    .in_quiet       (east_quiet),
    .in_data        (east_data),
    .out_pop        (out_pop[3]),
    .out_valid      (eng_valid[3]),
    .out_data       (eng_data[383:288]),
    .cfg_lambda     (cfg_east[3:0]),
    .cfg_mu         (cfg_east[7:4]),
    .cfg_qam        (cfg_east[9:8]),
    .cfg_lms_en     (cfg_east[10]),
    .cfg_g_wr       (g_wr[3]),
    .cfg_g_addr     (cfg_east[18:11]),
    .cfg_g_data     (cfg_east[50:19]),
    .sts_g_ack      (sts_g_ack[3]),
    .sts_sub_done   (sts_sub_done[3]),
    .sts_overflow   (sts_overflow[3]),
    .sts_pivot      (sts_pivot[3]),
    .sts_sm_late    (sts_sm_late[3]),
    .sts_quiet_busy (sts_quiet_busy[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       ()
  );

endmodule
