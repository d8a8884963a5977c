// ============================================================================
// kribi_sm_recip.sv : exact floor(2^35 / dm), radix-4 restoring
// ============================================================================
module kribi_sm_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [17:0] dm,
  output logic [18:0] rm
);

  // dm lies in [2^17, 2^18), so the quotient lies in (2^17, 2^18]. Bits 18
  // to 16 are settled in the start cycle, the other 16 take 8 radix-4 steps.
  // The caller holds dm from start to the last step.
  localparam logic [17:0] DM_MIN   = 18'h20000;
  localparam logic [17:0] BIT16_LE = 18'd174762;

  logic [19:0] dm3;
  logic [19:0] rem;
  logic [3:0]  steps;
  logic        running;

  // ---------------------------------------------------------------------------
  // start: top bits and first remainder
  // ---------------------------------------------------------------------------
  logic        is_min;
  logic        bit16;
  logic [19:0] dm_x2;
  logic [19:0] dm_x3;
  logic [19:0] rem_two;
  logic [19:0] rem_three;

  assign is_min    = (dm == DM_MIN);
  assign bit16     = (dm <= BIT16_LE);
  assign dm_x2     = {1'b0, dm, 1'b0};
  assign dm_x3     = {2'b00, dm} + dm_x2;
  assign rem_two   = 20'h80000 - dm_x2;
  assign rem_three = 20'h80000 - dm_x2 - {2'b00, dm};

  // ---------------------------------------------------------------------------
  // radix-4 step
  // ---------------------------------------------------------------------------
  logic [20:0] rem4;
  logic [20:0] diff1;
  logic [20:0] diff2;
  logic [20:0] diff3;
  logic [1:0]  digit;
  logic [19:0] rem_next;

  assign rem4  = {rem[18:0], 2'b00};
  assign diff1 = rem4 - {3'b000, dm};
  assign diff2 = rem4 - {2'b00, dm, 1'b0};
  assign diff3 = rem4 - {1'b0, dm3};

  always_comb begin
    if (!diff3[20]) begin
      digit    = 2'd3;
      rem_next = diff3[19:0];
    end else if (!diff2[20]) begin
      digit    = 2'd2;
      rem_next = diff2[19:0];
    end else if (!diff1[20]) begin
      digit    = 2'd1;
      rem_next = diff1[19:0];
    end else begin
      digit    = 2'd0;
      rem_next = rem4[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      steps   <= '0;
    end else if (start) begin
      running <= 1'b1;
      steps   <= 4'd8;
    end else if (running) begin
      steps <= steps - 4'd1;
      if (steps == 4'd1) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dm3 <= dm_x3;
      if (is_min) begin
        rem <= '0;
        rm  <= 19'd4;
      end else if (bit16) begin
        rem <= rem_three;
        rm  <= 19'd3;
      end else begin
        rem <= rem_two;
        rm  <= 19'd2;
      end
    end else if (running) begin
      rem <= rem_next;
      rm  <= {rm[16:0], digit};
    end
  end

endmodule
