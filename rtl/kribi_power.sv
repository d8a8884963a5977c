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
  logic [2:0] valid_d;
  logic [1:0] first_d;
  logic [2:0] last_d;
  logic [2:0] quiet_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_d <= '0;
    end else begin
      valid_d <= {valid_d[1:0], valid};
    end
    first_d <= {first_d[0], first};
    last_d  <= {last_d[1:0], last};
    quiet_d <= {quiet_d[1:0], quiet};
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream

    logic signed [11:0] xi;
    logic signed [11:0] xq;

    assign xi = x[24*s +: 12];
    assign xq = x[24*s+12 +: 12];

    // ------------------------------------------------------------------------
    // Squares, sum and accumulate
    // ------------------------------------------------------------------------
    logic signed [23:0] square_i;
    logic signed [23:0] square_q;
    logic        [22:0] sq_i;
    logic        [22:0] sq_q;
    logic        [23:0] sum;
    logic        [33:0] acc;

    assign square_i = xi * xi;
    assign square_q = xq * xq;

    always_ff @(posedge clk) begin
      sq_i <= square_i[22:0];
      sq_q <= square_q[22:0];
    end

    always_ff @(posedge clk) begin
      sum <= sq_i + sq_q;
    end

    always_ff @(posedge clk) begin
      if (valid_d[1]) begin
        if (first_d[1]) begin
          acc <= {10'd0, sum};
        end else begin
          acc <= acc + {10'd0, sum};
        end
      end
    end

    // ------------------------------------------------------------------------
    // Block result
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pwr_data[24*s +: 24]  <= '0;
        pwr_quiet[24*s +: 24] <= '0;
      end else if (valid_d[2] && last_d[2]) begin
        if (quiet_d[2]) begin
          pwr_quiet[24*s +: 24] <= acc[33:10];
        end else begin
          pwr_data[24*s +: 24] <= acc[33:10];
        end
      end
    end

  end

endmodule
