// ============================================================================
// kribi_clock_gate.sv : clock gate wrapper around the kit's ICG
// ============================================================================
module kribi_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // latch open while clk is low, so enable decides the next rising edge
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
