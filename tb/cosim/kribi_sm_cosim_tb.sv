// ============================================================================
// kribi_sm_cosim_tb.sv : release 1.2 and current Sherman-Morrison unit
// ============================================================================
module kribi_sm_cosim_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  // The unit's reset follows the core reset, whose shortest length is 54
  // cycles of clk.
  longint unsigned seed      = 1;
  longint          cycles    = 400000;
  int              reset_min = 54;
  string           base      = "release 1.2";

  // xorshift64*, so that a seed gives the same stimulus in any simulator
  longint unsigned state;

  function automatic longint unsigned draw();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  // value in low..high
  function automatic int range(input int low, input int high);
    return low + int'(draw() % longint'(high - low + 1));
  endfunction

  function automatic bit chance(input int one_in);
    return (draw() % longint'(one_in)) == 0;
  endfunction

  // ==========================================================================
  // Both units on the same inputs
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [3:0]   lambda_m = 4'd5;
  logic [95:0]  x_data;
  logic         w_ack = 1'b0;

  always #1 clk = ~clk;

  logic         init_done [0:1];
  logic         busy      [0:1];
  logic         x_rd      [0:1];
  logic [7:0]   x_addr    [0:1];
  logic         w_req     [0:1];
  logic [3:0]   w_sub     [0:1];
  logic [271:0] w_data    [0:1];
  logic         pivot     [0:1];

  r12_kribi_sm u_release (
    .clk       (clk),
    .rst_n     (rst_n),
    .init_done (init_done[0]),
    .start     (start),
    .lambda_m  (lambda_m),
    .busy      (busy[0]),
    .x_rd      (x_rd[0]),
    .x_addr    (x_addr[0]),
    .x_data    (x_data),
    .w_req     (w_req[0]),
    .w_sub     (w_sub[0]),
    .w_data    (w_data[0]),
    .w_ack     (w_ack),
    .pivot     (pivot[0]),
    .scan_en   (1'b0)
  );

  kribi_sm u_current (
    .clk       (clk),
    .rst_n     (rst_n),
    .init_done (init_done[1]),
    .start     (start),
    .lambda_m  (lambda_m),
    .busy      (busy[1]),
    .x_rd      (x_rd[1]),
    .x_addr    (x_addr[1]),
    .x_data    (x_data),
    .w_req     (w_req[1]),
    .w_sub     (w_sub[1]),
    .w_data    (w_data[1]),
    .w_ack     (w_ack),
    .pivot     (pivot[1]),
    .scan_en   (1'b0)
  );

  // ==========================================================================
  // Quiet slot of the input buffer
  // ==========================================================================
  // The data of a read reaches x_data two edges after x_rd and is held until
  // the next read, as the input buffer's gated read register does.
  logic [95:0] quiet [0:255];
  logic [95:0] quiet_read;
  logic        quiet_pending = 1'b0;

  always @(posedge clk) begin
    quiet_pending <= x_rd[0];
    if (x_rd[0]) begin
      quiet_read <= quiet[x_addr[0]];
    end
    if (quiet_pending) begin
      x_data <= quiet_read;
    end
  end

  // Each subband keeps a kind of data from block to block and changes it now
  // and then, so that P is driven towards its ceiling, towards a pivot fault
  // and through full-scale updates.
  localparam int KINDS = 7;

  int          kind [0:15];
  logic [23:0] direction [0:15][0:3];
  int          antenna [0:15];

  function automatic logic [11:0] sample(input int low, input int high);
    return 12'(range(low, high));
  endfunction

  function automatic logic [11:0] extreme();
    case (range(0, 5))
      0:       return 12'h800;
      1:       return 12'h7ff;
      2:       return 12'h801;
      3:       return 12'h000;
      4:       return 12'h001;
      default: return 12'hfff;
    endcase
  endfunction

  // a subband's kind, with the direction or antenna that it keeps
  task automatic new_kind(input int sub);
    kind[sub]    = range(0, KINDS - 1);
    antenna[sub] = range(0, 3);
    for (int c = 0; c < 4; c++) begin
      direction[sub][c] = {sample(-127, 127), sample(-127, 127)};
    end
  endtask

  task automatic fill_quiet();
    logic [95:0] word;
    int          scale;

    for (int sub = 0; sub < 16; sub++) begin
      if (chance(8)) begin
        new_kind(sub);
      end

      for (int bin = 0; bin < 16; bin++) begin
        word = '0;
        scale = range(-15, 15);
        for (int c = 0; c < 4; c++) begin
          case (kind[sub])
            // full scale
            0: word[24*c +: 24] = {sample(-2048, 2047), sample(-2048, 2047)};
            // small
            1: word[24*c +: 24] = {sample(-8, 7), sample(-8, 7)};
            // no quiet power
            2: word[24*c +: 24] = '0;
            // one direction, scaled
            3: begin
              word[24*c +: 12]      = 12'(scale * int'(signed'(direction[sub][c][11:0])));
              word[24*c + 12 +: 12] = 12'(scale * int'(signed'(direction[sub][c][23:12])));
            end
            // extreme values
            4: word[24*c +: 24] = {extreme(), extreme()};
            // one antenna
            5: word[24*c +: 24] = (c == antenna[sub]) ? {sample(-2048, 2047), sample(-2048, 2047)} : 24'd0;
            // the same full-scale vector in every bin
            default: word[24*c +: 24] = (bin == 0) ? {sample(-2048, 2047), sample(-2048, 2047)}
                                                   : quiet[{4'(sub), 4'd0}][24*c +: 24];
          endcase
        end
        quiet[{4'(sub), 4'(bin)}] = word;
      end
    end
  endtask

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // A bit that is unknown in the release unit may take any value in the
  // current one, since 6d0ffdc holds the top bit of each diagonal W word at 0
  // where release 1.2 had a register that stays unknown until the subband's
  // first refresh. Every other bit must match, unknowns included, and the
  // cycles with such a bit are counted.
  longint cycle = 0;
  longint unknown_cycles = 0;
  bit     unknown_now;

  task automatic compare(input string port, input logic [271:0] release_value, input logic [271:0] current_value);
    bit differs;

    if (release_value === current_value) begin
      return;
    end
    differs = 1'b0;
    for (int b = 0; b < 272; b++) begin
      if (release_value[b] !== 1'bx && release_value[b] !== current_value[b]) begin
        differs = 1'b1;
      end
    end
    if (differs) begin
      $display("COSIM FAIL cycle %0d port %s: %s %0h, current %0h", cycle, port, base, release_value,
               current_value);
      $error("kribi_sm differs from %s", base);
      $finish;
    end
    unknown_now = 1'b1;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change at the falling edge, after every output of the rising edge
  // has been compared. start is a one-cycle pulse while the unit is
  // initialised and idle, and w_ack a one-cycle pulse while w_req is
  // asserted, after which it waits for w_req to fall. Neither is asserted in
  // reset.
  int     reset_left = 0;
  longint reset_at = -1;
  int     gap = 0;
  int     ack_delay = 0;
  bit     ack_wait_low = 1'b0;
  bit     first_reset = 1'b1;

  // coverage of the run
  int blocks = 0;
  int blocks_cut = 0;
  int resets = 0;
  int writes = 0;
  int pivots = 0;
  int lambda_changes = 0;

  task automatic new_lambda();
    lambda_m = chance(2) ? 4'(range(3, 4)) : 4'(range(3, 10));
    lambda_changes++;
  endtask

  task automatic begin_reset();
    rst_n      = 1'b0;
    reset_left = reset_min + range(0, 63);
    reset_at   = -1;
    resets++;
    if (busy[0] === 1'b1) begin
      blocks_cut++;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_min=%d", reset_min));
    void'($value$plusargs("base=%s", base));
    state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'd1;
    for (int sub = 0; sub < 16; sub++) begin
      new_kind(sub);
    end
    fill_quiet();
    reset_left = reset_min + range(0, 63);
    resets = 1;
    $display("cosim kribi_sm: %s against the current RTL, seed %0d, %0d cycles, resets of %0d cycles or more",
             base, seed, cycles, reset_min);

    forever begin
      @(negedge clk);
      cycle++;

      unknown_now = 1'b0;
      compare("init_done", 272'(init_done[0]), 272'(init_done[1]));
      compare("busy", 272'(busy[0]), 272'(busy[1]));
      compare("x_rd", 272'(x_rd[0]), 272'(x_rd[1]));
      compare("x_addr", 272'(x_addr[0]), 272'(x_addr[1]));
      compare("w_req", 272'(w_req[0]), 272'(w_req[1]));
      compare("w_sub", 272'(w_sub[0]), 272'(w_sub[1]));
      compare("w_data", w_data[0], w_data[1]);
      compare("pivot", 272'(pivot[0]), 272'(pivot[1]));
      if (unknown_now) begin
        unknown_cycles++;
      end

      if (pivot[0] === 1'b1) begin
        pivots++;
      end
      if (w_ack && rst_n) begin
        writes++;
      end

      if (cycle >= cycles) begin
        $display("COSIM PASS kribi_sm: %s and the current RTL agree at every port in %0d cycles (seed %0d): %0d quiet blocks, %0d of them cut by a reset, %0d resets, %0d W writes, %0d pivot pulses, %0d LAMBDA changes, %0d cycles with a bit unknown in the release unit alone",
                 base, cycles, seed, blocks, blocks_cut, resets, writes, pivots, lambda_changes, unknown_cycles);
        $finish;
      end

      start = 1'b0;
      w_ack = 1'b0;

      // reset: its minimum length and more, in mid-block, during the
      // initialisation and at random idle times
      if (!rst_n) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n        = 1'b1;
          ack_wait_low = 1'b0;
          ack_delay    = 0;
          gap          = range(0, 3) == 0 ? 0 : range(1, 400);
          if (first_reset) begin
            first_reset = 1'b0;
          end else if (chance(6)) begin
            reset_at = cycle + range(1, 300);
          end
        end
        continue;
      end
      if (cycle == reset_at || chance(40000)) begin
        begin_reset();
        continue;
      end

      // LAMBDA, as the register gives it, clamped to 3..10. Short memories
      // are favoured, which bring unexcited directions to the ceiling of P
      // within a few blocks.
      if (chance(20000)) begin
        new_lambda();
      end

      // quiet block start, after a gap counted while the unit is idle
      if (busy[0] === 1'b0 && gap > 0) begin
        gap--;
      end else if (busy[0] === 1'b0 && init_done[0] === 1'b1) begin
        fill_quiet();
        start = 1'b1;
        blocks++;
        if (chance(8)) begin
          new_lambda();
        end
        if (chance(10)) begin
          reset_at = cycle + range(1, 7600);
        end
        gap = chance(4) ? range(100, 3000) : range(2, 40);
      end

      // W write acknowledge, mostly after the memory's read and write burst
      if (ack_wait_low) begin
        if (w_req[0] === 1'b0) begin
          ack_wait_low = 1'b0;
        end
      end else if (w_req[0] === 1'b1) begin
        if (ack_delay == 0) begin
          case (range(0, 9))
            0, 1:    ack_delay = range(1, 10);
            2:       ack_delay = range(100, 400);
            default: ack_delay = range(34, 40);
          endcase
        end
        ack_delay--;
        if (ack_delay == 0) begin
          w_ack        = 1'b1;
          ack_wait_low = 1'b1;
        end
      end
    end
  end

endmodule
