// ============================================================================
// kribi_rebase.sv : rebase of G to a newly committed W
// ============================================================================
module kribi_rebase #(
  parameter int PAIRS = kribi_pkg::REBASE_PAIRS
) (
  input  logic         clk,
  input  logic         rst_n,

  // commit, with the bank bits before it
  input  logic         commit,
  input  logic [15:0]  commit_set,
  input  logic [15:0]  bank,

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

  // order against the lanes and the refresh
  input  logic [1:0]   old_blocks,
  input  logic [3:0]   done_count,
  output logic [15:0]  w_hold,
  output logic [15:0]  g_hold
);

  localparam int ROWS  = PAIRS + 1;
  localparam int ROW_W = $clog2(ROWS);

  localparam logic [1:0] ROW_EMPTY = 2'd0;
  localparam logic [1:0] ROW_FILL  = 2'd1;
  localparam logic [1:0] ROW_FULL  = 2'd2;
  localparam logic [1:0] ROW_DONE  = 2'd3;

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

  // bit of element (a, b), a <= b, among the ten of the upper triangle
  function automatic logic [3:0] elem_bit(input logic [1:0] a, input logic [1:0] b);
    case ({a, b})
      4'b0000: elem_bit = 4'd0;
      4'b0001: elem_bit = 4'd1;
      4'b0010: elem_bit = 4'd2;
      4'b0011: elem_bit = 4'd3;
      4'b0101: elem_bit = 4'd4;
      4'b0110: elem_bit = 4'd5;
      4'b0111: elem_bit = 4'd6;
      4'b1010: elem_bit = 4'd7;
      4'b1011: elem_bit = 4'd8;
      default: elem_bit = 4'd9;
    endcase
  endfunction

  // W words in the order in which the elements first need them
  function automatic logic [3:0] load_word(input logic [3:0] n);
    case (n)
      4'd0:    load_word = 4'd0;
      4'd1:    load_word = 4'd1;
      4'd2:    load_word = 4'd2;
      4'd3:    load_word = 4'd3;
      4'd4:    load_word = 4'd4;
      4'd5:    load_word = 4'd5;
      4'd6:    load_word = 4'd10;
      4'd7:    load_word = 4'd11;
      4'd8:    load_word = 4'd14;
      4'd9:    load_word = 4'd15;
      4'd10:   load_word = 4'd6;
      4'd11:   load_word = 4'd7;
      4'd12:   load_word = 4'd12;
      4'd13:   load_word = 4'd13;
      4'd14:   load_word = 4'd8;
      default: load_word = 4'd9;
    endcase
  endfunction

  // The accumulator starts at 2^11, so that the result is only shifted.
  function automatic logic signed [15:0] shift_sat(input logic signed [35:0] value);
    logic signed [35:0] shifted;
    shifted = value >>> 12;
    if (shifted > 36'sd32767)
      shift_sat = 16'sh7FFF;
    else if (shifted < -36'sd32768)
      shift_sat = 16'sh8000;
    else
      shift_sat = shifted[15:0];
  endfunction

  // ==========================================================================
  // Subbands to rebase
  // ==========================================================================
  logic [15:0] old_bank;
  logic        m_clear;
  logic [3:0]  m_sub;
  logic        g_clear;
  logic [3:0]  g_clear_sub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_hold   <= '0;
      g_hold   <= '0;
      old_bank <= '0;
    end else begin
      for (int j = 0; j < 16; j++) begin
        if (commit && commit_set[j]) begin
          w_hold[j]   <= 1'b1;
          g_hold[j]   <= 1'b1;
          old_bank[j] <= bank[j];
        end else begin
          if (m_clear && m_sub == 4'(j))
            w_hold[j] <= 1'b0;
          if (g_clear && g_clear_sub == 4'(j))
            g_hold[j] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // M stage: subband sequence
  // ==========================================================================
  // A subband's W is read once the G stage has taken the M before it, since
  // M replaces Wo in the same buffer.
  logic             m_run;
  logic             m_full;
  logic             m_go;
  logic             m_take;
  logic [3:0]       next_sub;
  logic [PAIRS-1:0] pair_done;

  always_comb begin
    next_sub = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (w_hold[j])
        next_sub = 4'(j);
    end
  end

  assign m_go = !m_run && !m_full && (w_hold != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_run  <= 1'b0;
      m_full <= 1'b0;
      m_sub  <= 4'd0;
    end else begin
      if (m_go) begin
        m_run <= 1'b1;
        m_sub <= next_sub;
      end
      if (m_run && (&pair_done)) begin
        m_run  <= 1'b0;
        m_full <= 1'b1;
      end else if (m_take) begin
        m_full <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // M stage: W buffer
  // ==========================================================================
  // Wo and then M in the old halves, Wn in the new halves. Element (i, c)
  // is the only reader of Wo_ic, before its quotient replaces it.
  logic [15:0][16:0] w_old;
  logic [15:0][16:0] w_new;
  logic [15:0]       loaded;
  logic [15:0]       have;
  logic [9:0]        have_elem;
  logic [4:0]        w_read_count;
  logic [3:0]        w_return_count;
  logic [3:0]        w_return_word;
  logic              old_half;

  assign old_half  = old_bank[m_sub];
  assign w_rd_req  = m_run && (w_read_count != 5'd16);
  assign w_rd_addr = {m_sub, load_word(w_read_count[3:0])};
  assign w_return_word  = load_word(w_return_count);
  assign m_clear   = w_rd_valid && (w_return_count == 4'd15);

  // reads return in order, two cycles after their grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_read_count   <= 5'd0;
      w_return_count <= 4'd0;
    end else if (m_go) begin
      w_read_count   <= 5'd0;
      w_return_count <= 4'd0;
    end else begin
      if (w_rd_req && w_rd_gnt)
        w_read_count <= w_read_count + 5'd1;
      if (w_rd_valid)
        w_return_count <= w_return_count + 4'd1;
    end
  end

  // ==========================================================================
  // M stage: divider pairs
  // ==========================================================================
  logic [PAIRS-1:0][3:0]  old_word;
  logic [PAIRS-1:0][16:0] old_data;
  logic [PAIRS-1:0][3:0]  new_word;
  logic [PAIRS-1:0][16:0] new_data;
  logic [PAIRS-1:0]       mul_req;
  logic [PAIRS-1:0]       mul_rail;
  logic [PAIRS-1:0][16:0] mul_a;
  logic [PAIRS-1:0][17:0] mul_b;
  logic [PAIRS-1:0]       mul_gnt;
  logic [PAIRS-1:0]       land;
  logic [PAIRS-1:0]       quotient_valid;
  logic [PAIRS-1:0][1:0]  quotient_row;
  logic [PAIRS-1:0][1:0]  quotient_col;
  logic [PAIRS-1:0][16:0] quotient_re;
  logic [PAIRS-1:0][16:0] quotient_im;

  logic               mm_valid;
  logic               mm_rail;
  logic [1:0]         mm_pair;
  logic [35:0]        mm_sum;
  logic [35:0]        mm_carry;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    kribi_rebase_elem #(
      .UNIT  (p),
      .UNITS (PAIRS)
    ) u_pair (
      .clk        (clk),
      .rst_n      (rst_n),
      .start      (m_go),
      .done       (pair_done[p]),
      .loaded     (loaded),
      .have       (have),
      .old_word   (old_word[p]),
      .old_data   (old_data[p]),
      .new_word   (new_word[p]),
      .new_data   (new_data[p]),
      .mul_req    (mul_req[p]),
      .mul_rail   (mul_rail[p]),
      .mul_a      (mul_a[p]),
      .mul_b      (mul_b[p]),
      .mul_gnt    (mul_gnt[p]),
      .land       (land[p]),
      .land_rail  (mm_rail),
      .land_sum   (mm_sum),
      .land_carry (mm_carry),
      .q_valid    (quotient_valid[p]),
      .q_i        (quotient_row[p]),
      .q_c        (quotient_col[p]),
      .q_re       (quotient_re[p]),
      .q_im       (quotient_im[p])
    );

    assign old_data[p] = w_old[old_word[p]];
    assign new_data[p] = w_new[new_word[p]];
    assign land[p]     = mm_valid && (mm_pair[1] == 1'(p));
  end

  // ==========================================================================
  // M stage: multiplier, pair 0 first
  // ==========================================================================
  // Pair 0 holds the longest chain of quotients, so it never waits for the
  // other pair.
  logic               mm_issue;
  logic               mm_issue_rail;
  logic               mm_issue_pair;
  logic signed [16:0] mm_a;
  logic signed [17:0] mm_b;

  always_comb begin
    mul_gnt       = '0;
    mm_issue_rail = mul_rail[0];
    mm_issue_pair = 1'b0;
    mm_a          = mul_a[0];
    mm_b          = mul_b[0];
    if (mul_req[0]) begin
      mul_gnt[0] = 1'b1;
    end else if (PAIRS > 1) begin
      mul_gnt[PAIRS-1] = mul_req[PAIRS-1];
      mm_issue_rail    = mul_rail[PAIRS-1];
      mm_issue_pair    = 1'b1;
      mm_a             = mul_a[PAIRS-1];
      mm_b             = mul_b[PAIRS-1];
    end
  end

  assign mm_issue = |mul_req;

  kribi_chol_mult u_mult_m (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (mm_issue),
    .tag       (mm_issue_rail),
    .a         (mm_a),
    .b         (mm_b),
    .valid     (mm_valid),
    .valid_tag (mm_rail),
    .sum       (mm_sum),
    .carry     (mm_carry)
  );

  always_ff @(posedge clk) begin
    mm_pair <= {mm_pair[0], mm_issue_pair};
  end

  // ==========================================================================
  // M stage: buffer writes
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (w_rd_valid) begin
      w_old[w_return_word] <= old_half ? w_rd_data[33:17] : w_rd_data[16:0];
      w_new[w_return_word] <= old_half ? w_rd_data[16:0] : w_rd_data[33:17];
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (quotient_valid[p]) begin
        if (quotient_row[p] == quotient_col[p]) begin
          w_old[{2'b00, quotient_row[p]}] <= quotient_re[p];
        end else begin
          w_old[off_word(quotient_row[p], quotient_col[p])]        <= quotient_re[p];
          w_old[off_word(quotient_row[p], quotient_col[p]) + 4'd1] <= quotient_im[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_elem <= '0;
      loaded    <= '0;
    end else if (m_go) begin
      have_elem <= '0;
      loaded    <= '0;
    end else begin
      if (w_rd_valid)
        loaded[w_return_word] <= 1'b1;
      for (int p = 0; p < PAIRS; p++) begin
        if (quotient_valid[p])
          have_elem[elem_bit(quotient_row[p], quotient_col[p])] <= 1'b1;
      end
    end
  end

  always_comb begin
    have = '0;
    for (int i = 0; i < 4; i++) begin
      for (int c = i; c < 4; c++)
        have[4 * i + c] = have_elem[elem_bit(2'(i), 2'(c))];
    end
  end

  // ==========================================================================
  // G stage: M of the subband in compute
  // ==========================================================================
  logic              copy_valid;
  logic [3:0]        copy_sub;
  logic [15:0][16:0] m_copy;
  logic              row_last;

  assign m_take = m_full && !copy_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      copy_valid <= 1'b0;
    else
      copy_valid <= m_take || (copy_valid && !row_last);
  end

  always_ff @(posedge clk) begin
    if (m_take) begin
      m_copy   <= w_old;
      copy_sub <= m_sub;
    end
  end

  // ==========================================================================
  // G stage: row buffers
  // ==========================================================================
  // Rows of G, each read, computed in place and written back in turn. Fill,
  // compute and write-back take the buffers in the same order, so rows are
  // read and written while another is computed. Buffers are selected by
  // comparison, so that no index reaches past the last one.
  logic [ROWS-1:0][1:0]       row_state;
  logic [ROWS-1:0][3:0]       row_sub;
  logic [ROWS-1:0][1:0]       row_index;
  logic [ROWS-1:0][3:0][31:0] row_word;
  logic [ROW_W-1:0]           fill_buf;
  logic [ROW_W-1:0]           calc_buf;
  logic [ROW_W-1:0]           wb_buf;

  function automatic logic [ROW_W-1:0] next_row(input logic [ROW_W-1:0] b);
    next_row = (b == ROW_W'(ROWS - 1)) ? '0 : b + 1'b1;
  endfunction

  logic [1:0]       fill_state;
  logic [1:0]       calc_state;
  logic [3:0]       calc_sub;
  logic [1:0]       calc_row;
  logic [3:0][31:0] calc_words;
  logic [1:0]       wb_state;
  logic [3:0]       wb_sub;
  logic [1:0]       wb_row;
  logic [3:0][31:0] wb_words;

  always_comb begin
    fill_state = ROW_EMPTY;
    calc_state = ROW_EMPTY;
    calc_sub   = '0;
    calc_row   = '0;
    calc_words = '0;
    wb_state   = ROW_EMPTY;
    wb_sub     = '0;
    wb_row     = '0;
    wb_words   = '0;
    for (int b = 0; b < ROWS; b++) begin
      if (fill_buf == ROW_W'(b))
        fill_state = row_state[b];
      if (calc_buf == ROW_W'(b)) begin
        calc_state = row_state[b];
        calc_sub   = row_sub[b];
        calc_row   = row_index[b];
        calc_words = row_word[b];
      end
      if (wb_buf == ROW_W'(b)) begin
        wb_state   = row_state[b];
        wb_sub     = row_sub[b];
        wb_row     = row_index[b];
        wb_words   = row_word[b];
      end
    end
  end

  // ==========================================================================
  // G stage: fill
  // ==========================================================================
  // Committed subbands are read in rising order, as the M stage takes them:
  // after a commit the lowest held one, then the lowest held one above the
  // last. A subband's G is read only once every old block has left it.
  logic        fill_fresh;
  logic        fill_active;
  logic [3:0]  fill_sub;
  logic [1:0]  fill_row;
  logic [1:0]  fill_count;
  logic        fill_ok;
  logic        fill_req;
  logic        fill_gnt;
  logic        fill_next;
  logic [3:0]  fill_next_sub;

  always_comb begin
    fill_next     = 1'b0;
    fill_next_sub = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (g_hold[j] && (fill_fresh || 4'(j) > fill_sub)) begin
        fill_next     = 1'b1;
        fill_next_sub = 4'(j);
      end
    end
  end

  assign fill_ok  = (old_blocks == 2'd0) || ((old_blocks == 2'd1) && (done_count > fill_sub));
  assign fill_req = fill_active && fill_ok && ((fill_count != 2'd0) || (fill_state == ROW_EMPTY));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_fresh  <= 1'b0;
      fill_active <= 1'b0;
      fill_sub    <= 4'd0;
      fill_row    <= 2'd0;
      fill_count  <= 2'd0;
      fill_buf    <= '0;
    end else begin
      if (commit && commit_set != 16'd0) begin
        fill_fresh <= 1'b1;
      end else if (!fill_active && fill_next) begin
        fill_fresh  <= 1'b0;
        fill_active <= 1'b1;
        fill_sub    <= fill_next_sub;
        fill_row    <= 2'd0;
      end
      if (fill_gnt) begin
        fill_count <= fill_count + 2'd1;
        if (fill_count == 2'd3) begin
          fill_buf <= next_row(fill_buf);
          fill_row <= fill_row + 2'd1;
          if (fill_row == 2'd3)
            fill_active <= 1'b0;
        end
      end
    end
  end

  logic [1:0][ROW_W-1:0] g_return_buf;
  logic [1:0][1:0]       g_return_word;

  always_ff @(posedge clk) begin
    g_return_buf  <= {g_return_buf[0], fill_buf};
    g_return_word <= {g_return_word[0], fill_count};
  end

  // ==========================================================================
  // G stage: compute
  // ==========================================================================
  // G_ik = sum over c <= k of G_ic M_ck, for k from 3 down to 0, so each
  // result replaces G_ik in place. With one multiplier the products of an
  // element are, in order:
  //   c < k:  G.re M.re, G.im (-M.im) to re, then G.re M.im, G.im M.re to im
  //   c = k:  G.re M.kk to re, then G.im M.kk to im
  // With two, the first takes the re products and the second the im
  // products of the same pair of phases.
  localparam int PHASES_OFF  = 4 / PAIRS;
  localparam int PHASES_DIAG = 2 / PAIRS;

  logic [1:0]         q_k;
  logic [1:0]         q_c;
  logic [1:0]         q_ph;
  logic               q_diag;
  logic               q_last_phase;
  logic               q_issue;
  logic signed [16:0] q_g_re;
  logic signed [16:0] q_g_im;
  logic signed [16:0] q_m_re;
  logic signed [16:0] q_m_im;
  logic [3:0]         q_word;
  logic               q_rail;
  logic               q_first;

  assign q_diag       = (q_c == q_k);
  assign q_last_phase = q_diag ? (q_ph == 2'(PHASES_DIAG - 1)) : (q_ph == 2'(PHASES_OFF - 1));
  assign q_issue      = (calc_state == ROW_FULL) && copy_valid && (copy_sub == calc_sub);
  assign row_last     = q_issue && q_last_phase && (q_k == 2'd0) && (calc_row == 2'd3);

  assign q_word = q_diag ? {2'b00, q_k} : off_word(q_c, q_k);
  assign q_g_re = 17'(signed'(calc_words[q_c][15:0]));
  assign q_g_im = 17'(signed'(calc_words[q_c][31:16]));

  // M_ck selected by comparison, since the real parts use only words 0 to
  // 14 and an index into them would reach past the last one
  always_comb begin
    q_m_re = '0;
    q_m_im = '0;
    for (int w = 0; w < 16; w++) begin
      if (q_word == 4'(w))
        q_m_re = m_copy[w];
      if (!q_diag && q_word + 4'd1 == 4'(w))
        q_m_im = m_copy[w];
    end
  end

  logic [PAIRS-1:0]       gm_issue;
  logic [PAIRS-1:0][16:0] gm_a;
  logic [PAIRS-1:0][17:0] gm_b;

  always_comb begin
    gm_issue = {PAIRS{q_issue}};
    q_rail   = 1'b0;
    q_first  = 1'b0;
    gm_a     = '0;
    gm_b     = '0;
    if (PAIRS == 1) begin
      if (q_diag) begin
        q_rail  = q_ph[0];
        q_first = (q_c == 2'd0);
        gm_a[0] = q_ph[0] ? q_g_im : q_g_re;
        gm_b[0] = 18'(q_m_re);
      end else begin
        q_rail  = q_ph[1];
        q_first = (q_c == 2'd0) && !q_ph[0];
        case (q_ph)
          2'd0:    begin gm_a[0] = q_g_re; gm_b[0] =  18'(q_m_re); end
          2'd1:    begin gm_a[0] = q_g_im; gm_b[0] = -18'(q_m_im); end
          2'd2:    begin gm_a[0] = q_g_re; gm_b[0] =  18'(q_m_im); end
          default: begin gm_a[0] = q_g_im; gm_b[0] =  18'(q_m_re); end
        endcase
      end
    end else begin
      q_first = (q_c == 2'd0) && (q_ph == 2'd0);
      if (q_diag) begin
        gm_a[0]       = q_g_re;
        gm_b[0]       = 18'(q_m_re);
        gm_a[PAIRS-1] = q_g_im;
        gm_b[PAIRS-1] = 18'(q_m_re);
      end else if (q_ph == 2'd0) begin
        gm_a[0]       = q_g_re;
        gm_b[0]       = 18'(q_m_re);
        gm_a[PAIRS-1] = q_g_re;
        gm_b[PAIRS-1] = 18'(q_m_im);
      end else begin
        gm_a[0]       = q_g_im;
        gm_b[0]       = -18'(q_m_im);
        gm_a[PAIRS-1] = q_g_im;
        gm_b[PAIRS-1] = 18'(q_m_re);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calc_buf <= '0;
      q_k      <= 2'd3;
      q_c      <= 2'd0;
      q_ph     <= 2'd0;
    end else if (q_issue) begin
      q_ph <= q_ph + 2'd1;
      if (q_last_phase) begin
        q_ph <= 2'd0;
        q_c  <= q_c + 2'd1;
        if (q_diag) begin
          q_c <= 2'd0;
          q_k <= q_k - 2'd1;
          if (q_k == 2'd0)
            calc_buf <= next_row(calc_buf);
        end
      end
    end
  end

  logic [PAIRS-1:0]       gm_valid_out;
  logic [PAIRS-1:0][35:0] gm_sum;
  logic [PAIRS-1:0][35:0] gm_carry;

  for (genvar n = 0; n < PAIRS; n++) begin : g_mult_g
    kribi_chol_mult u_mult_g (
      .clk       (clk),
      .rst_n     (rst_n),
      .issue     (gm_issue[n]),
      .tag       (1'b0),
      .a         (gm_a[n]),
      .b         (gm_b[n]),
      .valid     (gm_valid_out[n]),
      .valid_tag (),
      .sum       (gm_sum[n]),
      .carry     (gm_carry[n])
    );
  end

  // product tags, aligned with the multiplier's two stages:
  // {rail, first of element, last of element, buffer, element k}
  localparam int TAG_W = 5 + ROW_W;

  logic [TAG_W-1:0] tag_s1;
  logic [TAG_W-1:0] tag_s2;

  always_ff @(posedge clk) begin
    tag_s1 <= {q_rail, q_first, q_diag && q_last_phase, calc_buf, q_k};
    tag_s2 <= tag_s1;
  end

  logic             g_land_rail;
  logic             g_land_first;
  logic             g_land_last;
  logic [ROW_W-1:0] g_land_buf;
  logic [1:0]       g_land_k;

  assign {g_land_rail, g_land_first, g_land_last, g_land_buf, g_land_k} = tag_s2;

  // The result of an element is taken in the cycle after its last product
  // lands, before the next element's first product replaces the sum.
  logic [1:0][35:0] g_acc;
  logic             result_valid;
  logic [ROW_W-1:0] result_buf;
  logic [1:0]       result_k;
  logic [31:0]      result_word;

  always_ff @(posedge clk) begin
    for (int n = 0; n < PAIRS; n++) begin
      if (gm_valid_out[n]) begin
        if (PAIRS == 1)
          g_acc[g_land_rail] <= (g_land_first ? 36'sd2048 : g_acc[g_land_rail]) + gm_sum[0] + gm_carry[0];
        else
          g_acc[n] <= (g_land_first ? 36'sd2048 : g_acc[n]) + gm_sum[n] + gm_carry[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= gm_valid_out[0] && g_land_last;
  end

  always_ff @(posedge clk) begin
    if (gm_valid_out[0] && g_land_last) begin
      result_buf <= g_land_buf;
      result_k   <= g_land_k;
    end
  end

  assign result_word = {shift_sat(g_acc[1]), shift_sat(g_acc[0])};

  // ==========================================================================
  // G stage: write-back
  // ==========================================================================
  logic [1:0] wb_count;
  logic       wb_req;
  logic       wb_gnt;

  assign wb_req   = (wb_state == ROW_DONE);
  assign wb_gnt   = g_gnt && wb_req;
  assign fill_gnt = g_gnt && !wb_req && fill_req;

  assign g_clear     = wb_gnt && (wb_count == 2'd3) && (wb_row == 2'd3);
  assign g_clear_sub = wb_sub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_buf   <= '0;
      wb_count <= 2'd0;
    end else if (wb_gnt) begin
      wb_count <= wb_count + 2'd1;
      if (wb_count == 2'd3)
        wb_buf <= next_row(wb_buf);
    end
  end

  // ==========================================================================
  // G stage: row contents and states
  // ==========================================================================
  // A read result never lands in the buffer being computed, and a product
  // result never in the one being read.
  always_ff @(posedge clk) begin
    for (int b = 0; b < ROWS; b++) begin
      if (g_rd_valid && g_return_buf[1] == ROW_W'(b))
        row_word[b][g_return_word[1]] <= g_rd_data;
      if (result_valid && result_buf == ROW_W'(b))
        row_word[b][result_k] <= result_word;
      if (fill_gnt && fill_count == 2'd0 && fill_buf == ROW_W'(b)) begin
        row_sub[b]   <= fill_sub;
        row_index[b] <= fill_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_state <= {ROWS{ROW_EMPTY}};
    end else begin
      for (int b = 0; b < ROWS; b++) begin
        if (fill_gnt && fill_count == 2'd0 && fill_buf == ROW_W'(b))
          row_state[b] <= ROW_FILL;
        else if (g_rd_valid && g_return_buf[1] == ROW_W'(b) && g_return_word[1] == 2'd3)
          row_state[b] <= ROW_FULL;
        else if (result_valid && result_buf == ROW_W'(b) && result_k == 2'd0)
          row_state[b] <= ROW_DONE;
        else if (wb_gnt && wb_count == 2'd3 && wb_buf == ROW_W'(b))
          row_state[b] <= ROW_EMPTY;
      end
    end
  end

  // ==========================================================================
  // G port, write-back first
  // ==========================================================================
  assign g_req   = wb_req || fill_req;
  assign g_we    = wb_req;
  assign g_addr  = wb_req ? {wb_sub, wb_row, wb_count} : {fill_sub, fill_row, fill_count};
  assign g_wdata = wb_words[wb_count];

endmodule
