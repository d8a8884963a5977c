// ============================================================================
// kribi_isqrt.sv : floor square root of a 32-bit value
// ============================================================================
module kribi_isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] value,
  output logic        busy,
  output logic        done,
  output logic [15:0] root
);

  logic [31:0] rest;
  logic [17:0] rem;
  logic [3:0]  steps;

  // one root bit a cycle, two value bits shifted in
  logic [19:0] rem_in;
  logic [19:0] trial;
  logic [19:0] diff;

  assign rem_in = {rem, rest[31:30]};
  assign trial  = {2'b00, root, 2'b01};
  assign diff   = rem_in - trial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      steps <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        steps <= 4'd15;
      end else if (busy) begin
        steps <= steps - 4'd1;
        if (steps == 4'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rest <= value;
      rem  <= '0;
      root <= '0;
    end else if (busy) begin
      rest <= {rest[29:0], 2'b00};
      if (!diff[19]) begin
        rem  <= diff[17:0];
        root <= {root[14:0], 1'b1};
      end else begin
        rem  <= rem_in[17:0];
        root <= {root[14:0], 1'b0};
      end
    end
  end

endmodule
