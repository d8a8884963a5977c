// ============================================================================
// kribi_sm_lane.sv : update multiplier lane with accumulator
// ============================================================================
module kribi_sm_lane #(
  parameter int ROWS      = 10,
  parameter int WIDE_ROWS = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic signed [33:0] a,
  input  logic signed [19:0] b,
  input  logic               b_neg,
  input  logic [1:0]         mode,
  input  logic signed [47:0] init,
  output logic signed [47:0] acc
);

  // mode: 0 add to the running sum, 1 start from zero, 2 start from init
  localparam logic [1:0] KEEP = 2'd0;
  localparam logic [1:0] ZERO = 2'd1;

  // Rows from WIDE_ROWS on take only a[19:0]. They are non-zero only for b
  // wider than 12 bits, which the schedule pairs with an operand of 20 bits
  // or less. Rows from ROWS on are left out, for a lane whose b never needs
  // them.
  function automatic logic [47:0] sign_fix();
    sign_fix = '0;
    for (int j = 0; j < ROWS; j++) begin
      sign_fix = sign_fix - (48'd1 << ((j < WIDE_ROWS ? 34 : 20) + 2 * j));
    end
  endfunction

  localparam logic [47:0] SIGN_FIX = sign_fix();

  // --------------------------------------------------------------------------
  // operand registers
  // --------------------------------------------------------------------------
  logic               op_valid;
  logic signed [33:0] op_a;
  logic signed [19:0] op_b;
  logic [1:0]         op_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  // Operands are taken every cycle, because only op_valid decides whether
  // they reach the accumulator.
  logic op_neg;

  always_ff @(posedge clk) begin
    op_a    <= a;
    op_b    <= b;
    op_neg  <= b_neg;
    op_mode <= mode;
  end

  // --------------------------------------------------------------------------
  // Booth partial products
  // --------------------------------------------------------------------------
  logic [20:0] b_ext;
  logic [9:0]  neg;
  logic [9:0]  one;
  logic [9:0]  two;
  logic [34:0] a_wide;
  logic [20:0] a_narrow;
  logic [34:0] mag_wide [0:9];
  logic [20:0] mag_narrow [0:9];
  logic [47:0] row [0:10];
  logic [47:0] neg_row;

  assign b_ext    = {op_b, 1'b0};
  assign a_wide   = {op_a[33], op_a};
  assign a_narrow = {op_a[19], op_a[19:0]};

  always_comb begin
    neg_row = '0;
    for (int j = 0; j < 10; j++) begin
      neg[j] = b_ext[2*j+2] ^ op_neg;
      one[j] = b_ext[2*j+1] ^ b_ext[2*j];
      two[j] = (b_ext[2*j+2] & ~b_ext[2*j+1] & ~b_ext[2*j]) | (~b_ext[2*j+2] & b_ext[2*j+1] & b_ext[2*j]);
      mag_wide[j]   = one[j] ? a_wide : (two[j] ? {a_wide[33:0], 1'b0} : '0);
      mag_narrow[j] = one[j] ? a_narrow : (two[j] ? {a_narrow[19:0], 1'b0} : '0);
      mag_wide[j]   = mag_wide[j] ^ {35{neg[j]}};
      mag_narrow[j] = mag_narrow[j] ^ {21{neg[j]}};
      mag_wide[j][34]   = ~mag_wide[j][34];
      mag_narrow[j][20] = ~mag_narrow[j][20];
      if (j >= ROWS) begin
        row[j] = '0;
      end else if (j < WIDE_ROWS) begin
        row[j] = 48'(mag_wide[j]) << (2 * j);
      end else begin
        row[j] = 48'(mag_narrow[j]) << (2 * j);
      end
      neg_row[2*j] = (j < ROWS) ? neg[j] : 1'b0;
    end
    row[10] = SIGN_FIX | neg_row;
  end

  // --------------------------------------------------------------------------
  // carry-save tree, 11 rows to 2
  // --------------------------------------------------------------------------
  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    csa_sum = x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    csa_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [47:0] l1 [0:7];
  logic [47:0] l2 [0:5];
  logic [47:0] l3 [0:3];
  logic [47:0] l4 [0:2];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      l1[2*g]   = csa_sum(row[3*g], row[3*g+1], row[3*g+2]);
      l1[2*g+1] = csa_carry(row[3*g], row[3*g+1], row[3*g+2]);
    end
    l1[6] = row[9];
    l1[7] = row[10];

    for (int g = 0; g < 2; g++) begin
      l2[2*g]   = csa_sum(l1[3*g], l1[3*g+1], l1[3*g+2]);
      l2[2*g+1] = csa_carry(l1[3*g], l1[3*g+1], l1[3*g+2]);
    end
    l2[4] = l1[6];
    l2[5] = l1[7];

    for (int g = 0; g < 2; g++) begin
      l3[2*g]   = csa_sum(l2[3*g], l2[3*g+1], l2[3*g+2]);
      l3[2*g+1] = csa_carry(l2[3*g], l2[3*g+1], l2[3*g+2]);
    end

    l4[0] = csa_sum(l3[0], l3[1], l3[2]);
    l4[1] = csa_carry(l3[0], l3[1], l3[2]);
    l4[2] = l3[3];

    tree_sum   = csa_sum(l4[0], l4[1], l4[2]);
    tree_carry = csa_carry(l4[0], l4[1], l4[2]);
  end

  // The tree holds sum bits 46 and 47 at 1 and carry bits 0, 1, 3, 5 and 47
  // at 0 for every operand, so those bits get no register.
  logic        cs_valid;
  logic [1:0]  cs_mode;
  logic [45:0] cs_sum_q;
  logic [46:2] cs_carry_q;
  logic [47:0] cs_sum;
  logic [47:0] cs_carry;

  assign cs_sum   = {2'b11, cs_sum_q};
  assign cs_carry = {1'b0, cs_carry_q[46:6], 1'b0, cs_carry_q[4], 1'b0, cs_carry_q[2], 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cs_valid <= 1'b0;
    end else begin
      cs_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    cs_mode    <= op_mode;
    cs_sum_q   <= tree_sum[45:0];
    cs_carry_q <= tree_carry[46:2];
  end

  // --------------------------------------------------------------------------
  // accumulate
  // --------------------------------------------------------------------------
  logic [47:0] base;

  always_comb begin
    case (cs_mode)
      KEEP:    base = acc;
      ZERO:    base = '0;
      default: base = init;
    endcase
  end

  always_ff @(posedge clk) begin
    if (cs_valid) begin
      acc <= base + cs_sum + cs_carry;
    end
  end

endmodule
