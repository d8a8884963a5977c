// ============================================================================
// kribi_chol_mult.sv : 17x18 Booth multiplier, carry-save output
// ============================================================================
module kribi_chol_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic               tag,
  input  logic signed [16:0] a,
  input  logic signed [17:0] b,
  output logic               valid,
  output logic               valid_tag,
  output logic [35:0]        sum,
  output logic [35:0]        carry
);

  localparam logic [35:0] SIGN_FIX = 36'hD_5556_0000;

  // ---------------------------------------------------------------------------
  // operand registers
  // ---------------------------------------------------------------------------
  logic               op_valid;
  logic               op_tag;
  logic signed [16:0] op_a;
  logic signed [17:0] op_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      op_tag <= tag;
      op_a   <= a;
      op_b   <= b;
    end
  end

  // ---------------------------------------------------------------------------
  // Booth rows
  // ---------------------------------------------------------------------------
  logic [18:0] b_ext;
  logic [17:0] a_ext;
  logic [8:0]  neg;
  logic [8:0]  one;
  logic [8:0]  two;
  logic [17:0] mag [0:8];
  logic [35:0] row [0:9];
  logic [35:0] neg_row;

  assign b_ext = {op_b, 1'b0};
  assign a_ext = {op_a[16], op_a};

  always_comb begin
    neg_row = '0;
    for (int j = 0; j < 9; j++) begin
      neg[j] = b_ext[2*j+2];
      one[j] = b_ext[2*j+1] ^ b_ext[2*j];
      two[j] = (b_ext[2*j+2] & ~b_ext[2*j+1] & ~b_ext[2*j]) | (~b_ext[2*j+2] & b_ext[2*j+1] & b_ext[2*j]);
      mag[j] = one[j] ? a_ext : (two[j] ? {a_ext[16:0], 1'b0} : '0);
      mag[j] = mag[j] ^ {18{neg[j]}};
      mag[j][17] = ~mag[j][17];
      row[j] = 36'(mag[j]) << (2 * j);
      neg_row[2*j] = neg[j];
    end
    row[9] = SIGN_FIX | neg_row;
  end

  // ---------------------------------------------------------------------------
  // carry-save tree, 10 rows to 2
  // ---------------------------------------------------------------------------
  function automatic logic [35:0] csa_sum(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    csa_sum = x ^ y ^ z;
  endfunction

  function automatic logic [35:0] csa_carry(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [35:0] l1 [0:6];
  logic [35:0] l2 [0:4];
  logic [35:0] l3 [0:3];
  logic [35:0] l4 [0:2];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      l1[2*g]   = csa_sum(row[3*g], row[3*g+1], row[3*g+2]);
      l1[2*g+1] = csa_carry(row[3*g], row[3*g+1], row[3*g+2]);
    end
    l1[6] = row[9];

    for (int g = 0; g < 2; g++) begin
      l2[2*g]   = csa_sum(l1[3*g], l1[3*g+1], l1[3*g+2]);
      l2[2*g+1] = csa_carry(l1[3*g], l1[3*g+1], l1[3*g+2]);
    end
    l2[4] = l1[6];

    l3[0] = csa_sum(l2[0], l2[1], l2[2]);
    l3[1] = csa_carry(l2[0], l2[1], l2[2]);
    l3[2] = l2[3];
    l3[3] = l2[4];

    l4[0] = csa_sum(l3[0], l3[1], l3[2]);
    l4[1] = csa_carry(l3[0], l3[1], l3[2]);
    l4[2] = l3[3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      valid_tag <= op_tag;
      sum       <= csa_sum(l4[0], l4[1], l4[2]);
      carry     <= csa_carry(l4[0], l4[1], l4[2]);
    end
  end

endmodule
