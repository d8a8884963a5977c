// ============================================================================
// kribi_rebase.sv : rebase of G to a newly committed W
// ============================================================================
module kribi_rebase #(
  parameter int WAYS = kribi_pkg::REBASE_WAYS
) (
  input  logic         clk,
  input  logic         rst_n,

  // commit, with the bank bits before it
  input  logic         commit,
  input  logic [15:0]  commit_set,
  input  logic [15:0]  bank,

  // W reads
  output logic         w_rd_req,
  output logic [7:0]   w_rd_addr,
  input  logic         w_rd_gnt,
  input  logic         w_rd_valid,
  input  logic [33:0]  w_rd_data,

  // G reads and writes
  output logic         g_req,
  output logic         g_we,
  output logic [7:0]   g_addr,
  output logic [31:0]  g_wdata,
  input  logic         g_gnt,
  input  logic         g_rd_valid,
  input  logic [31:0]  g_rd_data,

  // order against the lanes and the refresh
  input  logic [1:0]   old_blocks,
  input  logic [3:0]   done_count,
  output logic [15:0]  w_hold,
  output logic [15:0]  g_hold
);

  localparam int WAY_W = (WAYS > 1) ? $clog2(WAYS) : 1;

  // ==========================================================================
  // Subbands to rebase
  // ==========================================================================
  logic [15:0] old_bank;
  logic [15:0] w_done;
  logic [15:0] g_done;

  logic [WAYS-1:0]      way_m_clear;
  logic [WAYS-1:0][3:0]  way_m_sub;
  logic [WAYS-1:0]      way_g_clear;
  logic [WAYS-1:0][3:0]  way_g_sub;

  always_comb begin
    w_done = '0;
    g_done = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_m_clear[w])
        w_done[way_m_sub[w]] = 1'b1;
      if (way_g_clear[w])
        g_done[way_g_sub[w]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_hold   <= '0;
      g_hold   <= '0;
      old_bank <= '0;
    end else begin
      for (int j = 0; j < 16; j++) begin
        if (commit && commit_set[j]) begin
          w_hold[j]   <= 1'b1;
          g_hold[j]   <= 1'b1;
          old_bank[j] <= bank[j];
        end else begin
          if (w_done[j])
            w_hold[j] <= 1'b0;
          if (g_done[j])
            g_hold[j] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Ways
  // ==========================================================================
  // Way w takes the subbands j with j mod WAYS = w, each in rising order.
  logic [WAYS-1:0]        way_w_req;
  logic [WAYS-1:0][7:0]   way_w_addr;
  logic [WAYS-1:0]        way_w_gnt;
  logic [WAYS-1:0]        way_w_valid;
  logic [WAYS-1:0]        way_g_req;
  logic [WAYS-1:0]        way_g_we;
  logic [WAYS-1:0][7:0]   way_g_addr;
  logic [WAYS-1:0][31:0]  way_g_wdata;
  logic [WAYS-1:0]        way_g_gnt;
  logic [WAYS-1:0]        way_g_valid;
  logic [WAYS-1:0]        way_g_ok;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [15:0] own;

    always_comb begin
      for (int j = 0; j < 16; j++)
        own[j] = ((j % WAYS) == w);
    end

    // a subband's G waits until every old block has left it
    assign way_g_ok[w] = (old_blocks == 2'd0) || ((old_blocks == 2'd1) && (done_count > way_g_sub[w]));

    kribi_rebase_way u_way (
      .clk        (clk),
      .rst_n      (rst_n),
      .w_hold     (w_hold & own),
      .old_bank   (old_bank),
      .m_clear    (way_m_clear[w]),
      .m_sub      (way_m_sub[w]),
      .g_clear    (way_g_clear[w]),
      .g_sub      (way_g_sub[w]),
      .w_rd_req   (way_w_req[w]),
      .w_rd_addr  (way_w_addr[w]),
      .w_rd_gnt   (way_w_gnt[w]),
      .w_rd_valid (way_w_valid[w]),
      .w_rd_data  (w_rd_data),
      .g_req      (way_g_req[w]),
      .g_we       (way_g_we[w]),
      .g_addr     (way_g_addr[w]),
      .g_wdata    (way_g_wdata[w]),
      .g_gnt      (way_g_gnt[w]),
      .g_rd_valid (way_g_valid[w]),
      .g_rd_data  (g_rd_data),
      .g_ok       (way_g_ok[w])
    );
  end

  // ==========================================================================
  // Memory ports, lowest subband first
  // ==========================================================================
  // The lanes fetch the subbands in rising order, so the port goes to the way
  // whose subband comes first. Reads return two cycles after their grant, and
  // the granted way is carried along to steer the data.
  logic [WAY_W-1:0]      w_sel;
  logic [WAY_W-1:0]      g_sel;
  logic [1:0][WAY_W-1:0] w_ret_sel;
  logic [1:0][WAY_W-1:0] g_ret_sel;
  logic [4:0]            w_first;
  logic [4:0]            g_first;

  always_comb begin
    w_sel   = '0;
    g_sel   = '0;
    w_first = 5'd16;
    g_first = 5'd16;
    for (int w = 0; w < WAYS; w++) begin
      if (way_w_req[w] && {1'b0, way_m_sub[w]} < w_first) begin
        w_sel   = WAY_W'(w);
        w_first = {1'b0, way_m_sub[w]};
      end
      if (way_g_req[w] && {1'b0, way_g_sub[w]} < g_first) begin
        g_sel   = WAY_W'(w);
        g_first = {1'b0, way_g_sub[w]};
      end
    end
  end

  // Selected by comparison, so that no select names a way that is not there
  // when WAYS is not a power of two.
  assign w_rd_req = |way_w_req;
  assign g_req    = |way_g_req;

  always_comb begin
    w_rd_addr = '0;
    g_we      = 1'b0;
    g_addr    = '0;
    g_wdata   = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (w_sel == WAY_W'(w))
        w_rd_addr = way_w_addr[w];
      if (g_sel == WAY_W'(w)) begin
        g_we    = way_g_we[w];
        g_addr  = way_g_addr[w];
        g_wdata = way_g_wdata[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    w_ret_sel <= {w_ret_sel[0], w_sel};
    g_ret_sel <= {g_ret_sel[0], g_sel};
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_w_gnt[w]   = w_rd_gnt && (w_sel == WAY_W'(w));
      way_g_gnt[w]   = g_gnt && (g_sel == WAY_W'(w));
      way_w_valid[w] = w_rd_valid && ((WAYS == 1) || (w_ret_sel[1] == WAY_W'(w)));
      way_g_valid[w] = g_rd_valid && ((WAYS == 1) || (g_ret_sel[1] == WAY_W'(w)));
    end
  end

endmodule
