// ============================================================================
// kribi_reset_sync.sv : core reset synchronizer
// ============================================================================
module kribi_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // assertion and release both take two clk edges, because the scan flops
  // of the kit have no asynchronous clear
  kribi_sync u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

endmodule
