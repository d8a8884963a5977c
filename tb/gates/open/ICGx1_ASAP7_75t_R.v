// ============================================================================
// ICGx1_ASAP7_75t_R.v : clock gate model that passes every edge
// ============================================================================
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  assign GCLK = CLK;

endmodule
