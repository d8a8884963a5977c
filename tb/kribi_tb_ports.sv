// ============================================================================
// kribi_tb_ports.sv : protocol checker on every engine's ports
// ============================================================================
// Engine 3 receives bin 1023 as its 256th vector, so its checker alone sees
// the pacing rule and counts the data blocks that break it for all four.
package kribi_tb_ports_pkg;
  int pace_breaks = 0;
endpackage

module kribi_tb_ports (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_start,
  input logic        in_quiet,
  input logic        out_pop,
  input logic        out_valid,
  input logic [3:0]  cfg_lambda,
  input logic [3:0]  cfg_mu,
  input logic [1:0]  cfg_qam,
  input logic        cfg_lms_en,
  input logic        cfg_g_wr,
  input logic [7:0]  cfg_g_addr,
  input logic [31:0] cfg_g_data,
  input logic        sts_g_ack,
  input logic        sts_sub_done,
  input logic        sts_overflow,
  input logic        sts_pivot,
  input logic        sts_sm_late,
  input logic        sts_quiet_busy
);
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Figures
  // ==========================================================================
  localparam int POP_DELAY     = 4;
  localparam int INIT_CYCLES   = 256;
  localparam int ACK_LIMIT     = 64;
  localparam int BLOCK_VECTORS = 256;
  localparam int SUBBANDS      = 16;
  localparam int POP_RUN       = 16;
  localparam int LANE_START    = 24;
  localparam int UPDATE_CYCLES = 6144;
  localparam int NEAR          = 8;
  localparam int CFG_SPACING   = 8;
  localparam int REPORT_LIMIT  = 10;

  // From a random start the engine's reset register can hold 0 for a few
  // cycles before the top's reset reaches it, so checking starts only after
  // a reset of this length.
  localparam int ARM_CYCLES    = 16;

  // SUB_CYCLES at 10 lanes and BLOCK_CYCLES at 3 lanes, the extremes over
  // every size, so that no rule depends on LANES
  localparam int SUB_LEAST     = 48;
  localparam int BLOCK_MOST    = 2560;

  // The top enters reset ahead of the engine, whose rst_n comes through one
  // more register, so the top's inputs may break a rule in the last cycles
  // before the pin falls. A failure is reported only once rst_n has stayed
  // high for HOLD cycles after it.
  localparam int HOLD          = 16;

  // ==========================================================================
  // Failures
  // ==========================================================================
  int    cycle = 0;
  int    live = 0;
  int    low = 0;
  bit    armed = 0;
  int    fault_cycle [$];
  string fault_text [$];
  int    reported = 0;
  string engine_path;
  bit    last_engine = 0;

  initial begin
    engine_path = $sformatf("%m");
    for (int i = 0; i + 9 <= engine_path.len(); i++)
      if (engine_path.substr(i, i + 8) == "u_engine3")
        last_engine = 1;
  end

  function automatic void fault(input string rule);
    fault_cycle.push_back(cycle);
    fault_text.push_back($sformatf("%s, cycle %0d (%0d after the rst_n release, %0.3f ns)", rule, cycle, live,
                                   $realtime));
  endfunction

  function automatic void report(input string text);
    reported++;
    if (reported <= REPORT_LIMIT)
      $error("%s: %s", engine_path, text);
  endfunction

  // events that the rules saw, printed with +port_counts
  int resets = 0, data_blocks = 0, quiet_blocks = 0, abandoned = 0, sub_dones = 0, pop_runs_seen = 0;
  int g_requests = 0, g_acks = 0, busy_rises = 0, pivots = 0, sm_lates = 0, overflows = 0;
  int cfg_changes = 0, pace_broken = 0, unchecked_runs = 0, dropped = 0;

  final begin
    foreach (fault_text[i])
      report(fault_text[i]);
    if (reported > REPORT_LIMIT)
      $error("%s: %0d port rule failures in all", engine_path, reported);
    if ($test$plusargs("port_counts"))
      $display("%s", {$sformatf("port counts %s: resets %0d, data blocks %0d, quiet blocks %0d, abandoned %0d, ",
                                engine_path, resets, data_blocks, quiet_blocks, abandoned),
                      $sformatf("sub_done %0d, pop runs %0d (%0d after a pacing break), G requests %0d, ",
                                sub_dones, pop_runs_seen, unchecked_runs, g_requests),
                      $sformatf("acks %0d, busy rises %0d, pivot %0d, sm_late %0d, overflow %0d, ",
                                g_acks, busy_rises, pivots, sm_lates, overflows),
                      $sformatf("cfg changes %0d, pacing breaks %0d, failures cleared by rst_n %0d",
                                cfg_changes, pace_broken, dropped)});
  end

  // ==========================================================================
  // State
  // ==========================================================================
  // pulses and levels of the cycle before
  logic [4:0]  pulse_last;
  logic        busy_last;
  logic [15:0] busy_recent;
  logic [3:0]  pops;

  // G write request
  bit          g_open;
  bit          g_acked;
  bit          g_late;
  bit          ack_last;
  int          g_since;
  logic [7:0]  g_address;
  logic [31:0] g_word;

  // engine blocks
  bit          in_block;
  bit          block_quiet;
  int          vectors;
  int          start_cycle;
  bit          quiet_seen;
  int          quiet_start_cycle;
  bit          quiet_complete;
  int          quiet_done_cycle;
  int          after_quiet;
  int          eighth_cycle;

  // subbands and pops
  int          data_done [$];
  int          settled;
  int          sub_done_count;
  int          last_data_done;
  int          breaks_before;
  int          pop_run;
  int          pop_runs;

  // configuration
  logic [10:0] cfg_last;
  int          cfg_changed [4];

  task automatic clear();
    pulse_last        = '0;
    busy_last         = 1'b0;
    busy_recent       = '0;
    pops              = '0;
    g_open            = 0;
    g_acked           = 0;
    g_late            = 0;
    ack_last          = 0;
    in_block          = 0;
    quiet_seen        = 0;
    quiet_complete    = 0;
    start_cycle       = -1000;
    quiet_start_cycle = -1000;
    eighth_cycle      = -1000;
    after_quiet       = 0;
    data_done.delete();
    settled           = 0;
    sub_done_count    = 0;
    last_data_done    = -1;
    breaks_before     = kribi_tb_ports_pkg::pace_breaks;
    pop_run           = 0;
    pop_runs          = 0;
    foreach (cfg_changed[f])
      cfg_changed[f] = -1000;
    dropped += fault_cycle.size();
    fault_cycle.delete();
    fault_text.delete();
  endtask

  // subbands that the completed data blocks can have finished by now
  function automatic int sub_done_allowed();
    int allowed;
    int finished;
    allowed = settled;
    foreach (data_done[b]) begin
      finished = (cycle - data_done[b] - LANE_START) / SUB_LEAST;
      if (cycle - data_done[b] - LANE_START < 0)
        finished = 0;
      allowed += (finished > SUBBANDS) ? SUBBANDS : finished;
    end
    return allowed;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin : check
    logic [4:0]  pulse;
    logic [10:0] cfg_now;
    bit          complete;
    cycle++;
    complete = 0;

    low = (rst_n === 1'b0) ? low + 1 : 0;
    if (low == ARM_CYCLES) begin
      armed = 1;
      resets++;
    end
    if (rst_n !== 1'b1) begin
      live = 0;
      clear();
    end else if (armed) begin
      pulse = {sts_g_ack, sts_sub_done, sts_overflow, sts_pivot, sts_sm_late};
      busy_recent = {busy_recent[14:0], sts_quiet_busy};

      // R11 control pins known out of reset
      if ($isunknown({pulse, sts_quiet_busy, out_valid, out_pop, in_valid, cfg_g_wr})
          || (in_valid && $isunknown(in_start)) || (in_valid && in_start && $isunknown(in_quiet)))
        fault("R11 control pin unknown");

      // R1 each sts_ pulse lasts one cycle
      if (live > 0 && (pulse & pulse_last) != '0)
        fault($sformatf("R1 sts_ pulse longer than one cycle (ack, sub_done, overflow, pivot, sm_late = %05b)",
                        pulse & pulse_last));
      pulse_last = pulse;

      // R2 out_valid exactly 4 cycles after out_pop, never otherwise
      if (out_valid !== pops[POP_DELAY - 1])
        fault($sformatf("R2 out_valid %b with out_pop %b four cycles before", out_valid, pops[POP_DELAY - 1]));
      pops = {pops[POP_DELAY - 2:0], out_pop};

      // R3 sts_g_ack only with cfg_g_wr high, once a request
      if (sts_g_ack && !cfg_g_wr)
        fault("R3 sts_g_ack without cfg_g_wr");
      if (sts_g_ack && cfg_g_wr && g_acked)
        fault("R3 second sts_g_ack for one request");

      // T1 cfg_g_wr held with fixed address and data until sts_g_ack,
      // lowered in the cycle after it
      if (ack_last && cfg_g_wr)
        fault("T1 cfg_g_wr still high in the cycle after sts_g_ack");
      if (cfg_g_wr && !g_open) begin
        g_requests++;
        g_open    = 1;
        g_acked   = 0;
        g_late    = 0;
        g_since   = live;
        g_address = cfg_g_addr;
        g_word    = cfg_g_data;
      end else if (cfg_g_wr && (cfg_g_addr !== g_address || cfg_g_data !== g_word)) begin
        fault("T1 cfg_g_addr or cfg_g_data changed while cfg_g_wr is high");
        g_address = cfg_g_addr;
        g_word    = cfg_g_data;
      end else if (!cfg_g_wr && g_open) begin
        if (!g_acked)
          fault("T1 cfg_g_wr fell before sts_g_ack");
        g_open = 0;
      end
      if (sts_g_ack)
        g_acks++;
      if (sts_g_ack && cfg_g_wr)
        g_acked = 1;
      ack_last = sts_g_ack;

      // R4 sts_g_ack within 64 cycles of the request or of the end of the
      // memory initialisation, whichever is later
      if (g_open && !g_acked && !g_late
          && live - ((g_since > INIT_CYCLES) ? g_since : INIT_CYCLES) > ACK_LIMIT) begin
        fault($sformatf("R4 no sts_g_ack within %0d cycles of the request (raised %0d after the release)",
                        ACK_LIMIT, g_since));
        g_late = 1;
      end

      // T2 no quiet block starts while the quiet slot is held
      if (in_valid && in_start && in_quiet && sts_quiet_busy)
        fault("T2 quiet block start while sts_quiet_busy is high");

      // T3 256 vectors complete a block, the next vector starts one, and
      // only a data block is abandoned
      if (in_valid && in_start) begin
        if (in_block && vectors < BLOCK_VECTORS)
          abandoned++;
        if (in_block && vectors < BLOCK_VECTORS && block_quiet)
          fault("T3 quiet block abandoned");
        in_block    = 1;
        block_quiet = in_quiet;
        vectors     = 1;
        start_cycle = cycle;
        if (in_quiet) begin
          quiet_seen        = 1;
          quiet_complete    = 0;
          quiet_start_cycle = cycle;
          after_quiet       = 0;
        end else if (quiet_seen) begin
          after_quiet++;
          if (after_quiet == 8)
            eighth_cycle = cycle;
        end
      end else if (in_valid && in_block) begin
        if (vectors == BLOCK_VECTORS)
          fault("T3 vector after a complete block without in_start");
        else
          vectors++;
        complete = (vectors == BLOCK_VECTORS);
      end
      if (complete) begin
        if (block_quiet) begin
          quiet_blocks++;
          quiet_complete   = 1;
          quiet_done_cycle = cycle;
        end else begin
          if (last_engine && last_data_done >= 0 && cycle - last_data_done < BLOCK_MOST) begin
            kribi_tb_ports_pkg::pace_breaks++;
            pace_broken++;
          end
          last_data_done = cycle;
          data_done.push_back(cycle);
          data_blocks++;
        end
      end

      // R5 sts_sub_done at most 16 a completed data block, the k-th of a
      // block no sooner than 24 + 48 k cycles after its 256th vector
      while (data_done.size() != 0 && cycle - data_done[0] >= LANE_START + SUBBANDS * SUB_LEAST) begin
        settled += SUBBANDS;
        void'(data_done.pop_front());
      end
      if (sts_sub_done) begin
        sub_dones++;
        sub_done_count++;
        if (sub_done_count > sub_done_allowed())
          fault($sformatf("R5 sts_sub_done pulse %0d, %0d allowed by the completed data blocks",
                          sub_done_count, sub_done_allowed()));
      end

      // T4 out_pop in runs of 16 cycles
      if (out_pop) begin
        pop_run++;
        if (pop_run == POP_RUN + 1)
          fault("T4 out_pop run longer than 16 cycles");
      end else begin
        if (pop_run != 0 && pop_run < POP_RUN)
          fault($sformatf("T4 out_pop run of %0d cycles", pop_run));
        pop_run = 0;
      end

      // R6 a subband is popped only after its sts_sub_done, until a data
      // block breaks the pacing rule
      if (out_pop && pop_run == 1) begin
        pop_runs++;
        pop_runs_seen++;
        if (kribi_tb_ports_pkg::pace_breaks != breaks_before)
          unchecked_runs++;
        else if (pop_runs > sub_done_count)
          fault($sformatf("R6 out_pop of subband %0d with %0d sts_sub_done pulses", pop_runs, sub_done_count));
      end

      // R7 sts_quiet_busy rises at a quiet block start and stays high
      // through the block's 256 updates
      if (sts_quiet_busy && !busy_last)
        busy_rises++;
      if (sts_quiet_busy && !busy_last && !(quiet_seen && cycle - quiet_start_cycle <= NEAR))
        fault("R7 sts_quiet_busy rose without a quiet block start");
      if (!sts_quiet_busy && busy_last && !(quiet_complete && cycle - quiet_done_cycle >= UPDATE_CYCLES))
        fault("R7 sts_quiet_busy fell before the quiet block's updates were done");
      busy_last = sts_quiet_busy;

      // R8 sts_pivot only while the quiet slot is held
      pivots += int'(sts_pivot);
      sm_lates += int'(sts_sm_late);
      overflows += int'(sts_overflow);
      if (sts_pivot && busy_recent[4:0] == '0)
        fault("R8 sts_pivot with the quiet slot free");

      // R9 sts_sm_late only at the 8th block start after a quiet block,
      // with the quiet slot held
      if (sts_sm_late && !(cycle - eighth_cycle >= 1 && cycle - eighth_cycle <= NEAR
                           && busy_recent[NEAR:0] != '0))
        fault("R9 sts_sm_late away from the 8th block start after a held quiet block");

      // R10 sts_overflow only at a block start, with the quiet slot held
      if (sts_overflow && !(cycle - start_cycle >= 1 && cycle - start_cycle <= NEAR
                            && busy_recent[NEAR:0] != '0))
        fault("R10 sts_overflow away from a block start with the quiet slot held");

      // T5 cfg_lambda within 3 to 10, and each cfg_ field quasi-static
      if (cfg_lambda < 4'd3 || cfg_lambda > 4'd10)
        fault($sformatf("T5 cfg_lambda %0d outside 3 to 10", cfg_lambda));
      cfg_now = {cfg_lambda, cfg_mu, cfg_qam, cfg_lms_en};
      if (live > 0) begin
        if (cfg_now[10:7] != cfg_last[10:7]) begin
          if (cycle - cfg_changed[0] < CFG_SPACING)
            fault("T5 cfg_lambda changed twice within 8 cycles");
          cfg_changed[0] = cycle;
          cfg_changes++;
        end
        if (cfg_now[6:3] != cfg_last[6:3]) begin
          if (cycle - cfg_changed[1] < CFG_SPACING)
            fault("T5 cfg_mu changed twice within 8 cycles");
          cfg_changed[1] = cycle;
          cfg_changes++;
        end
        if (cfg_now[2:1] != cfg_last[2:1]) begin
          if (cycle - cfg_changed[2] < CFG_SPACING)
            fault("T5 cfg_qam changed twice within 8 cycles");
          cfg_changed[2] = cycle;
          cfg_changes++;
        end
        if (cfg_now[0] != cfg_last[0]) begin
          if (cycle - cfg_changed[3] < CFG_SPACING)
            fault("T5 cfg_lms_en changed twice within 8 cycles");
          cfg_changed[3] = cycle;
          cfg_changes++;
        end
      end
      cfg_last = cfg_now;

      // failures that rst_n did not follow within HOLD cycles
      while (fault_cycle.size() != 0 && cycle - fault_cycle[0] >= HOLD) begin
        report(fault_text[0]);
        void'(fault_cycle.pop_front());
        void'(fault_text.pop_front());
      end
      live++;
    end
  end

endmodule

bind kribi_engine kribi_tb_ports u_ports (.*);
