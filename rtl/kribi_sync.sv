// ============================================================================
// kribi_sync.sv : two-flop synchronizer for one bit
// ============================================================================
module kribi_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset, so the pair always follows its input
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
