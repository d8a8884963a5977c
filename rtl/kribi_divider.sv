// ============================================================================
// kribi_divider.sv : truncating division, quotient clamped to 17 bits
// ============================================================================
module kribi_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [35:0] num,
  input  logic [15:0]        den,
  input  logic [17:0]        den3,
  output logic               busy,
  output logic               done,
  output logic signed [16:0] quotient
);

  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_PREP = 4'd1;
  localparam logic [3:0] S_STEP = 4'd2;
  localparam logic [3:0] S_SIGN = 4'd3;

  logic [3:0]  state;
  logic [2:0]  steps;
  logic        negative;
  logic        saturate;
  logic [35:0] mag;
  logic [17:0] div1;
  logic [17:0] div2;
  logic [17:0] div3;
  logic [17:0] rem;
  logic [15:0] quo;

  // den and den3 are held by the caller from start to done
  assign div1 = {2'b00, den};
  assign div2 = {1'b0, den, 1'b0};
  assign div3 = den3;

  // ---------------------------------------------------------------------------
  // radix-4 step
  // ---------------------------------------------------------------------------
  logic [18:0] rem4;
  logic [18:0] diff1;
  logic [18:0] diff2;
  logic [18:0] diff3;
  logic [1:0]  digit;
  logic [17:0] rem_step;

  assign rem4  = {rem[16:0], mag[35:34]};
  assign diff1 = rem4 - {1'b0, div1};
  assign diff2 = rem4 - {1'b0, div2};
  assign diff3 = rem4 - {1'b0, div3};

  always_comb begin
    if (!diff3[18]) begin
      digit    = 2'd3;
      rem_step = diff3[17:0];
    end else if (!diff2[18]) begin
      digit    = 2'd2;
      rem_step = diff2[17:0];
    end else if (!diff1[18]) begin
      digit    = 2'd1;
      rem_step = diff1[17:0];
    end else begin
      digit    = 2'd0;
      rem_step = rem4[17:0];
    end
  end

  // ---------------------------------------------------------------------------
  // sequence
  // ---------------------------------------------------------------------------
  logic [3:0] state_next;
  logic [2:0] steps_next;
  logic       done_next;

  always_comb begin
    state_next = state;
    steps_next = steps;
    done_next  = 1'b0;
    case (state)
      S_IDLE: begin
        if (start) begin
          state_next = S_PREP;
        end
      end
      S_PREP: begin
        state_next = S_STEP;
        steps_next = 3'd7;
      end
      S_STEP: begin
        steps_next = steps - 3'd1;
        if (steps == 3'd0) begin
          state_next = S_SIGN;
        end
      end
      default: begin
        state_next = S_IDLE;
        done_next  = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      steps <= '0;
      done  <= 1'b0;
    end else begin
      state <= state_next;
      steps <= steps_next;
      done  <= done_next;
    end
  end

  assign busy = (state != S_IDLE);

  // ---------------------------------------------------------------------------
  // operands and quotient
  // ---------------------------------------------------------------------------
  logic [35:0] mag_next;
  logic [17:0] rem_next;
  logic [15:0] quo_next;

  always_comb begin
    mag_next = mag;
    rem_next = rem;
    quo_next = quo;
    case (state)
      S_IDLE: begin
        if (start) begin
          mag_next = num[35] ? 36'(-num) : 36'(num);
        end
      end
      S_PREP: begin
        rem_next = {2'b00, mag[31:16]};
        mag_next = {mag[15:0], 20'd0};
        quo_next = '0;
      end
      S_STEP: begin
        rem_next = rem_step;
        mag_next = {mag[33:0], 2'b00};
        quo_next = {quo[13:0], digit};
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    mag <= mag_next;
    rem <= rem_next;
    quo <= quo_next;
    case (state)
      S_IDLE: begin
        if (start) begin
          negative <= num[35];
        end
      end
      S_PREP: begin
        // |num| >= den * 2^16 gives a quotient past the clamp
        saturate <= (mag[35:16] >= {4'b0000, div1[15:0]});
      end
      S_STEP: begin
      end
      default: begin
        if (saturate) begin
          quotient <= negative ? -17'sd65536 : 17'sd65535;
        end else if (negative) begin
          quotient <= -17'(signed'({1'b0, quo}));
        end else begin
          quotient <= 17'(signed'({1'b0, quo}));
        end
      end
    endcase
  end

endmodule
