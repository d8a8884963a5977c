// ============================================================================
// kribi_power.sv : per-stream block power, data and quiet
// ============================================================================
module kribi_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] x,
  input  logic        valid,
  input  logic        first,
  input  logic        last,
  input  logic        quiet,
  output logic [95:0] pwr_data,
  output logic [95:0] pwr_quiet
);

  // ------------------------------------------------------------------------
  // Control pipeline
  // ------------------------------------------------------------------------
  // products, squares, accumulators, low half of the total, result
  logic [3:0] valid_d;
  logic [1:0] first_d;
  logic [3:0] last_d;
  logic [3:0] quiet_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_d <= '0;
    end else begin
      valid_d <= {valid_d[2:0], valid};
    end
    first_d <= {first_d[0], first};
    last_d  <= {last_d[2:0], last};
    quiet_d <= {quiet_d[2:0], quiet};
  end

  logic total_step;
  logic result_step;

  assign total_step  = valid_d[2] && last_d[2];
  assign result_step = valid_d[3] && last_d[3];

  for (genvar s = 0; s < 4; s++) begin : g_stream

    // ------------------------------------------------------------------------
    // Part products, each rail split at bit 6
    // ------------------------------------------------------------------------
    logic signed [5:0] i_high;
    logic signed [5:0] q_high;
    logic signed [6:0] i_low;
    logic signed [6:0] q_low;

    assign i_high = x[24*s+6 +: 6];
    assign q_high = x[24*s+18 +: 6];
    assign i_low  = {1'b0, x[24*s +: 6]};
    assign q_low  = {1'b0, x[24*s+12 +: 6]};

    logic [10:0]        i_hh;
    logic signed [12:0] i_hl;
    logic [11:0]        i_ll;
    logic [10:0]        q_hh;
    logic signed [12:0] q_hl;
    logic [11:0]        q_ll;

    always_ff @(posedge clk) begin
      i_hh <= 11'(i_high * i_high);
      i_hl <= 13'(i_high * i_low);
      i_ll <= 12'(i_low * i_low);
      q_hh <= 11'(q_high * q_high);
      q_hl <= 13'(q_high * q_low);
      q_ll <= 12'(q_low * q_low);
    end

    // ------------------------------------------------------------------------
    // Squares
    // ------------------------------------------------------------------------
    // x^2 = hh * 2^12 + hl * 2^7 + ll, never negative
    logic [22:0] square_i;
    logic [22:0] square_q;

    always_ff @(posedge clk) begin
      square_i <= 23'({i_hh, 12'd0} + {{3{i_hl[12]}}, i_hl, 7'd0} + {11'd0, i_ll});
      square_q <= 23'({q_hh, 12'd0} + {{3{q_hl[12]}}, q_hl, 7'd0} + {11'd0, q_ll});
    end

    // ------------------------------------------------------------------------
    // Accumulators, one per rail
    // ------------------------------------------------------------------------
    logic [32:0] acc_i;
    logic [32:0] acc_q;

    always_ff @(posedge clk) begin
      if (valid_d[1]) begin
        if (first_d[1]) begin
          acc_i <= {10'd0, square_i};
          acc_q <= {10'd0, square_q};
        end else begin
          acc_i <= acc_i + {10'd0, square_i};
          acc_q <= acc_q + {10'd0, square_q};
        end
      end
    end

    // ------------------------------------------------------------------------
    // Block total, added in two halves
    // ------------------------------------------------------------------------
    logic [17:0] total_low;
    logic [15:0] high_i;
    logic [15:0] high_q;
    logic [16:0] total_high;

    always_ff @(posedge clk) begin
      if (total_step) begin
        total_low <= {1'b0, acc_i[16:0]} + {1'b0, acc_q[16:0]};
        high_i    <= acc_i[32:17];
        high_q    <= acc_q[32:17];
      end
    end

    assign total_high = {1'b0, high_i} + {1'b0, high_q} + {16'd0, total_low[17]};

    // ------------------------------------------------------------------------
    // Block result
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pwr_data[24*s +: 24]  <= '0;
        pwr_quiet[24*s +: 24] <= '0;
      end else if (result_step) begin
        if (quiet_d[3]) begin
          pwr_quiet[24*s +: 24] <= {total_high, total_low[16:10]};
        end else begin
          pwr_data[24*s +: 24] <= {total_high, total_low[16:10]};
        end
      end
    end

  end

endmodule
