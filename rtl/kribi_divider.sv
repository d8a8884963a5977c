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
  logic [17:0] rem_next;

  assign rem4  = {rem[16:0], mag[35:34]};
  assign diff1 = rem4 - {1'b0, div1};
  assign diff2 = rem4 - {1'b0, div2};
  assign diff3 = rem4 - {1'b0, div3};

  always_comb begin
    if (!diff3[18]) begin
      digit    = 2'd3;
      rem_next = diff3[17:0];
    end else if (!diff2[18]) begin
      digit    = 2'd2;
      rem_next = diff2[17:0];
    end else if (!diff1[18]) begin
      digit    = 2'd1;
      rem_next = diff1[17:0];
    end else begin
      digit    = 2'd0;
      rem_next = rem4[17:0];
    end
  end

  // ---------------------------------------------------------------------------
  // sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      steps <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_PREP;
          end
        end
        S_PREP: begin
          state <= S_STEP;
          steps <= 3'd7;
        end
        S_STEP: begin
          steps <= steps - 3'd1;
          if (steps == 3'd0) begin
            state <= S_SIGN;
          end
        end
        default: begin
          state <= S_IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  assign busy = (state != S_IDLE);

  always_ff @(posedge clk) begin
    case (state)
      S_IDLE: begin
        if (start) begin
          negative <= num[35];
          mag      <= num[35] ? 36'(-num) : 36'(num);
        end
      end
      S_PREP: begin
        // |num| >= den * 2^16 gives a quotient past the clamp
        saturate <= (mag[35:16] >= {4'b0000, div1[15:0]});
        rem      <= {2'b00, mag[31:16]};
        mag      <= {mag[15:0], 20'd0};
        quo      <= '0;
      end
      S_STEP: begin
        rem <= rem_next;
        mag <= {mag[33:0], 2'b00};
        quo <= {quo[13:0], digit};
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
