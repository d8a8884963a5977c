// ============================================================================
// kribi_rebase_way.sv : one way of the rebase, M and G M stages
// ============================================================================
module kribi_rebase_way (
  input  logic         clk,
  input  logic         rst_n,

  // subbands of this way still to read, and their old halves
  input  logic [15:0]  w_hold,
  input  logic [15:0]  old_bank,
  output logic         m_clear,
  output logic [3:0]   m_sub,
  output logic         g_clear,
  output logic [3:0]   g_sub,

  // W reads
  output logic         w_rd_req,
  output logic [7:0]   w_rd_addr,
  input  logic         w_rd_gnt,
  input  logic         w_rd_valid,
  input  logic [33:0]  w_rd_data,

  // G reads and writes
  output logic         g_req,
  output logic         g_we,
  output logic [7:0]   g_addr,
  output logic [31:0]  g_wdata,
  input  logic         g_gnt,
  input  logic         g_rd_valid,
  input  logic [31:0]  g_rd_data,

  // order against the lanes
  input  logic         g_ok
);

  localparam logic [1:0] M_IDLE = 2'd0;
  localparam logic [1:0] M_READ = 2'd1;
  localparam logic [1:0] M_CALC = 2'd2;

  localparam logic [2:0] G_IDLE  = 3'd0;
  localparam logic [2:0] G_READ  = 3'd1;
  localparam logic [2:0] G_CALC  = 3'd2;
  localparam logic [2:0] G_DRAIN = 3'd3;
  localparam logic [2:0] G_WRITE = 3'd4;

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

  // Elements of M by band, so that the products of one element never need
  // the quotient that is still in the dividers.
  function automatic logic [3:0] elem_of(input logic [3:0] e);
    case (e)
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
  endfunction

  function automatic logic signed [15:0] round_sat(input logic signed [35:0] value);
    logic signed [35:0] rounded;
    rounded = (value + 36'sd2048) >>> 12;
    if (rounded > 36'sd32767)
      round_sat = 16'sh7FFF;
    else if (rounded < -36'sd32768)
      round_sat = 16'sh8000;
    else
      round_sat = rounded[15:0];
  endfunction

  // ==========================================================================
  // Next subband
  // ==========================================================================
  logic [3:0] next_sub;

  always_comb begin
    next_sub = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (w_hold[j])
        next_sub = 4'(j);
    end
  end

  // ==========================================================================
  // M buffers, two deep
  // ==========================================================================
  logic [1:0]            buf_full;
  logic [1:0][3:0]       buf_sub;
  logic [1:0][15:0][16:0] m_buf;
  logic                  buf_wr;
  logic                  buf_rd;
  logic                  m_done;

  // ==========================================================================
  // M stage: W read
  // ==========================================================================
  logic [1:0]        m_state;
  logic [4:0]        rd_count;
  logic [4:0]        ret_count;
  logic [15:0][16:0] w_old;
  logic [15:0][16:0] w_new;
  logic              old_half;

  assign old_half  = old_bank[m_sub];
  assign w_rd_req  = (m_state == M_READ) && (rd_count != 5'd16);
  assign w_rd_addr = {m_sub, rd_count[3:0]};
  assign m_clear   = (m_state == M_READ) && w_rd_valid && (ret_count == 5'd15);

  always_ff @(posedge clk) begin
    if (w_rd_valid) begin
      w_old[ret_count[3:0]] <= old_half ? w_rd_data[33:17] : w_rd_data[16:0];
      w_new[ret_count[3:0]] <= old_half ? w_rd_data[16:0] : w_rd_data[33:17];
    end
  end

  // ==========================================================================
  // M stage: products and divisions
  // ==========================================================================
  // num = Wo_ic 2^12 - sum of M_ik Wn_kc, then M_ic = num / Wn_cc
  //   re: M.re (-Wn.re), M.im (Wn.im)    im: M.re (-Wn.im), M.im (-Wn.re)
  logic [3:0]         p_elem;
  logic [1:0]         p_i;
  logic [1:0]         p_c;
  logic [1:0]         p_k;
  logic [1:0]         p_phase;
  logic               p_run;
  logic               p_load;
  logic               p_round;
  logic               p_rounded;
  logic [3:0]         p_flight;
  logic               p_ready;
  logic signed [35:0] m_acc_re;
  logic signed [35:0] m_acc_im;

  logic               d_start;
  logic               d_busy;
  logic               d_done;
  logic               d_active;
  logic [3:0]         d_elem;
  logic [15:0]        d_den;
  logic [17:0]        d_den3;
  logic signed [16:0] d_quo_re;
  logic signed [16:0] d_quo_im;

  assign {p_i, p_c} = elem_of(p_elem);

  logic               mm_issue;
  logic               mm_tag;
  logic signed [16:0] mm_a;
  logic signed [17:0] mm_b;
  logic [3:0]         mm_word_ik;
  logic [3:0]         mm_word_kc;
  logic [1:0][16:0]   m_ik_pair;
  logic signed [16:0] m_ik_re;
  logic signed [16:0] m_ik_im;
  logic signed [16:0] wn_kc_re;
  logic signed [16:0] wn_kc_im;

  assign mm_word_ik = (p_k == p_i) ? {2'b00, p_i} : off_word(p_i, p_k);
  assign mm_word_kc = off_word(p_k, p_c);
  // Words are read in pairs {2n, 2n + 1}, the element's real part and its
  // imaginary part, or a diagonal word in either half of its pair.
  assign m_ik_pair  = m_buf[buf_wr][{mm_word_ik[3:1], 1'b0} +: 2];
  assign m_ik_re    = m_ik_pair[mm_word_ik[0]];
  assign m_ik_im    = (p_k == p_i) ? 17'sd0 : m_ik_pair[1];
  assign wn_kc_re   = w_new[mm_word_kc];
  assign wn_kc_im   = w_new[mm_word_kc + 4'd1];

  always_comb begin
    mm_issue = (m_state == M_CALC) && p_run;
    mm_tag   = p_phase[1];
    case (p_phase)
      2'd0:    begin mm_a = m_ik_re; mm_b = -18'(wn_kc_re); end
      2'd1:    begin mm_a = m_ik_im; mm_b =  18'(wn_kc_im); end
      2'd2:    begin mm_a = m_ik_re; mm_b = -18'(wn_kc_im); end
      default: begin mm_a = m_ik_im; mm_b = -18'(wn_kc_re); end
    endcase
  end

  logic        mm_valid;
  logic        mm_valid_tag;
  logic [35:0] mm_sum;
  logic [35:0] mm_carry;

  kribi_chol_mult u_mult_m (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (mm_issue),
    .tag       (mm_tag),
    .a         (mm_a),
    .b         (mm_b),
    .valid     (mm_valid),
    .valid_tag (mm_valid_tag),
    .sum       (mm_sum),
    .carry     (mm_carry)
  );

  // The quotient is rounded to nearest by moving num half a divisor away
  // from zero before the truncating division.
  assign p_round = (m_state == M_CALC) && !p_load && !p_run && (p_flight == 4'd0)
                   && (p_elem != 4'd10) && !p_rounded;
  assign p_ready = (m_state == M_CALC) && !p_load && p_rounded && (p_elem != 4'd10);
  assign d_start = p_ready && !d_busy && !d_active;

  // element load and product sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_run    <= 1'b0;
      p_elem   <= 4'd0;
      p_k      <= 2'd0;
      p_phase  <= 2'd0;
      p_flight <= 4'd0;
      p_load   <= 1'b0;
      p_rounded <= 1'b0;
    end else begin
      p_load <= 1'b0;
      p_rounded <= p_round || (p_rounded && !p_load);
      p_flight <= p_flight + 4'(mm_issue) - 4'(mm_valid);
      if (m_clear) begin
        p_elem <= 4'd0;
        p_load <= 1'b1;
      end
      if (d_start) begin
        p_elem <= p_elem + 4'd1;
        p_load <= (p_elem != 4'd9);
      end
      if (p_load) begin
        p_k     <= p_i;
        p_phase <= 2'd0;
        p_run   <= (p_c != p_i);
      end else if (mm_issue) begin
        p_phase <= p_phase + 2'd1;
        if (p_phase == 2'd3) begin
          p_k <= p_k + 2'd1;
          if (p_k + 2'd1 == p_c)
            p_run <= 1'b0;
        end
      end
    end
  end

  logic [3:0]         load_word;
  logic [1:0][16:0]   w_old_pair;
  logic signed [35:0] half_den;

  assign half_den = 36'(w_new[{2'b00, p_c}][15:1]);

  assign load_word  = (p_c == p_i) ? {2'b00, p_i} : off_word(p_i, p_c);
  assign w_old_pair = w_old[{load_word[3:1], 1'b0} +: 2];

  always_ff @(posedge clk) begin
    if (p_load) begin
      m_acc_re <= 36'(signed'(w_old_pair[load_word[0]])) <<< 12;
      m_acc_im <= (p_c == p_i) ? 36'sd0 : 36'(signed'(w_old_pair[1])) <<< 12;
    end else if (p_round) begin
      m_acc_re <= m_acc_re[35] ? m_acc_re - half_den : m_acc_re + half_den;
      m_acc_im <= m_acc_im[35] ? m_acc_im - half_den : m_acc_im + half_den;
    end else if (mm_valid) begin
      if (mm_valid_tag)
        m_acc_im <= m_acc_im + signed'(mm_sum) + signed'(mm_carry);
      else
        m_acc_re <= m_acc_re + signed'(mm_sum) + signed'(mm_carry);
    end
  end

  // dividers: the divisor is held from start to done
  logic [1:0] d_i;
  logic [1:0] d_c;

  assign {d_i, d_c} = elem_of(d_elem);

  always_ff @(posedge clk) begin
    if (d_start) begin
      d_den  <= w_new[{2'b00, p_c}][15:0];
      d_den3 <= {2'b00, w_new[{2'b00, p_c}][15:0]} + {1'b0, w_new[{2'b00, p_c}][15:0], 1'b0};
      d_elem <= p_elem;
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
    .num      (m_acc_re),
    .den      (d_den),
    .den3     (d_den3),
    .busy     (d_busy),
    .done     (d_done),
    .quotient (d_quo_re)
  );

  kribi_divider u_div_im (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (d_start),
    .num      (m_acc_im),
    .den      (d_den),
    .den3     (d_den3),
    .busy     (),
    .done     (),
    .quotient (d_quo_im)
  );

  // The divider takes den in the cycle after start, which d_den holds.
  always_ff @(posedge clk) begin
    if (d_done) begin
      if (d_i == d_c) begin
        m_buf[buf_wr][{2'b00, d_i}] <= d_quo_re;
      end else begin
        m_buf[buf_wr][off_word(d_i, d_c)]        <= d_quo_re;
        m_buf[buf_wr][off_word(d_i, d_c) + 4'd1] <= d_quo_im;
      end
    end
  end

  assign m_done = d_done && (d_elem == 4'd9);

  // M stage sequence
  logic [1:0] m_state_next;
  logic [3:0] m_sub_next;
  logic [4:0] rd_count_next;
  logic [4:0] ret_count_next;

  always_comb begin
    m_state_next   = m_state;
    m_sub_next     = m_sub;
    rd_count_next  = rd_count;
    ret_count_next = ret_count;
    case (m_state)
      M_IDLE: begin
        if (w_hold != 16'd0 && !buf_full[buf_wr]) begin
          m_sub_next     = next_sub;
          rd_count_next  = 5'd0;
          ret_count_next = 5'd0;
          m_state_next   = M_READ;
        end
      end
      M_READ: begin
        if (w_rd_req && w_rd_gnt)
          rd_count_next = rd_count + 5'd1;
        if (w_rd_valid)
          ret_count_next = ret_count + 5'd1;
        if (m_clear)
          m_state_next = M_CALC;
      end
      default: begin
        if (m_done)
          m_state_next = M_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_state   <= M_IDLE;
      m_sub     <= 4'd0;
      rd_count  <= 5'd0;
      ret_count <= 5'd0;
    end else begin
      m_state   <= m_state_next;
      m_sub     <= m_sub_next;
      rd_count  <= rd_count_next;
      ret_count <= ret_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_full <= 2'b00;
      buf_wr   <= 1'b0;
      buf_rd   <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (m_done && buf_wr == b[0])
          buf_full[b] <= 1'b1;
        else if (g_clear && buf_rd == b[0])
          buf_full[b] <= 1'b0;
      end
      if (m_done)
        buf_wr <= !buf_wr;
      if (g_clear)
        buf_rd <= !buf_rd;
    end
  end

  always_ff @(posedge clk) begin
    if (m_done)
      buf_sub[buf_wr] <= m_sub;
  end

  // ==========================================================================
  // G stage
  // ==========================================================================
  // G_ik = sum over c <= k of G_ic M_ck, for k from 3 down to 0, so each
  // result can replace G_ik in place
  //   c < k:  re: G.re M.re, G.im (-M.im)    im: G.re M.im, G.im M.re
  //   c = k:  re: G.re M.kk                   im: G.im M.kk
  logic [2:0]        g_state;
  logic [4:0]        g_count;
  logic [4:0]        g_ret;
  logic [15:0][31:0] g_work;
  logic [1:0]        q_i;
  logic [1:0]        q_k;
  logic [1:0]        q_c;
  logic [1:0]        q_phase;
  logic              q_set;
  logic              q_run;
  logic [1:0]        g_flight;

  assign g_sub = buf_sub[buf_rd];

  logic               q_diag;
  logic               q_last_phase;
  logic               q_last;
  logic [3:0]         q_word_ck;
  logic signed [16:0] q_g_re;
  logic signed [16:0] q_g_im;
  logic [1:0][16:0]   q_m_pair;
  logic signed [16:0] q_m_re;
  logic signed [16:0] q_m_im;

  assign q_diag       = (q_c == q_k);
  assign q_last_phase = q_diag ? (q_phase == 2'd1) : (q_phase == 2'd3);
  assign q_last       = q_diag && q_last_phase;
  assign q_word_ck    = q_diag ? {2'b00, q_k} : off_word(q_c, q_k);
  assign q_g_re       = 17'(signed'(g_work[{q_i, q_c}][15:0]));
  assign q_g_im       = 17'(signed'(g_work[{q_i, q_c}][31:16]));
  assign q_m_pair     = m_buf[buf_rd][{q_word_ck[3:1], 1'b0} +: 2];
  assign q_m_re       = q_m_pair[q_word_ck[0]];
  assign q_m_im       = q_diag ? 17'sd0 : q_m_pair[1];

  logic               gm_issue;
  logic               gm_rail;
  logic signed [16:0] gm_a;
  logic signed [17:0] gm_b;

  // row i waits for its four G words
  logic q_row_in;

  assign q_row_in = (g_ret > {1'b0, q_i, 2'b11});

  always_comb begin
    gm_issue = (g_state == G_CALC) && q_run && q_row_in;
    if (q_diag) begin
      gm_rail = q_phase[0];
      gm_a    = q_phase[0] ? q_g_im : q_g_re;
      gm_b    = 18'(q_m_re);
    end else begin
      gm_rail = q_phase[1];
      case (q_phase)
        2'd0:    begin gm_a = q_g_re; gm_b =  18'(q_m_re); end
        2'd1:    begin gm_a = q_g_im; gm_b = -18'(q_m_im); end
        2'd2:    begin gm_a = q_g_re; gm_b =  18'(q_m_im); end
        default: begin gm_a = q_g_im; gm_b =  18'(q_m_re); end
      endcase
    end
  end

  logic        gm_valid;
  logic [35:0] gm_sum;
  logic [35:0] gm_carry;

  kribi_chol_mult u_mult_g (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (gm_issue),
    .tag       (1'b0),
    .a         (gm_a),
    .b         (gm_b),
    .valid     (gm_valid),
    .valid_tag (),
    .sum       (gm_sum),
    .carry     (gm_carry)
  );

  // product tags, aligned with the multiplier's two stages:
  // {set, rail, first of element, last of element, element word}
  localparam int TAG_W = 8;

  logic [TAG_W-1:0] tag_in;
  logic [TAG_W-1:0] tag_s1;
  logic [TAG_W-1:0] tag_s2;
  logic             q_first;

  // first product of each rail of the element
  assign q_first = (q_c == 2'd0) && ((q_phase == 2'd0) || (q_diag ? (q_phase == 2'd1) : (q_phase == 2'd2)));
  assign tag_in  = {q_set, gm_rail, q_first, q_last, q_i, q_k};

  always_ff @(posedge clk) begin
    tag_s1 <= tag_in;
    tag_s2 <= tag_s1;
  end

  logic               land_set;
  logic               land_rail;
  logic               land_first;
  logic               land_last;
  logic [3:0]         land_word;
  logic signed [35:0] land_prod;
  logic [1:0][1:0][35:0] g_acc;

  assign {land_set, land_rail, land_first, land_last, land_word} = tag_s2;
  assign land_prod = signed'(gm_sum) + signed'(gm_carry);

  always_ff @(posedge clk) begin
    if (gm_valid) begin
      if (land_first)
        g_acc[land_set][land_rail] <= land_prod;
      else
        g_acc[land_set][land_rail] <= g_acc[land_set][land_rail] + land_prod;
    end
  end

  // result of an element one cycle after its last product
  logic       res_valid;
  logic       res_set;
  logic [3:0] res_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      g_flight  <= 2'd0;
    end else begin
      res_valid <= gm_valid && land_last;
      g_flight  <= g_flight + 2'(gm_issue) - 2'(gm_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (gm_valid && land_last) begin
      res_set  <= land_set;
      res_word <= land_word;
    end
  end

  assign g_clear = (g_state == G_WRITE) && g_gnt && (g_count == 5'd15);

  // a result never lands on a word still to be read
  always_ff @(posedge clk) begin
    if (g_rd_valid)
      g_work[g_ret[3:0]] <= g_rd_data;
    if (res_valid)
      g_work[res_word] <= {round_sat(g_acc[res_set][1]), round_sat(g_acc[res_set][0])};
  end

  logic g_reading;

  assign g_reading = (g_state == G_READ) || (g_state == G_CALC);
  assign g_req     = (g_reading && (g_count != 5'd16)) || (g_state == G_WRITE);
  assign g_we    = (g_state == G_WRITE);
  assign g_addr  = {g_sub, g_count[3:0]};
  assign g_wdata = g_work[g_count[3:0]];

  logic [2:0] g_state_next;
  logic [4:0] g_count_next;
  logic [4:0] g_ret_next;
  logic [1:0] q_i_next;
  logic [1:0] q_k_next;
  logic [1:0] q_c_next;
  logic [1:0] q_phase_next;
  logic       q_set_next;
  logic       q_run_next;

  always_comb begin
    g_state_next = g_state;
    g_count_next = g_count;
    g_ret_next   = g_ret;
    q_i_next     = q_i;
    q_k_next     = q_k;
    q_c_next     = q_c;
    q_phase_next = q_phase;
    q_set_next   = q_set;
    q_run_next   = q_run;
    case (g_state)
      G_IDLE: begin
        if (buf_full[buf_rd] && g_ok) begin
          g_count_next = 5'd0;
          g_ret_next   = 5'd0;
          g_state_next = G_READ;
        end
      end
      G_READ: begin
        if (g_req && g_gnt)
          g_count_next = g_count + 5'd1;
        if (g_rd_valid)
          g_ret_next = g_ret + 5'd1;
        q_i_next     = 2'd0;
        q_k_next     = 2'd3;
        q_c_next     = 2'd0;
        q_phase_next = 2'd0;
        q_run_next   = 1'b1;
        g_state_next = G_CALC;
      end
      G_CALC: begin
        if (g_req && g_gnt)
          g_count_next = g_count + 5'd1;
        if (g_rd_valid)
          g_ret_next = g_ret + 5'd1;
        if (gm_issue)
          q_phase_next = q_phase + 2'd1;
        if (gm_issue && q_last_phase) begin
          q_phase_next = 2'd0;
          q_c_next     = q_c + 2'd1;
          if (q_diag) begin
            q_c_next   = 2'd0;
            q_set_next = !q_set;
            q_k_next   = q_k - 2'd1;
            if (q_k == 2'd0) begin
              q_k_next = 2'd3;
              q_i_next = q_i + 2'd1;
              if (q_i == 2'd3) begin
                q_run_next   = 1'b0;
                g_state_next = G_DRAIN;
              end
            end
          end
        end
      end
      G_DRAIN: begin
        // the last result is in g_work once nothing is in flight
        if (g_flight == 2'd0 && !res_valid) begin
          g_count_next = 5'd0;
          g_state_next = G_WRITE;
        end
      end
      default: begin
        if (g_gnt) begin
          g_count_next = g_count + 5'd1;
          if (g_count == 5'd15)
            g_state_next = G_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_state <= G_IDLE;
      g_count <= 5'd0;
      g_ret   <= 5'd0;
      q_i     <= 2'd0;
      q_k     <= 2'd3;
      q_c     <= 2'd0;
      q_phase <= 2'd0;
      q_set   <= 1'b0;
      q_run   <= 1'b0;
    end else begin
      g_state <= g_state_next;
      g_count <= g_count_next;
      g_ret   <= g_ret_next;
      q_i     <= q_i_next;
      q_k     <= q_k_next;
      q_c     <= q_c_next;
      q_phase <= q_phase_next;
      q_set   <= q_set_next;
      q_run   <= q_run_next;
    end
  end

endmodule
