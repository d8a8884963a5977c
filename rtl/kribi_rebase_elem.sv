// ============================================================================
// kribi_rebase_elem.sv : one divider pair of the rebase's M stage
// ============================================================================
module kribi_rebase_elem #(
  parameter int UNIT  = 0,
  parameter int UNITS = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  // subband start and end of this pair's elements
  input  logic               start,
  output logic               done,

  // W words loaded, and M elements written
  input  logic [15:0]        loaded,
  input  logic [15:0]        have,

  // one read of the Wo and M halves and one of the Wn halves of the W buffer
  output logic [3:0]         old_word,
  input  logic signed [16:0] old_data,
  output logic [3:0]         new_word,
  input  logic signed [16:0] new_data,

  // shared multiplier
  output logic               mul_req,
  output logic               mul_rail,
  output logic signed [16:0] mul_a,
  output logic signed [17:0] mul_b,
  input  logic               mul_gnt,
  input  logic               land,
  input  logic               land_rail,
  input  logic [35:0]        land_sum,
  input  logic [35:0]        land_carry,

  // quotients
  output logic               q_valid,
  output logic [1:0]         q_i,
  output logic [1:0]         q_c,
  output logic signed [16:0] q_re,
  output logic signed [16:0] q_im
);

  localparam int COUNT = (UNITS == 1) ? 10 : 5;

  // word of the real part of element (a, b), a < b
  function automatic logic [3:0] off_word(input logic [1:0] a, input logic [1:0] b);
    case ({a, b})
      4'b0001: off_word = 4'd4;
      4'b0010: off_word = 4'd6;
      4'b0011: off_word = 4'd8;
      4'b0110: off_word = 4'd10;
      4'b0111: off_word = 4'd12;
      default: off_word = 4'd14;
    endcase
  endfunction

  // word of element (a, b), a <= b, with its imaginary part one above
  function automatic logic [3:0] elem_word(input logic [1:0] a, input logic [1:0] b);
    elem_word = (a == b) ? {2'b00, a} : off_word(a, b);
  endfunction

  // Elements in the order of this pair. One pair takes them by band, so that
  // the products of an element never wait for the quotient in the dividers.
  // Of two pairs the first takes row 0, whose chain of four quotients sets
  // the stage's length, with element 33 in its first wait, and the second
  // rows 1 and 2.
  function automatic logic [3:0] elem_of(input logic [3:0] n);
    if (UNITS == 1) begin
      case (n)
        4'd0:    elem_of = {2'd0, 2'd0};
        4'd1:    elem_of = {2'd1, 2'd1};
        4'd2:    elem_of = {2'd2, 2'd2};
        4'd3:    elem_of = {2'd3, 2'd3};
        4'd4:    elem_of = {2'd0, 2'd1};
        4'd5:    elem_of = {2'd1, 2'd2};
        4'd6:    elem_of = {2'd2, 2'd3};
        4'd7:    elem_of = {2'd0, 2'd2};
        4'd8:    elem_of = {2'd1, 2'd3};
        default: elem_of = {2'd0, 2'd3};
      endcase
    end else if (UNIT == 0) begin
      case (n)
        4'd0:    elem_of = {2'd0, 2'd0};
        4'd1:    elem_of = {2'd3, 2'd3};
        4'd2:    elem_of = {2'd0, 2'd1};
        4'd3:    elem_of = {2'd0, 2'd2};
        default: elem_of = {2'd0, 2'd3};
      endcase
    end else begin
      case (n)
        4'd0:    elem_of = {2'd1, 2'd1};
        4'd1:    elem_of = {2'd2, 2'd2};
        4'd2:    elem_of = {2'd1, 2'd2};
        4'd3:    elem_of = {2'd2, 2'd3};
        default: elem_of = {2'd1, 2'd3};
      endcase
    end
  endfunction

  // ==========================================================================
  // Element in work
  // ==========================================================================
  logic [3:0] elem;
  logic       active;
  logic [1:0] elem_i;
  logic [1:0] elem_c;
  logic [1:0] steps;
  logic [3:0] word_ic;

  assign {elem_i, elem_c} = elem_of(elem);
  assign steps            = elem_c - elem_i;
  assign word_ic          = elem_word(elem_i, elem_c);

  // ==========================================================================
  // Load of num and the divisor
  // ==========================================================================
  // Step 0 takes Wo_ic.re and Wn_cc, step 1 Wo_ic.im, which a diagonal
  // element does not have.
  logic [1:0] init_step;
  logic       init_go;
  logic       num_ready;

  assign num_ready = (init_step == 2'd2);
  assign init_go   = active && !num_ready && loaded[old_word] && loaded[{2'b00, elem_c}];

  // ==========================================================================
  // Products
  // ==========================================================================
  // num = Wo_ic 2^12 - sum of M_ik Wn_kc, each product on its own rail:
  //   phase 0  M.re (-Wn.re) to re     phase 1  M.im (-Wn.re) to im
  //   phase 2  M.im (Wn.im)  to re     phase 3  M.re (-Wn.im) to im
  // M_ii is real, so step 0 has phases 0 and 3 only.
  logic [1:0] step;
  logic [1:0] phase;
  logic [1:0] step_k;
  logic       step_first;
  logic       phase_m_im;
  logic       phase_w_im;
  logic       issue;
  logic [1:0] flight;

  assign step_k     = elem_i + step;
  assign step_first = (step == 2'd0);
  assign phase_m_im = (phase == 2'd1) || (phase == 2'd2);
  assign phase_w_im = phase[1];

  always_comb begin
    if (!num_ready) begin
      old_word = word_ic + 4'(init_step[0]);
      new_word = {2'b00, elem_c};
    end else begin
      old_word = elem_word(elem_i, step_k) + 4'(phase_m_im);
      new_word = off_word(step_k, elem_c) + 4'(phase_w_im);
    end
  end

  assign mul_req  = active && num_ready && (step != steps) && have[{elem_i, step_k}] && loaded[new_word];
  assign mul_rail = phase[0];
  assign mul_a    = old_data;
  assign mul_b    = (phase == 2'd2) ? 18'(new_data) : -18'(new_data);
  assign issue    = mul_req && mul_gnt;

  // ==========================================================================
  // Accumulation and rounding
  // ==========================================================================
  // The quotient is rounded to nearest by moving num half a divisor away
  // from zero before the truncating division.
  logic [15:0]        den_next;
  logic signed [35:0] half_den;
  logic               ready;
  logic               round;
  logic               rounded;
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;

  logic               d_start;
  logic               d_done;
  logic               d_active;

  assign half_den = 36'(den_next[15:1]);
  assign ready    = active && num_ready && (step == steps) && (flight == 2'd0);
  assign round    = ready && !rounded;
  assign d_start  = ready && rounded && (!d_active || d_done);

  always_ff @(posedge clk) begin
    if (init_go && init_step == 2'd0)
      acc_re <= 36'(old_data) <<< 12;
    else if (round)
      acc_re <= acc_re[35] ? acc_re - half_den : acc_re + half_den;
    else if (land && !land_rail)
      acc_re <= acc_re + signed'(land_sum) + signed'(land_carry);
  end

  always_ff @(posedge clk) begin
    if (init_go && (init_step == 2'd1 || elem_i == elem_c))
      acc_im <= (elem_i == elem_c) ? 36'sd0 : 36'(old_data) <<< 12;
    else if (round)
      acc_im <= acc_im[35] ? acc_im - half_den : acc_im + half_den;
    else if (land && land_rail)
      acc_im <= acc_im + signed'(land_sum) + signed'(land_carry);
  end

  always_ff @(posedge clk) begin
    if (init_go && init_step == 2'd0)
      den_next <= new_data[15:0];
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem      <= 4'(COUNT);
      active    <= 1'b0;
      init_step <= 2'd0;
      step      <= 2'd0;
      phase     <= 2'd0;
      rounded   <= 1'b0;
      flight    <= 2'd0;
    end else begin
      flight <= flight + 2'(issue) - 2'(land);

      if (init_go)
        init_step <= (init_step == 2'd0 && elem_i != elem_c) ? 2'd1 : 2'd2;

      if (issue) begin
        if (phase == 2'd3) begin
          phase <= 2'd0;
          step  <= step + 2'd1;
        end else if (step_first) begin
          phase <= 2'd3;
        end else begin
          phase <= phase + 2'd1;
        end
      end

      if (round)
        rounded <= 1'b1;

      // next element once the dividers hold this one
      if (start) begin
        elem   <= 4'd0;
        active <= 1'b1;
      end else if (d_start) begin
        elem   <= elem + 4'd1;
        active <= (elem != 4'(COUNT - 1));
      end
      if (start || d_start) begin
        init_step <= 2'd0;
        step      <= 2'd0;
        phase     <= 2'd0;
        rounded   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Dividers
  // ==========================================================================
  // The divisor is held from start to done, since the divider takes it in
  // the cycle after start. A pair starts again in its done cycle, when the
  // divider is idle and the quotient and its element are still in place.
  logic [15:0] d_den;
  logic [17:0] d_den3;

  always_ff @(posedge clk) begin
    if (d_start) begin
      d_den  <= den_next;
      d_den3 <= {2'b00, den_next} + {1'b0, den_next, 1'b0};
      q_i    <= elem_i;
      q_c    <= elem_c;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_active <= 1'b0;
    else if (d_start)
      d_active <= 1'b1;
    else if (d_done)
      d_active <= 1'b0;
  end

  kribi_divider u_div_re (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (d_start),
    .num      (acc_re),
    .den      (d_den),
    .den3     (d_den3),
    .busy     (),
    .done     (d_done),
    .quotient (q_re)
  );

  kribi_divider u_div_im (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (d_start),
    .num      (acc_im),
    .den      (d_den),
    .den3     (d_den3),
    .busy     (),
    .done     (),
    .quotient (q_im)
  );

  assign q_valid = d_done;
  assign done    = (elem == 4'(COUNT)) && !d_active;

endmodule
