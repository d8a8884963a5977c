// ============================================================================
// kribi_sm.sv : Sherman-Morrison update of P and refresh control
// ============================================================================
module kribi_sm (
  input  logic         clk,
  input  logic         rst_n,
  output logic         init_done,
  input  logic         start,
  input  logic [3:0]   lambda_m,
  output logic         busy,
  output logic         x_rd,
  output logic [7:0]   x_addr,
  input  logic [95:0]  x_data,
  output logic         w_req,
  output logic [3:0]   w_sub,
  output logic [271:0] w_data,
  input  logic         w_ack,
  output logic         pivot,
  input  logic         scan_en
);

  // ===========================================================================
  // Schedule
  // ===========================================================================
  // One update is issued every 24 cycles (a half), set 0 and set 1 in turn.
  // Every step of an update sits at a fixed offset from its issue, 0 to 45,
  // so two updates are in flight: ctx0 (issued in this half, offset = slot)
  // and ctx1 (issued in the half before, offset = slot + 24).
  //
  //   offset  0..9    step 1, k = P x, six lanes
  //   offset  4..12   lane sums chained into k
  //   offset 13       shift sh
  //   offset 14..15   kn, LAM >> sh
  //   offset 15..16   sn, lanes 0 1 3 4
  //   offset 16..23   q = kn_i conj(kn_j), q' captured at 20..26
  //   offset 19..21   D, e, Dm, t
  //   offset 22..30   reciprocal rm
  //   offset 32..39   p = q' rm, lanes 2 and 5
  //   offset 35..45   tails: c, Pp, Ps, ceiling, write to the working set
  //
  // Operand codes of the lane table
  localparam logic [5:0] A_KN = 6'd16;
  localparam logic [5:0] A_QP = 6'd32;
  localparam logic [5:0] B_NX = 6'd8;
  localparam logic [5:0] B_KN = 6'd16;
  localparam logic [5:0] B_NK = 6'd24;
  localparam logic [5:0] B_RM = 6'd32;
  localparam logic [1:0] M_KEEP = 2'd0;
  localparam logic [1:0] M_ZERO = 2'd1;
  localparam logic [1:0] M_INIT = 2'd2;

  // {valid, mode[1:0], b[5:0], a[5:0]}
  function automatic logic [14:0] op(input logic [5:0] a, input logic [5:0] b, input logic [1:0] mode);
    op = {1'b1, mode, b, a};
  endfunction

  function automatic logic [14:0] lane_op(input int lane, input logic [5:0] offset);
    lane_op = '0;
    case (lane)
      0: begin
        case (offset)
          // step 1: P01, P00
          6'd0:  lane_op = op(6'd4, 6'd2, M_ZERO);
          6'd1:  lane_op = op(6'd5, B_NX + 6'd3, M_KEEP);
          6'd2:  lane_op = op(6'd0, 6'd0, M_KEEP);
          6'd3:  lane_op = op(6'd4, 6'd3, M_ZERO);
          6'd4:  lane_op = op(6'd5, 6'd2, M_KEEP);
          6'd5:  lane_op = op(6'd0, 6'd1, M_KEEP);
          6'd6:  lane_op = op(6'd4, 6'd0, M_INIT);
          6'd7:  lane_op = op(6'd5, 6'd1, M_KEEP);
          6'd8:  lane_op = op(6'd4, 6'd1, M_INIT);
          6'd9:  lane_op = op(6'd5, B_NX + 6'd0, M_KEEP);
          // sn, row 0
          6'd15: lane_op = op(A_KN + 6'd0, 6'd0, M_INIT);
          6'd16: lane_op = op(A_KN + 6'd1, 6'd1, M_KEEP);
          // q of words 0 and 4
          6'd17: lane_op = op(A_KN + 6'd0, B_KN + 6'd0, M_ZERO);
          6'd18: lane_op = op(A_KN + 6'd1, B_KN + 6'd1, M_KEEP);
          6'd19: lane_op = op(A_KN + 6'd0, B_KN + 6'd2, M_ZERO);
          6'd20: lane_op = op(A_KN + 6'd1, B_KN + 6'd3, M_KEEP);
          default: lane_op = '0;
        endcase
      end
      1: begin
        case (offset)
          // step 1: P23, P22
          6'd0:  lane_op = op(6'd14, 6'd6, M_ZERO);
          6'd1:  lane_op = op(6'd15, B_NX + 6'd7, M_KEEP);
          6'd2:  lane_op = op(6'd2, 6'd4, M_KEEP);
          6'd3:  lane_op = op(6'd14, 6'd7, M_ZERO);
          6'd4:  lane_op = op(6'd15, 6'd6, M_KEEP);
          6'd5:  lane_op = op(6'd2, 6'd5, M_KEEP);
          6'd6:  lane_op = op(6'd14, 6'd4, M_INIT);
          6'd7:  lane_op = op(6'd15, 6'd5, M_KEEP);
          6'd8:  lane_op = op(6'd14, 6'd5, M_INIT);
          6'd9:  lane_op = op(6'd15, B_NX + 6'd4, M_KEEP);
          // sn, row 1
          6'd15: lane_op = op(A_KN + 6'd2, 6'd2, M_ZERO);
          6'd16: lane_op = op(A_KN + 6'd3, 6'd3, M_KEEP);
          // q of words 2 and 14
          6'd17: lane_op = op(A_KN + 6'd4, B_KN + 6'd4, M_ZERO);
          6'd18: lane_op = op(A_KN + 6'd5, B_KN + 6'd5, M_KEEP);
          6'd19: lane_op = op(A_KN + 6'd4, B_KN + 6'd6, M_ZERO);
          6'd20: lane_op = op(A_KN + 6'd5, B_KN + 6'd7, M_KEEP);
          default: lane_op = '0;
        endcase
      end
      2: begin
        case (offset)
          // step 1: P02
          6'd0:  lane_op = op(6'd6, 6'd0, M_ZERO);
          6'd1:  lane_op = op(6'd7, 6'd1, M_KEEP);
          6'd2:  lane_op = op(6'd6, 6'd1, M_ZERO);
          6'd3:  lane_op = op(6'd7, B_NX + 6'd0, M_KEEP);
          6'd4:  lane_op = op(6'd6, 6'd4, M_INIT);
          6'd5:  lane_op = op(6'd7, B_NX + 6'd5, M_KEEP);
          6'd6:  lane_op = op(6'd6, 6'd5, M_INIT);
          6'd7:  lane_op = op(6'd7, 6'd4, M_KEEP);
          // q of words 5, 6, 7, 9
          6'd16: lane_op = op(A_KN + 6'd1, B_KN + 6'd2, M_ZERO);
          6'd17: lane_op = op(A_KN + 6'd0, B_NK + 6'd3, M_KEEP);
          6'd18: lane_op = op(A_KN + 6'd0, B_KN + 6'd4, M_ZERO);
          6'd19: lane_op = op(A_KN + 6'd1, B_KN + 6'd5, M_KEEP);
          6'd20: lane_op = op(A_KN + 6'd1, B_KN + 6'd4, M_ZERO);
          6'd21: lane_op = op(A_KN + 6'd0, B_NK + 6'd5, M_KEEP);
          6'd22: lane_op = op(A_KN + 6'd1, B_KN + 6'd6, M_ZERO);
          6'd23: lane_op = op(A_KN + 6'd0, B_NK + 6'd7, M_KEEP);
          // p of words 0, 1, 4..9
          6'd32: lane_op = op(A_QP + 6'd0, B_RM, M_INIT);
          6'd33: lane_op = op(A_QP + 6'd1, B_RM, M_INIT);
          6'd34: lane_op = op(A_QP + 6'd4, B_RM, M_INIT);
          6'd35: lane_op = op(A_QP + 6'd5, B_RM, M_INIT);
          6'd36: lane_op = op(A_QP + 6'd6, B_RM, M_INIT);
          6'd37: lane_op = op(A_QP + 6'd7, B_RM, M_INIT);
          6'd38: lane_op = op(A_QP + 6'd8, B_RM, M_INIT);
          6'd39: lane_op = op(A_QP + 6'd9, B_RM, M_INIT);
          default: lane_op = '0;
        endcase
      end
      3: begin
        case (offset)
          // step 1: P13, P11
          6'd0:  lane_op = op(6'd12, 6'd7, M_ZERO);
          6'd1:  lane_op = op(6'd13, 6'd6, M_KEEP);
          6'd2:  lane_op = op(6'd1, 6'd3, M_KEEP);
          6'd3:  lane_op = op(6'd12, 6'd6, M_INIT);
          6'd4:  lane_op = op(6'd13, B_NX + 6'd7, M_KEEP);
          6'd5:  lane_op = op(6'd1, 6'd2, M_KEEP);
          6'd6:  lane_op = op(6'd12, 6'd3, M_INIT);
          6'd7:  lane_op = op(6'd13, B_NX + 6'd2, M_KEEP);
          6'd8:  lane_op = op(6'd12, 6'd2, M_INIT);
          6'd9:  lane_op = op(6'd13, 6'd3, M_KEEP);
          // sn, row 2
          6'd15: lane_op = op(A_KN + 6'd4, 6'd4, M_ZERO);
          6'd16: lane_op = op(A_KN + 6'd5, 6'd5, M_KEEP);
          // q of words 1 and 12
          6'd17: lane_op = op(A_KN + 6'd2, B_KN + 6'd2, M_ZERO);
          6'd18: lane_op = op(A_KN + 6'd3, B_KN + 6'd3, M_KEEP);
          6'd19: lane_op = op(A_KN + 6'd2, B_KN + 6'd6, M_ZERO);
          6'd20: lane_op = op(A_KN + 6'd3, B_KN + 6'd7, M_KEEP);
          default: lane_op = '0;
        endcase
      end
      4: begin
        case (offset)
          // step 1: P03, P33
          6'd0:  lane_op = op(6'd8, 6'd0, M_ZERO);
          6'd1:  lane_op = op(6'd9, 6'd1, M_KEEP);
          6'd2:  lane_op = op(6'd3, 6'd6, M_KEEP);
          6'd3:  lane_op = op(6'd8, 6'd1, M_ZERO);
          6'd4:  lane_op = op(6'd9, B_NX + 6'd0, M_KEEP);
          6'd5:  lane_op = op(6'd3, 6'd7, M_KEEP);
          6'd6:  lane_op = op(6'd8, 6'd6, M_INIT);
          6'd7:  lane_op = op(6'd9, B_NX + 6'd7, M_KEEP);
          6'd8:  lane_op = op(6'd8, 6'd7, M_INIT);
          6'd9:  lane_op = op(6'd9, 6'd6, M_KEEP);
          // sn, row 3
          6'd15: lane_op = op(A_KN + 6'd6, 6'd6, M_ZERO);
          6'd16: lane_op = op(A_KN + 6'd7, 6'd7, M_KEEP);
          // q of words 3 and 8
          6'd17: lane_op = op(A_KN + 6'd6, B_KN + 6'd6, M_ZERO);
          6'd18: lane_op = op(A_KN + 6'd7, B_KN + 6'd7, M_KEEP);
          6'd19: lane_op = op(A_KN + 6'd0, B_KN + 6'd6, M_ZERO);
          6'd20: lane_op = op(A_KN + 6'd1, B_KN + 6'd7, M_KEEP);
          default: lane_op = '0;
        endcase
      end
      default: begin
        case (offset)
          // step 1: P12
          6'd0:  lane_op = op(6'd10, 6'd4, M_ZERO);
          6'd1:  lane_op = op(6'd11, B_NX + 6'd5, M_KEEP);
          6'd2:  lane_op = op(6'd10, 6'd5, M_ZERO);
          6'd3:  lane_op = op(6'd11, 6'd4, M_KEEP);
          6'd4:  lane_op = op(6'd10, 6'd2, M_INIT);
          6'd5:  lane_op = op(6'd11, 6'd3, M_KEEP);
          6'd6:  lane_op = op(6'd10, 6'd3, M_INIT);
          6'd7:  lane_op = op(6'd11, B_NX + 6'd2, M_KEEP);
          // q of words 10, 11, 13, 15
          6'd16: lane_op = op(A_KN + 6'd2, B_KN + 6'd4, M_ZERO);
          6'd17: lane_op = op(A_KN + 6'd3, B_KN + 6'd5, M_KEEP);
          6'd18: lane_op = op(A_KN + 6'd3, B_KN + 6'd4, M_ZERO);
          6'd19: lane_op = op(A_KN + 6'd2, B_NK + 6'd5, M_KEEP);
          6'd20: lane_op = op(A_KN + 6'd3, B_KN + 6'd6, M_ZERO);
          6'd21: lane_op = op(A_KN + 6'd2, B_NK + 6'd7, M_KEEP);
          6'd22: lane_op = op(A_KN + 6'd5, B_KN + 6'd6, M_ZERO);
          6'd23: lane_op = op(A_KN + 6'd4, B_NK + 6'd7, M_KEEP);
          // p of words 2, 3, 10..15
          6'd32: lane_op = op(A_QP + 6'd2, B_RM, M_INIT);
          6'd33: lane_op = op(A_QP + 6'd3, B_RM, M_INIT);
          6'd34: lane_op = op(A_QP + 6'd10, B_RM, M_INIT);
          6'd35: lane_op = op(A_QP + 6'd11, B_RM, M_INIT);
          6'd36: lane_op = op(A_QP + 6'd12, B_RM, M_INIT);
          6'd37: lane_op = op(A_QP + 6'd13, B_RM, M_INIT);
          6'd38: lane_op = op(A_QP + 6'd14, B_RM, M_INIT);
          6'd39: lane_op = op(A_QP + 6'd15, B_RM, M_INIT);
          default: lane_op = '0;
        endcase
      end
    endcase
  endfunction

  // Step 1 chains the partial sums of a component through the lane
  // accumulators: a group that starts in M_INIT takes the sum so far from k
  // or straight from the lane that has just finished it. Components 3, 4 and
  // 5 have two partial sums that no chain can join, and a shared adder joins
  // them at offsets 5, 6 and 10.
  //
  // init source of an M_INIT op: 0 lams or round_bias, 1..8 k[0..7],
  // 9..14 lane_acc[0..5]
  function automatic logic [3:0] init_of(input int lane, input logic [5:0] offset);
    init_of = 4'd0;
    case (lane)
      0: case (offset)
           6'd6:    init_of = 4'd9 + 4'd3;
           6'd8:    init_of = 4'd1 + 4'd3;
           default: init_of = 4'd0;
         endcase
      1: case (offset)
           6'd6:    init_of = 4'd1 + 4'd6;
           6'd8:    init_of = 4'd9 + 4'd3;
           default: init_of = 4'd0;
         endcase
      2: case (offset)
           6'd4:    init_of = 4'd1 + 4'd0;
           6'd6:    init_of = 4'd9 + 4'd0;
           default: init_of = 4'd0;
         endcase
      3: case (offset)
           6'd3:    init_of = 4'd1 + 4'd2;
           6'd6:    init_of = 4'd9 + 4'd4;
           6'd8:    init_of = 4'd9 + 4'd1;
           default: init_of = 4'd0;
         endcase
      4: case (offset)
           6'd6:    init_of = 4'd9 + 4'd2;
           6'd8:    init_of = 4'd9 + 4'd2;
           default: init_of = 4'd0;
         endcase
      default: case (offset)
           6'd4:    init_of = 4'd1 + 4'd4;
           6'd6:    init_of = 4'd9 + 4'd1;
           default: init_of = 4'd0;
         endcase
    endcase
  endfunction

  // k loads at these offsets: {valid, from the adder, lane[2:0]}
  function automatic logic [4:0] k_load(input int comp, input logic [4:0] offset);
    k_load = '0;
    case (comp)
      0: case (offset)
           5'd5:    k_load = {2'b10, 3'd0};
           5'd10:   k_load = {2'b10, 3'd4};
           default: k_load = '0;
         endcase
      1: case (offset)
           5'd12:   k_load = {2'b10, 3'd4};
           default: k_load = '0;
         endcase
      2: case (offset)
           5'd4:    k_load = {2'b10, 3'd5};
           5'd10:   k_load = {2'b10, 3'd0};
           default: k_load = '0;
         endcase
      3: case (offset)
           5'd5:    k_load = {2'b10, 3'd3};
           5'd6:    k_load = {2'b11, 3'd0};
           5'd12:   k_load = {2'b10, 3'd0};
           default: k_load = '0;
         endcase
      4: case (offset)
           5'd4:    k_load = {2'b10, 3'd2};
           5'd5:    k_load = {2'b11, 3'd0};
           5'd8:    k_load = {2'b10, 3'd5};
           default: k_load = '0;
         endcase
      5: case (offset)
           5'd6:    k_load = {2'b10, 3'd2};
           5'd10:   k_load = {2'b11, 3'd0};
           default: k_load = '0;
         endcase
      6: case (offset)
           5'd5:    k_load = {2'b10, 3'd4};
           5'd12:   k_load = {2'b10, 3'd3};
           default: k_load = '0;
         endcase
      default: case (offset)
           5'd12:   k_load = {2'b10, 3'd1};
           default: k_load = '0;
         endcase
    endcase
  endfunction

  // q' of each word is taken from a lane three cycles after its last
  // product: {offset[5:0], lane[2:0]}
  function automatic logic [8:0] q_capture(input int word);
    case (word)
      0:  q_capture = {6'd21, 3'd0};
      1:  q_capture = {6'd21, 3'd3};
      2:  q_capture = {6'd21, 3'd1};
      3:  q_capture = {6'd21, 3'd4};
      4:  q_capture = {6'd23, 3'd0};
      5:  q_capture = {6'd20, 3'd2};
      6:  q_capture = {6'd22, 3'd2};
      7:  q_capture = {6'd24, 3'd2};
      8:  q_capture = {6'd23, 3'd4};
      9:  q_capture = {6'd26, 3'd2};
      10: q_capture = {6'd20, 3'd5};
      11: q_capture = {6'd22, 3'd5};
      12: q_capture = {6'd23, 3'd3};
      13: q_capture = {6'd24, 3'd5};
      14: q_capture = {6'd23, 3'd1};
      default: q_capture = {6'd26, 3'd5};
    endcase
  endfunction


  // operand codes that appear in a lane's schedule (b: side 1)
  function automatic logic lane_uses(input int lane, input int code, input int side);
    logic [14:0] entry;
    lane_uses = 1'b0;
    for (int o = 0; o < 48; o++) begin
      entry = lane_op(lane, 6'(o));
      if (entry[14] && ((side == 0) ? entry[5:0] : entry[11:6]) == 6'(code)) begin
        lane_uses = 1'b1;
      end
    end
  endfunction

  function automatic logic k_feeds(input int comp, input int lane);
    logic [4:0] entry;
    k_feeds = 1'b0;
    for (int o = 0; o < 24; o++) begin
      entry = k_load(comp, 5'(o));
      if (entry[4] && !entry[3] && entry[2:0] == 3'(lane)) begin
        k_feeds = 1'b1;
      end
    end
  endfunction

  function automatic logic init_uses(input int lane, input int code);
    logic [14:0] entry;
    init_uses = 1'b0;
    for (int o = 0; o < 48; o++) begin
      entry = lane_op(lane, 6'(o));
      if (entry[14] && entry[13:12] == M_INIT && init_of(lane, 6'(o)) == 4'(code)) begin
        init_uses = 1'b1;
      end
    end
  endfunction

  function automatic logic [14:0] init_use_mask(input int lane);
    init_use_mask = '0;
    for (int c = 1; c < 15; c++) begin
      init_use_mask[c] = init_uses(lane, c);
    end
  endfunction

  function automatic logic [5:0] k_feed_mask(input int comp);
    k_feed_mask = '0;
    for (int l = 0; l < 6; l++) begin
      k_feed_mask[l] = k_feeds(comp, l);
    end
  endfunction

  function automatic logic lane_uses_x(input int lane, input int comp);
    lane_uses_x = lane_uses(lane, comp, 1) || lane_uses(lane, int'(B_NX) + comp, 1);
  endfunction

  function automatic logic lane_uses_kn(input int lane, input int comp);
    lane_uses_kn = lane_uses(lane, int'(B_KN) + comp, 1) || lane_uses(lane, int'(B_NK) + comp, 1);
  endfunction

  // Each working set is kept as two chains of eight words in the order that
  // tails 0 and 1 write them back: words 0, 1, 4..9, then 2, 3, 10..15.
  function automatic logic [3:0] word_at(input logic [3:0] position);
    case (position)
      4'd0:    word_at = 4'd0;
      4'd1:    word_at = 4'd1;
      4'd8:    word_at = 4'd2;
      4'd9:    word_at = 4'd3;
      default: word_at = (position < 4'd8) ? position + 4'd2 : position;
    endcase
  endfunction

  function automatic int position_of(input int word);
    position_of = 0;
    for (int p = 0; p < 16; p++) begin
      if (word_at(4'(p)) == 4'(word)) begin
        position_of = p;
      end
    end
  endfunction

  // ===========================================================================
  // P memory initialisation
  // ===========================================================================
  logic [8:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
      if (init_count == 9'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Block control
  // ===========================================================================
  logic        accept;
  logic [2:0]  lambda_code;
  logic [40:0] lam;
  logic        sm_idle;
  logic        chol_done;

  assign accept = start & init_done & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (sm_idle && chol_done) begin
      busy <= 1'b0;
    end
  end

  // m is kept as m - 3, which its clamp to 3..10 fits into three bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lambda_code <= 3'd2;
    end else if (accept) begin
      if (lambda_m < 4'd3) begin
        lambda_code <= 3'd0;
      end else if (lambda_m > 4'd10) begin
        lambda_code <= 3'd7;
      end else begin
        lambda_code <= 3'(lambda_m - 4'd3);
      end
    end
  end

  // LAM = 2^40 - 2^(40 - m)
  assign lam     = (41'd1 << 40) - (41'd1 << (6'd37 - {3'b000, lambda_code}));

  // ===========================================================================
  // Clock gate
  // ===========================================================================
  // The working sets, the update pipeline and the refresh are clocked from
  // sm_start to the fall of busy, and in reset. The P memory stays on clk.
  logic sm_clk;

  kribi_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!rst_n || start || busy),
    .test_enable (scan_en),
    .gated_clk   (sm_clk)
  );

  // ===========================================================================
  // Working sets and memory port
  // ===========================================================================
  localparam logic [2:0] ST_IDLE    = 3'd0;
  localparam logic [2:0] ST_LOAD    = 3'd1;
  localparam logic [2:0] ST_LOADING = 3'd2;
  localparam logic [2:0] ST_READY   = 3'd3;
  localparam logic [2:0] ST_WB      = 3'd4;

  logic [33:0] work [0:1][0:15];
  logic [2:0]  set_state [0:1];
  logic [3:0]  set_sub [0:1];
  logic [4:0]  set_count [0:1];
  logic [4:0]  wb_count;

  // update contexts
  logic        run;
  logic [4:0]  slot;
  logic        half_set;
  logic        next_valid;
  logic        next_set;
  logic        ctx0_valid;
  logic        ctx0_set;
  logic        ctx1_valid;
  logic        ctx1_set;

  // port job: 16 reads (load) or 16 writes (write-back) of one set
  logic        job_busy;
  logic        job_set;
  logic        job_write;
  logic [3:0]  job_index;
  logic        pick;
  logic        pick_set;
  logic        pick_write;
  logic [1:0]  wants_load;
  logic [1:0]  wants_wb;
  logic [1:0]  in_flight;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      in_flight[s] = (next_valid && next_set == s[0]) || (ctx0_valid && ctx0_set == s[0]) || (ctx1_valid && ctx1_set == s[0] && slot != 5'd23);
      wants_load[s] = (set_state[s] == ST_LOAD);
      wants_wb[s]   = (set_state[s] == ST_READY) && (set_count[s] == 5'd16) && !in_flight[s];
    end
  end

  always_comb begin
    pick       = 1'b0;
    pick_set   = 1'b0;
    pick_write = 1'b0;
    if (init_done && !job_busy) begin
      if (wants_load[0] || wants_wb[0]) begin
        pick       = 1'b1;
        pick_set   = 1'b0;
        pick_write = wants_wb[0];
      end else if (wants_load[1] || wants_wb[1]) begin
        pick       = 1'b1;
        pick_set   = 1'b1;
        pick_write = wants_wb[1];
      end
    end
  end

  logic       port_on;
  logic       port_set;
  logic       port_write;
  logic [3:0] port_index;
  logic       port_last;

  assign port_on    = pick | job_busy;
  assign port_set   = job_busy ? job_set : pick_set;
  assign port_write = job_busy ? job_write : pick_write;
  assign port_index = job_busy ? job_index : 4'd0;
  assign port_last  = job_busy && (job_index == 4'd15);

  always_ff @(posedge sm_clk) begin
    if (!rst_n) begin
      job_busy  <= 1'b0;
      job_set   <= 1'b0;
      job_write <= 1'b0;
      job_index <= '0;
    end else if (pick) begin
      job_busy  <= 1'b1;
      job_set   <= pick_set;
      job_write <= pick_write;
      job_index <= 4'd1;
    end else if (job_busy) begin
      job_index <= job_index + 4'd1;
      if (job_index == 4'd15) begin
        job_busy <= 1'b0;
      end
    end
  end

  // read data of a load, one cycle after the access
  logic       load_valid;
  logic       load_set;
  logic       load_last;

  always_ff @(posedge sm_clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= port_on & ~port_write;
    end
  end

  always_ff @(posedge sm_clk) begin
    load_set   <= port_set;
    load_last  <= port_last;
  end

  // set states
  logic restart;

  always_ff @(posedge sm_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        set_state[s] <= ST_IDLE;
        set_sub[s]   <= '0;
        set_count[s] <= '0;
      end
      wb_count <= '0;
    end else if (accept) begin
      for (int s = 0; s < 2; s++) begin
        set_state[s] <= ST_LOAD;
        set_sub[s]   <= 4'(s);
        set_count[s] <= '0;
      end
      wb_count <= '0;
    end else begin
      if (pick) begin
        set_state[pick_set] <= pick_write ? ST_WB : ST_LOADING;
      end

      if (load_valid && load_last) begin
        set_state[load_set] <= ST_READY;
      end

      if (port_last && job_write) begin
        wb_count <= wb_count + 5'd1;
        set_count[job_set] <= '0;
        if (set_sub[job_set] >= 4'd14) begin
          set_state[job_set] <= ST_IDLE;
        end else begin
          set_state[job_set] <= ST_LOAD;
          set_sub[job_set]   <= set_sub[job_set] + 4'd2;
        end
      end

      if (run && slot == 5'd20 && set_state[half_set] == ST_READY && set_count[half_set] != 5'd16) begin
        set_count[half_set] <= set_count[half_set] + 5'd1;
      end
    end
  end

  // ===========================================================================
  // Update issue
  // ===========================================================================
  // A pair starts once set 0 is loaded and set 1 will be loaded before its
  // own first issue 29 cycles later: loading, or its write-back past word 7.
  always_comb begin
    restart = 1'b0;
    if (!run && set_state[0] == ST_READY && set_count[0] == 5'd0) begin
      if ((set_state[1] == ST_READY && set_count[1] == 5'd0) || set_state[1] == ST_LOADING) begin
        restart = 1'b1;
      end
      if (set_state[1] == ST_WB && job_busy && job_set && job_index >= 4'd8) begin
        restart = 1'b1;
      end
    end
  end

  always_ff @(posedge sm_clk) begin
    if (!rst_n) begin
      run        <= 1'b0;
      slot       <= '0;
      half_set   <= 1'b0;
      next_valid <= 1'b0;
      next_set   <= 1'b0;
      ctx0_valid <= 1'b0;
      ctx0_set   <= 1'b0;
      ctx1_valid <= 1'b0;
      ctx1_set   <= 1'b0;
      x_rd       <= 1'b0;
      x_addr     <= '0;
    end else begin
      x_rd <= 1'b0;
      if (!run) begin
        if (restart) begin
          run      <= 1'b1;
          slot     <= 5'd20;
          half_set <= 1'b0;
        end
      end else begin
        if (slot == 5'd20) begin
          next_set <= half_set;
          if (set_state[half_set] == ST_READY && set_count[half_set] != 5'd16) begin
            next_valid <= 1'b1;
            x_rd       <= 1'b1;
            x_addr     <= {set_sub[half_set], set_count[half_set][3:0]};
          end
        end

        if (slot == 5'd23) begin
          slot       <= '0;
          half_set   <= ~half_set;
          ctx1_valid <= ctx0_valid;
          ctx1_set   <= ctx0_set;
          ctx0_valid <= next_valid;
          ctx0_set   <= next_set;
          next_valid <= 1'b0;
          if (!next_valid && !ctx0_valid) begin
            run <= 1'b0;
          end
        end else begin
          slot <= slot + 5'd1;
        end
      end
    end
  end

  // x of the next update, two cycles after x_rd
  logic [1:0]  x_pipe;
  logic [95:0] x_vec;

  always_ff @(posedge sm_clk) begin
    if (!rst_n) begin
      x_pipe <= '0;
    end else begin
      x_pipe <= {x_pipe[0], x_rd};
    end
  end

  always_ff @(posedge sm_clk) begin
    if (x_pipe[1]) begin
      x_vec <= x_data;
    end
  end

  // offset tests for the two contexts
  logic [5:0] offset0;
  logic [5:0] offset1;

  assign offset0 = {1'b0, slot};
  assign offset1 = {1'b0, slot} + 6'd24;

  function automatic logic at_offset(input int target, input logic valid0, input logic valid1, input logic [4:0] s);
    if (target < 24) begin
      at_offset = valid0 && (s == 5'(target));
    end else begin
      at_offset = valid1 && (s == 5'(target - 24));
    end
  endfunction

  // ===========================================================================
  // Lanes
  // ===========================================================================
  logic signed [47:0] lane_acc [0:5];
  logic signed [17:0] kn [0:7];
  logic signed [19:0] qp [0:15];
  logic [18:0]        rm;
  logic signed [47:0] lams;
  logic signed [47:0] round_bias;

  logic signed [11:0] x_comp [0:7];
  logic [14:0]        lane_prev_op [0:5];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      x_comp[c] = x_vec[24*(c/2) + 12*(c%2) +: 12];
    end
  end

  // Step 1 reads the set of ctx0 in slots 0 to 9 and the tails read the set
  // of ctx1 in slots 12 to 19, so one set select serves both. Its slot test
  // is registered beside slot, to keep it off the operand paths.
  logic        read_late;
  logic        read_set;
  logic [33:0] cur [0:15];

  always_ff @(posedge sm_clk) begin
    if (!rst_n) begin
      read_late <= 1'b0;
    end else if (!run) begin
      if (restart) begin
        read_late <= 1'b1;
      end
    end else begin
      read_late <= (slot >= 5'd11) && (slot != 5'd23);
    end
  end

  assign read_set = read_late ? ctx1_set : ctx0_set;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      cur[w] = work[read_set][position_of(w)];
    end
  end

  for (genvar l = 0; l < 6; l++) begin : g_lane
    // Schedule lookups fixed at elaboration, so that simulation does not
    // walk the schedule tables every cycle.
    localparam logic [14:0] INIT_USES = init_use_mask(l);

    logic [14:0]        op_now;
    logic [14:0]        op_cur;
    logic [14:0]        op_prev;
    logic [5:0]         a_code;
    logic [5:0]         b_code;
    logic [33:0]        a_pick [0:47];
    logic [19:0]        b_pick [0:32];
    logic signed [33:0] a_val;
    logic signed [19:0] b_val;
    logic               b_neg;
    logic signed [47:0] init_val;

    assign op_cur  = lane_op(l, offset0);
    assign op_prev = lane_op(l, offset1);

    always_comb begin
      if (ctx0_valid && op_cur[14]) begin
        op_now = op_cur;
      end else if (ctx1_valid && op_prev[14]) begin
        op_now = op_prev;
      end else begin
        op_now = '0;
      end
    end

    assign a_code = op_now[5:0];
    assign b_code = op_now[11:6];
    assign b_neg  = (b_code[4:3] == 2'b01) || (b_code[4:3] == 2'b11);

    assign lane_prev_op[l] = op_prev;

    // Each lane selects only among the operands that its own schedule uses.
    for (genvar c = 0; c < 48; c++) begin : g_a
      if (!lane_uses(l, c, 0)) begin : g_none
        assign a_pick[c] = '0;
      end else if (c < A_KN) begin : g_work
        assign a_pick[c] = (a_code == 6'(c)) ? cur[c] : '0;
      end else if (c < A_QP) begin : g_kn
        assign a_pick[c] = (a_code == 6'(c)) ? 34'(kn[c % 8]) : '0;
      end else begin : g_qp
        assign a_pick[c] = (a_code == 6'(c)) ? 34'(qp[c % 16]) : '0;
      end
    end

    // negated operands are taken through the lane's Booth digits
    for (genvar c = 0; c < 33; c++) begin : g_b
      if (c == B_RM && lane_uses(l, c, 1)) begin : g_rm
        assign b_pick[c] = (b_code == B_RM) ? {1'b0, rm} : '0;
      end else if (c < B_NX && lane_uses_x(l, c)) begin : g_x
        assign b_pick[c] = (b_code[5:4] == 2'b00 && b_code[2:0] == 3'(c)) ? 20'(x_comp[c]) : '0;
      end else if (c >= B_KN && c < B_KN + 8 && lane_uses_kn(l, c % 8)) begin : g_kn
        assign b_pick[c] = (b_code[5:4] == 2'b01 && b_code[2:0] == 3'(c)) ? 20'(kn[c % 8]) : '0;
      end else begin : g_none
        assign b_pick[c] = '0;
      end
    end

    always_comb begin
      a_val = '0;
      for (int c = 0; c < 48; c++) begin
        a_val = a_val | a_pick[c];
      end
      b_val = '0;
      for (int c = 0; c < 33; c++) begin
        b_val = b_val | b_pick[c];
      end
    end

    // The lane adds init two cycles after the op, still in the same half, so
    // the source follows from the slot of the op, which travels with it. The
    // ops of ctx1 all take 0, which the table gives at their slots.
    logic [3:0] init_op;
    logic [3:0] init_code;

    always_ff @(posedge sm_clk) begin
      init_op   <= init_of(l, offset0);
      init_code <= init_op;
    end

    always_comb begin
      init_val = '0;
      if (init_code == 4'd0) begin
        if (l == 0) begin
          init_val = lams;
        end else if (l == 2 || l == 5) begin
          init_val = round_bias;
        end
      end
      for (int c = 1; c < 15; c++) begin
        if (INIT_USES[c] && init_code == 4'(c)) begin
          init_val = (c < 9) ? k[c - 1] : lane_acc[c - 9];
        end
      end
    end

    // lanes 2 and 5 also take rm, the others at most 18-bit operands in b
    kribi_sm_lane #(
      .ROWS      ((l == 2 || l == 5) ? 10 : 9),
      .WIDE_ROWS (6)
    ) u_lane (
      .clk   (sm_clk),
      .rst_n (rst_n),
      .issue (op_now[14]),
      .a     (a_val),
      .b     (b_val),
      .b_neg (b_neg),
      .mode  (op_now[13:12]),
      .init  (init_val),
      .acc   (lane_acc[l])
    );
  end

  // ===========================================================================
  // k, sh, kn
  // ===========================================================================
  logic signed [47:0] k [0:7];
  logic [4:0]         sh;

  // Components 1 and 7 are summed last, at offset 12, in lanes 4 and 1, which
  // hold them until offset 17, past the reads of sh and kn at 13 to 15. Their
  // registers keep kn alone.
  function automatic logic k_in_lane(input int comp);
    k_in_lane = (comp == 1) || (comp == 7);
  endfunction

  // Four shifters serve the eight components: the even ones at offset 14,
  // for sn at 15, and the odd ones at 15, first used at 16.
  logic               kn_odd;
  logic signed [47:0] kn_source [0:3];
  logic signed [17:0] kn_shifted [0:3];

  assign kn_odd = at_offset(15, ctx0_valid, ctx1_valid, slot);

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      kn_source[h]  = kn_odd ? k[2*h+1] : k[2*h];
      kn_shifted[h] = 18'(kn_source[h] >>> sh);
    end
  end

  // shared adder of components 4, 3 and 5
  logic signed [47:0] k_addend;
  logic signed [47:0] k_sum;

  always_comb begin
    case (slot)
      5'd5:    k_addend = k[4];
      5'd6:    k_addend = k[3];
      default: k_addend = k[5];
    endcase
    k_sum = k_addend + ((slot == 5'd5) ? lane_acc[1] : lane_acc[5]);
  end

  for (genvar c = 0; c < 8; c++) begin : g_k
    localparam logic [5:0] K_FEEDS = k_feed_mask(c);

    logic [4:0]         load_now;
    logic signed [47:0] part;

    assign load_now = ctx0_valid ? k_load(c, slot) : 5'd0;

    always_comb begin
      part = '0;
      for (int l = 0; l < 6; l++) begin
        if (K_FEEDS[l] && load_now[2:0] == 3'(l)) begin
          part = lane_acc[l];
        end
      end
    end

    if (k_in_lane(c)) begin : g_in_lane
      logic signed [17:0] kn_low;

      always_ff @(posedge sm_clk) begin
        if (at_offset(14 + c % 2, ctx0_valid, ctx1_valid, slot)) begin
          kn_low <= kn_shifted[c / 2];
        end
      end

      assign k[c] = (c == 1) ? lane_acc[4] : lane_acc[1];
      assign kn[c] = kn_low;
    end else begin : g_held
      // kn replaces the low bits of k, which is not read again before the
      // next update loads it
      always_ff @(posedge sm_clk) begin
        if (load_now[4]) begin
          k[c] <= load_now[3] ? k_sum : part;
        end else if (at_offset(14 + c % 2, ctx0_valid, ctx1_valid, slot)) begin
          k[c][17:0] <= kn_shifted[c / 2];
        end
      end

      assign kn[c] = k[c][17:0];
    end
  end

  // sh = max(0, bitlen(max |k|) - 17), taken from the OR of the magnitudes
  logic [47:0] k_or;
  logic [5:0]  k_bits;

  always_comb begin
    k_or = '0;
    for (int c = 0; c < 8; c++) begin
      k_or = k_or | (k[c] ^ {48{k[c][47]}});
    end
    k_bits = '0;
    for (int b = 0; b < 48; b++) begin
      if (k_or[b]) begin
        k_bits = 6'(b + 1);
      end
    end
  end

  always_ff @(posedge sm_clk) begin
    if (at_offset(13, ctx0_valid, ctx1_valid, slot)) begin
      sh <= (k_bits > 6'd17) ? 5'(k_bits - 6'd17) : 5'd0;
    end
  end

  // LAM < 2^40, so only 40 bits of LAM >> sh are kept
  logic [39:0] lams_low;

  always_ff @(posedge sm_clk) begin
    if (at_offset(14, ctx0_valid, ctx1_valid, slot)) begin
      lams_low <= 40'(lam >> sh);
    end
  end

  assign lams = 48'(lams_low);

  // ===========================================================================
  // D, e, Dm, t and the reciprocal
  // ===========================================================================
  logic signed [42:0] d_raw;
  logic [40:0]        d_val;
  logic signed [5:0]  e_val;
  logic [17:0]        dm;
  logic signed [6:0]  t_val;

  // d_raw, d_val and e_val are read only in the cycle after the one that
  // counts, so they load every cycle. Dm loads at offset 21 and is held, since
  // the reciprocal reads it from offset 22 to 30.
  always_ff @(posedge sm_clk) begin
    d_raw <= lane_acc[0][42:0] + lane_acc[1][42:0] + lane_acc[3][42:0] + lane_acc[4][42:0];
  end

  // e = bitlen(D) - 18, with D < 1 taken as 1
  logic [5:0] d_bits;

  always_comb begin
    d_bits = '0;
    for (int b = 0; b < 41; b++) begin
      if (d_raw[b]) begin
        d_bits = 6'(b + 1);
      end
    end
  end

  always_ff @(posedge sm_clk) begin
    if (d_raw[42] || d_raw == '0) begin
      d_val <= 41'd1;
      e_val <= -6'sd17;
    end else begin
      d_val <= d_raw[40:0];
      e_val <= 6'(d_bits) - 6'sd18;
    end
  end

  always_ff @(posedge sm_clk) begin
    if (at_offset(21, ctx0_valid, ctx1_valid, slot)) begin
      if (e_val >= 0) begin
        dm <= 18'(d_val >> e_val);
      end else begin
        dm <= 18'(d_val << (-e_val));
      end
    end
  end

  assign t_val = 7'(signed'({2'b00, sh})) - 7'(e_val) - 7'sd18;

  kribi_sm_recip u_recip (
    .clk   (sm_clk),
    .rst_n (rst_n),
    .start (at_offset(22, ctx0_valid, ctx1_valid, slot)),
    .dm    (dm),
    .rm    (rm)
  );

  // shift of the correction, held until the update's last word, and first
  // read in slot 10
  logic        t_neg;
  logic [4:0]  shift_left;
  logic [5:0]  shift_right;
  logic [37:0] ovf_mask;

  always_ff @(posedge sm_clk) begin
    if (at_offset(21, ctx0_valid, ctx1_valid, slot)) begin
      t_neg       <= t_val[6];
      shift_left  <= t_val[4:0];
      shift_right <= 6'(-t_val);
    end
  end

  assign round_bias = t_neg ? (48'sd1 <<< (shift_right - 6'd1)) : 48'sd0;

  // bits of p that leave the 36-bit range when shifted left, used for t >= 0
  always_comb begin
    for (int b = 0; b < 38; b++) begin
      ovf_mask[b] = (7'(b) + 7'(shift_left) >= 7'd35);
    end
  end

  // ===========================================================================
  // q'
  // ===========================================================================
  for (genvar w = 0; w < 16; w++) begin : g_qp
    localparam logic [8:0] CAP = q_capture(w);

    always_ff @(posedge sm_clk) begin
      if (at_offset(int'(CAP[8:3]), ctx0_valid, ctx1_valid, slot)) begin
        qp[w] <= lane_acc[CAP[2:0]][36:17];
      end
    end
  end

  // ===========================================================================
  // Tails on lanes 2 and 5
  // ===========================================================================
  logic        tail_go [0:1];
  logic        tail_diag [0:1];
  logic        tail_first [0:1];
  logic [33:0] tail_p_old [0:1];
  logic        tail_s3_first [0:1];
  logic        tail_s2_over [0:1];
  logic        tail_s3_over [0:1];
  logic        tail_wr_en [0:1];
  logic [33:0] tail_wr_data [0:1];
  logic        flag_now;
  logic        flag_acc;

  // p products come only from ctx1, on lanes 2 and 5
  assign tail_go[0]    = ctx1_valid && lane_prev_op[2][14];
  assign tail_go[1]    = ctx1_valid && lane_prev_op[5][14];
  assign tail_diag[0]  = (lane_prev_op[2][3:0] < 4'd4);
  assign tail_diag[1]  = (lane_prev_op[5][3:0] < 4'd4);
  assign tail_first[0] = (slot == 5'd8);
  assign tail_first[1] = (slot == 5'd8);

  for (genvar t = 0; t < 2; t++) begin : g_tail
    // Word k of a tail is read in s1, in slot 12 + k, after max(0, k - 2) of
    // the tail's writes have shifted its chain, so it sits at chain position
    // min(k, 2).
    always_comb begin
      if (slot == 5'd12) begin
        tail_p_old[t] = work[read_set][8 * t];
      end else if (slot == 5'd13) begin
        tail_p_old[t] = work[read_set][8 * t + 1];
      end else begin
        tail_p_old[t] = work[read_set][8 * t + 2];
      end
    end

    kribi_sm_tail u_tail (
      .clk         (sm_clk),
      .rst_n       (rst_n),
      .go          (tail_go[t]),
      .diag        (tail_diag[t]),
      .first       (tail_first[t]),
      .acc         (lane_acc[t == 0 ? 2 : 5]),
      .t_neg       (t_neg),
      .shift_left  (shift_left),
      .shift_right (shift_right),
      .ovf_mask    (ovf_mask),
      .lambda_code (lambda_code),
      .p_old       (tail_p_old[t]),
      .s3_first    (tail_s3_first[t]),
      .s2_over     (tail_s2_over[t]),
      .s3_over     (tail_s3_over[t]),
      .flag        (flag_now),
      .wr_en       (tail_wr_en[t]),
      .wr_data     (tail_wr_data[t])
    );
  end

  // Ceiling rule. The diagonal words are the first two of each tail, so the
  // first write sees them in s3 and s2 and later writes keep the flag.
  logic over_any;

  assign over_any = tail_s3_over[0] | tail_s3_over[1] | tail_s2_over[0] | tail_s2_over[1];
  assign flag_now = tail_s3_first[0] ? over_any : (flag_acc | over_any);

  always_ff @(posedge sm_clk) begin
    flag_acc <= flag_now;
  end

  // ===========================================================================
  // Working set registers
  // ===========================================================================
  logic [33:0] ram_rdata;

  // A load shifts in at position 15 and a write-back shifts out at position
  // 0, and each tail shifts its own chain as it writes. A set is never loaded
  // or written back while an update of it is in flight.
  logic [1:0] port_shift;
  logic [1:0] tail_shift [0:1];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      port_shift[s] = (load_valid && load_set == s[0]) || (port_on && port_write && port_set == s[0]);
      for (int t = 0; t < 2; t++) begin
        tail_shift[s][t] = tail_wr_en[t] && ctx1_set == s[0];
      end
    end
  end

  always_ff @(posedge sm_clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int p = 0; p < 16; p++) begin
        if (port_shift[s]) begin
          work[s][p] <= (p == 15) ? ram_rdata : work[s][(p + 1) % 16];
        end else if (tail_shift[s][p / 8]) begin
          work[s][p] <= (p % 8 == 7) ? tail_wr_data[p / 8] : work[s][(p + 1) % 16];
        end
      end
    end
  end

  // ===========================================================================
  // P memory port and refresh
  // ===========================================================================
  logic       chol_rd_req;
  logic [7:0] chol_rd_addr;
  logic       chol_rd_gnt;
  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;
  logic [33:0] ram_wdata;

  assign chol_rd_gnt = init_done & ~port_on & chol_rd_req;

  always_comb begin
    if (!init_done) begin
      ram_ce    = 1'b1;
      ram_we    = 1'b1;
      ram_addr  = init_count[7:0];
      ram_wdata = (init_count[3:0] < 4'd4) ? 34'h0_0004_0000 : 34'h0;
    end else if (port_on) begin
      ram_ce    = 1'b1;
      ram_we    = port_write;
      ram_addr  = {set_sub[port_set], word_at(port_index)};
      ram_wdata = work[port_set][0];
    end else begin
      ram_ce    = chol_rd_gnt;
      ram_we    = 1'b0;
      ram_addr  = chol_rd_addr;
      ram_wdata = '0;
    end
  end

  kribi_sram_256x34 u_p_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  kribi_chol u_chol (
    .clk         (sm_clk),
    .rst_n       (rst_n),
    .block_start (accept),
    .ready_count (wb_count),
    .rd_req      (chol_rd_req),
    .rd_addr     (chol_rd_addr),
    .rd_gnt      (chol_rd_gnt),
    .rd_data     (ram_rdata),
    .w_req       (w_req),
    .w_sub       (w_sub),
    .w_data      (w_data),
    .w_ack       (w_ack),
    .pivot       (pivot),
    .all_done    (chol_done)
  );

  assign sm_idle = (set_state[0] == ST_IDLE) && (set_state[1] == ST_IDLE) && !run && !job_busy;

endmodule
