// ============================================================================
// kribi_inbuf.sv : three-slot engine input buffer
// ============================================================================
module kribi_inbuf (
  input  logic         clk,
  input  logic         rst_n,

  // write port
  input  logic         in_valid,
  input  logic         wr_en,
  input  logic [2:0]   wr_slot,
  input  logic [7:0]   wr_addr,
  input  logic [95:0]  in_data,

  // lane read port
  input  logic [2:0]   lane_slot,
  input  logic         lane_rd,
  input  logic [7:0]   lane_addr,
  output logic [95:0]  lane_data,

  // quiet read port
  input  logic [2:0]   quiet_slot,
  input  logic         sm_rd,
  input  logic [7:0]   sm_addr,
  output logic [95:0]  sm_data,

  // scan
  input  logic         scan_en
);

  logic [95:0]      write_data;
  logic [2:0]       write_sel;
  logic [2:0]       lane_sel;
  logic [2:0]       sm_sel;
  logic [2:0]       ram_ce;
  logic [2:0][7:0]  ram_addr;
  logic [2:0][95:0] ram_rdata;
  logic [2:0]       lane_pick;
  logic [2:0]       sm_pick;
  logic [95:0]      lane_mux;
  logic [95:0]      sm_mux;

  // write data, aligned with the write command, which needs in_valid
  logic write_clk;

  kribi_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= in_data;
  end

  // ==========================================================================
  // Slot port selection
  // ==========================================================================
  // A write wins over a read of the same slot. That only happens after an
  // overflow, when the lanes' data is undefined anyway.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      write_sel[s] = wr_en & wr_slot[s];
      lane_sel[s]  = lane_rd & lane_slot[s];
      sm_sel[s]    = sm_rd & quiet_slot[s];
      ram_ce[s]    = write_sel[s] | lane_sel[s] | sm_sel[s];
      if (write_sel[s])
        ram_addr[s] = wr_addr;
      else if (lane_sel[s])
        ram_addr[s] = lane_addr;
      else
        ram_addr[s] = sm_addr;
    end
  end

  // ==========================================================================
  // Slot memories
  // ==========================================================================
  kribi_sram_256x64 u_in_wide0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (write_sel[0]),
    .addr  (ram_addr[0]),
    .wdata (write_data[63:0]),
    .rdata (ram_rdata[0][63:0])
  );

  kribi_sram_256x32 u_in_narrow0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (write_sel[0]),
    .addr  (ram_addr[0]),
    .wdata (write_data[95:64]),
    .rdata (ram_rdata[0][95:64])
  );

  kribi_sram_256x64 u_in_wide1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (write_sel[1]),
    .addr  (ram_addr[1]),
    .wdata (write_data[63:0]),
    .rdata (ram_rdata[1][63:0])
  );

  kribi_sram_256x32 u_in_narrow1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (write_sel[1]),
    .addr  (ram_addr[1]),
    .wdata (write_data[95:64]),
    .rdata (ram_rdata[1][95:64])
  );

  kribi_sram_256x64 u_in_wide2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (write_sel[2]),
    .addr  (ram_addr[2]),
    .wdata (write_data[63:0]),
    .rdata (ram_rdata[2][63:0])
  );

  kribi_sram_256x32 u_in_narrow2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (write_sel[2]),
    .addr  (ram_addr[2]),
    .wdata (write_data[95:64]),
    .rdata (ram_rdata[2][95:64])
  );

  // ==========================================================================
  // Read data registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pick <= 3'b000;
      sm_pick   <= 3'b000;
    end else begin
      lane_pick <= lane_sel;
      sm_pick   <= sm_sel & ~lane_sel;
    end
  end

  always_comb begin
    lane_mux = '0;
    sm_mux   = '0;
    for (int s = 0; s < 3; s++) begin
      lane_mux = lane_mux | ({96{lane_pick[s]}} & ram_rdata[s]);
      sm_mux   = sm_mux | ({96{sm_pick[s]}} & ram_rdata[s]);
    end
  end

  logic lane_clk;
  logic quiet_clk;

  kribi_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (|lane_pick),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  kribi_clock_gate u_quiet_gate (
    .clk         (clk),
    .enable      (|sm_pick),
    .test_enable (scan_en),
    .gated_clk   (quiet_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= lane_mux;
  end

  always_ff @(posedge quiet_clk) begin
    sm_data <= sm_mux;
  end

endmodule
