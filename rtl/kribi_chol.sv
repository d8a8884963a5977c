// ============================================================================
// kribi_chol.sv : Cholesky refresh of W from a subband's final P
// ============================================================================
module kribi_chol (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_start,
  input  logic [4:0]   ready_count,
  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic [33:0]  rd_data,
  output logic         w_req,
  output logic [3:0]   w_sub,
  output logic [271:0] w_data,
  input  logic         w_ack,
  output logic         pivot,
  output logic         all_done
);

  localparam logic [3:0] C_IDLE   = 4'd0;
  localparam logic [3:0] C_DREAD  = 4'd1;
  localparam logic [3:0] C_DMUL   = 4'd2;
  localparam logic [3:0] C_DWAIT  = 4'd3;
  localparam logic [3:0] C_DCHECK = 4'd4;
  localparam logic [3:0] C_RREAD  = 4'd5;
  localparam logic [3:0] C_RMUL   = 4'd6;
  localparam logic [3:0] C_RWAIT  = 4'd7;
  localparam logic [3:0] C_RSTART = 4'd8;
  localparam logic [3:0] C_RDRAIN = 4'd9;
  localparam logic [3:0] C_LAST   = 4'd10;
  localparam logic [3:0] C_FINISH = 4'd11;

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

  logic [3:0]         state;
  logic [3:0]         sub;
  logic [4:0]         processed;
  logic [1:0]         row;
  logic [1:0]         col;
  logic [1:0]         mul_k;
  logic [1:0]         mul_phase;
  logic               wait_long;
  logic               rail;
  logic signed [16:0] w_work [0:15];
  logic [15:0]        w_diag [0:3];
  logic signed [16:0] w_off [0:11];
  logic signed [35:0] acc [0:1];

  // ===========================================================================
  // Multiplier operands
  // ===========================================================================
  // diagonal:  a -= W_ki.re^2 + W_ki.im^2
  // element:   num -= conj(W_ki) W_kj, with W_ki = a + jb, W_kj = c + jd
  //            re: a(-c), b(-d)    im: a(-d), b(c)
  logic [3:0]         word_ki;
  logic [3:0]         word_kj;
  logic               mul_issue;
  logic               mul_tag;
  logic signed [16:0] mul_a;
  logic signed [17:0] mul_b;
  logic               mul_last;

  assign word_ki = off_word(mul_k, row);
  assign word_kj = off_word(mul_k, col);

  // word kj by comparison, so that the read has a value for every index
  logic signed [16:0] w_kj;

  always_comb begin
    w_kj = '0;
    for (int n = 0; n < 16; n++)
      if (word_kj == 4'(n))
        w_kj = w_work[n];
  end

  always_comb begin
    mul_issue = 1'b0;
    mul_tag   = 1'b0;
    mul_a     = '0;
    mul_b     = '0;
    mul_last  = 1'b0;
    if (state == C_DMUL) begin
      mul_issue = 1'b1;
      mul_a     = w_work[word_ki + 4'(mul_phase[0])];
      mul_b     = -18'(w_work[word_ki + 4'(mul_phase[0])]);
      mul_last  = (mul_k == row - 2'd1) && mul_phase[0];
    end else if (state == C_RMUL) begin
      mul_issue = 1'b1;
      mul_tag   = mul_phase[1];
      mul_a     = w_work[word_ki + 4'(mul_phase[0])];
      case (mul_phase)
        2'd0:    mul_b = -18'(w_kj);
        2'd1:    mul_b = -18'(w_work[word_kj + 4'd1]);
        2'd2:    mul_b = -18'(w_work[word_kj + 4'd1]);
        default: mul_b = 18'(w_kj);
      endcase
      mul_last  = (mul_k == row - 2'd1) && (mul_phase == 2'd3);
    end
  end

  logic        prod_valid;
  logic        prod_tag;
  logic [35:0] prod_sum;
  logic [35:0] prod_carry;

  kribi_chol_mult u_mult (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (mul_issue),
    .tag       (mul_tag),
    .a         (mul_a),
    .b         (mul_b),
    .valid     (prod_valid),
    .valid_tag (prod_tag),
    .sum       (prod_sum),
    .carry     (prod_carry)
  );

  // ===========================================================================
  // P reads into the accumulators
  // ===========================================================================
  logic load_valid;
  logic load_dest;

  always_comb begin
    rd_req  = 1'b0;
    rd_addr = {sub, 4'd0};
    if (state == C_DREAD) begin
      rd_req  = 1'b1;
      rd_addr = {sub, 2'b00, row};
    end else if (state == C_RREAD) begin
      rd_req  = 1'b1;
      rd_addr = {sub, off_word(row, col) + 4'(rail)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= rd_req & rd_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req && rd_gnt) begin
      load_dest <= (state == C_RREAD) ? rail : 1'b0;
    end
  end

  // one adder serves both accumulators, since a product goes to one of them
  logic signed [35:0] acc_sum;

  assign acc_sum = (prod_tag ? acc[1] : acc[0]) + prod_sum + prod_carry;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (load_valid && load_dest == r[0]) begin
        acc[r] <= 36'(signed'(rd_data));
      end else if (prod_valid && prod_tag == r[0]) begin
        acc[r] <= acc_sum;
      end
    end
  end

  // ===========================================================================
  // Square root and the two dividers
  // ===========================================================================
  logic        sq_start;
  logic        sq_busy;
  logic        sq_done;
  logic [15:0] sq_root;
  logic [1:0]  sq_row;
  logic        div_start;
  logic        div_busy;
  logic        div_done;
  logic [2:0]  div_pair;
  logic signed [16:0] quo_re;
  logic signed [16:0] quo_im;
  logic        pivot_fault;
  logic        root_full;

  assign pivot_fault = (state == C_DCHECK) && (acc[0] < 36'sd1);
  assign root_full   = (acc[0] >= 36'sh1_0000_0000);
  assign sq_start    = (state == C_DCHECK) && !pivot_fault && !root_full;
  // the root lands in w_work in the cycle of sq_done
  assign div_start   = (state == C_RSTART) && !sq_busy && !sq_done && !div_busy;

  kribi_isqrt u_isqrt (
    .clk   (clk),
    .rst_n (rst_n),
    .start (sq_start),
    .value (acc[0][31:0]),
    .busy  (sq_busy),
    .done  (sq_done),
    .root  (sq_root)
  );

  // divisor and its triple, shared by both dividers
  logic [15:0] div_den;
  logic [17:0] div_den3;

  always_ff @(posedge clk) begin
    if (div_start) begin
      div_den  <= w_work[{2'b00, row}][15:0];
      div_den3 <= {2'b00, w_work[{2'b00, row}][15:0]} + {1'b0, w_work[{2'b00, row}][15:0], 1'b0};
    end
  end

  kribi_divider u_div_re (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (div_start),
    .num      (acc[0]),
    .den      (div_den),
    .den3     (div_den3),
    .busy     (div_busy),
    .done     (div_done),
    .quotient (quo_re)
  );

  kribi_divider u_div_im (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (div_start),
    .num      (acc[1]),
    .den      (div_den),
    .den3     (div_den3),
    .busy     (),
    .done     (),
    .quotient (quo_im)
  );

  always_ff @(posedge clk) begin
    if (sq_start) begin
      sq_row <= row;
    end
    if (div_start) begin
      div_pair <= 3'(off_word(row, col) / 4'd2 - 4'd2);
    end
  end

  // The diagonal words are roots of at most 16 bits, and the quotients go to
  // the off-diagonal pairs, words 4 to 15.
  always_ff @(posedge clk) begin
    if (state == C_DCHECK && !pivot_fault && root_full) begin
      w_diag[row] <= 16'hFFFF;
    end
    if (sq_done) begin
      w_diag[sq_row] <= sq_root;
    end
    for (int p = 0; p < 6; p++) begin
      if (div_done && div_pair == 3'(p)) begin
        w_off[2 * p]     <= quo_re;
        w_off[2 * p + 1] <= quo_im;
      end
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_word
    if (w < 4) begin : g_diag
      assign w_work[w] = 17'(signed'({1'b0, w_diag[w]}));
    end else begin : g_off
      assign w_work[w] = w_off[w - 4];
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================
  logic [3:0] state_next;
  logic [3:0] sub_next;
  logic [4:0] processed_next;
  logic [1:0] row_next;
  logic [1:0] col_next;
  logic [1:0] mul_k_next;
  logic [1:0] mul_phase_next;
  logic       wait_long_next;
  logic       rail_next;
  logic       pivot_next;
  logic       w_req_next;
  logic [3:0] w_sub_next;

  always_comb begin
    state_next     = state;
    sub_next       = sub;
    processed_next = processed;
    row_next       = row;
    col_next       = col;
    mul_k_next     = mul_k;
    mul_phase_next = mul_phase;
    wait_long_next = wait_long;
    rail_next      = rail;
    pivot_next     = 1'b0;
    w_req_next     = w_req;
    w_sub_next     = w_sub;

    if (w_ack) begin
      w_req_next = 1'b0;
    end

    if (block_start) begin
      state_next     = C_IDLE;
      sub_next       = '0;
      processed_next = '0;
    end else begin
      case (state)
        C_IDLE: begin
          if (processed != 5'd16 && processed < ready_count) begin
            row_next   = '0;
            state_next = C_DREAD;
          end
        end

        C_DREAD: begin
          if (rd_gnt) begin
            mul_k_next     = '0;
            mul_phase_next = '0;
            wait_long_next = 1'b0;
            state_next     = (row == 2'd0) ? C_DWAIT : C_DMUL;
          end
        end

        C_DMUL: begin
          mul_phase_next = mul_phase + 2'd1;
          if (mul_phase[0]) begin
            mul_phase_next = '0;
            mul_k_next     = mul_k + 2'd1;
          end
          if (mul_last) begin
            wait_long_next = 1'b1;
            state_next     = C_DWAIT;
          end
        end

        C_DWAIT: begin
          wait_long_next = 1'b0;
          if (!wait_long) begin
            state_next = C_DCHECK;
          end
        end

        C_DCHECK: begin
          if (pivot_fault) begin
            pivot_next     = 1'b1;
            sub_next       = sub + 4'd1;
            processed_next = processed + 5'd1;
            state_next     = C_IDLE;
          end else if (row == 2'd3) begin
            state_next = C_LAST;
          end else begin
            col_next   = row + 2'd1;
            rail_next  = 1'b0;
            state_next = C_RREAD;
          end
        end

        C_RREAD: begin
          if (rd_gnt) begin
            rail_next = 1'b1;
            if (rail) begin
              mul_k_next     = '0;
              mul_phase_next = '0;
              wait_long_next = 1'b0;
              state_next     = (row == 2'd0) ? C_RWAIT : C_RMUL;
            end
          end
        end

        C_RMUL: begin
          mul_phase_next = mul_phase + 2'd1;
          if (mul_phase == 2'd3) begin
            mul_k_next = mul_k + 2'd1;
          end
          if (mul_last) begin
            wait_long_next = 1'b1;
            state_next     = C_RWAIT;
          end
        end

        C_RWAIT: begin
          wait_long_next = 1'b0;
          if (!wait_long) begin
            state_next = C_RSTART;
          end
        end

        C_RSTART: begin
          if (div_start) begin
            if (col == 2'd3) begin
              state_next = C_RDRAIN;
            end else begin
              col_next   = col + 2'd1;
              rail_next  = 1'b0;
              state_next = C_RREAD;
            end
          end
        end

        C_RDRAIN: begin
          if (!div_busy && !div_start) begin
            row_next   = row + 2'd1;
            state_next = C_DREAD;
          end
        end

        C_LAST: begin
          if (!sq_busy) begin
            state_next = C_FINISH;
          end
        end

        default: begin
          if (!w_req) begin
            w_req_next     = 1'b1;
            w_sub_next     = sub;
            sub_next       = sub + 4'd1;
            processed_next = processed + 5'd1;
            state_next     = C_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= C_IDLE;
      sub       <= '0;
      processed <= '0;
      row       <= '0;
      col       <= '0;
      mul_k     <= '0;
      mul_phase <= '0;
      wait_long <= 1'b0;
      rail      <= 1'b0;
      pivot     <= 1'b0;
      w_req     <= 1'b0;
      w_sub     <= '0;
    end else begin
      state     <= state_next;
      sub       <= sub_next;
      processed <= processed_next;
      row       <= row_next;
      col       <= col_next;
      mul_k     <= mul_k_next;
      mul_phase <= mul_phase_next;
      wait_long <= wait_long_next;
      rail      <= rail_next;
      pivot     <= pivot_next;
      w_req     <= w_req_next;
      w_sub     <= w_sub_next;
    end
  end

  // W out, held from the request to the acknowledge
  logic [15:0]        w_out_diag [0:3];
  logic signed [16:0] w_out_off [0:11];

  always_ff @(posedge clk) begin
    if (state == C_FINISH && !w_req) begin
      w_out_diag <= w_diag;
      w_out_off  <= w_off;
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_out
    if (w < 4) begin : g_diag
      assign w_data[17*w +: 17] = {1'b0, w_out_diag[w]};
    end else begin : g_off
      assign w_data[17*w +: 17] = w_out_off[w - 4];
    end
  end

  assign all_done = (processed == 5'd16) && (state == C_IDLE) && !w_req;

endmodule
