// ============================================================================
// kribi_port_edges_tb.sv : port-to-engine delays and register edges
// ============================================================================
module kribi_port_edges_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kribi_pkg::LANES;
  import kribi_pkg::SUB_CYCLES;
  import kribi_pkg::BLOCK_CYCLES;

  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] QUIET  = 12'h008;
  localparam logic [11:0] LAMBDA = 12'h00C;
  localparam logic [11:0] MU     = 12'h010;
  localparam logic [11:0] GAIN_0 = 12'h020;
  localparam logic [11:0] G_ADDR = 12'h050;
  localparam logic [11:0] G_DATA = 12'h054;

  // ==========================================================================
  // Stated figures
  // ==========================================================================
  // index 0 for engines 0 and 1, index 1 for engines 2 and 3
  localparam int IN_PINS [2]      = '{6, 8};    // Interface Specification 5.3, in_* to pins
  localparam int CFG_PINS [2]     = '{2, 4};    // Interface Specification 5.3, write to cfg_ pins
  localparam int G_WR_PINS [2]    = '{3, 5};    // Interface Specification 5.3, G_DATA to cfg_g_wr
  localparam int GAIN_FIRST       = 1;          // Interface Specification 5.3, GAIN_s from P + 1
  localparam int LANE_CFG_LAST    = 4;          // Interface Specification 5.3, lms_en, qam, MU by t + 4
  localparam int LAMBDA_LAST      = 6;          // Interface Specification 5.3, LAMBDA by t + 6
  localparam int LANE_START [2]   = '{30, 32};  // Interface Specification 5.3, s = t + 30 or t + 32
  localparam int SEQ_LAST         = 0;          // Interface Specification 5.1, QUIET or seq_en by t
  localparam int G_WRITES         = 1;          // Interface Specification 4.4, cut-short write done once
  localparam int ACK_TO_ACCESS    = 1;          // Interface Specification 4.1, next access after the ack
  localparam int G_PORT_WAIT      = 40;         // Interface Specification 5.2, wait for the G port
  localparam int HRESETN_CYCLES   = 8;          // Kribi-IRC Specification 6, hresetn minimum

  // G port taken within cfg_g_wr delay, one pin register cycle and the wait
  localparam int G_PORT_BOUND [2] = '{G_WR_PINS[0] + 1 + G_PORT_WAIT, G_WR_PINS[1] + 1 + G_PORT_WAIT};

  int stated_shift = 0;
  int bound_shift  = 0;
  logic [31:0] word_xor = '0;

  function automatic int stated(input int figure);
    return figure + stated_shift;
  endfunction

  function automatic int side(input int engine);
    return engine / 2;
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_start = 1'b0;
  logic [95:0] in_data = '0;
  logic        out_valid;
  logic        out_start;
  logic [95:0] out_data;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [8:0]  scan_out;

  always #0.37035 clk = ~clk;
  always #1.25 hclk = ~hclk;

  kribi dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_data  (out_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  kribi_tb_ahb u_master (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (hsel),
    .haddr   (haddr),
    .htrans  (htrans),
    .hwrite  (hwrite),
    .hsize   (hsize),
    .hwdata  (hwdata),
    .hready  (hreadyout),
    .hrdata  (hrdata),
    .hresp   (hresp)
  );

  // Stimulus changes this long after a clock edge.
  localparam real    SKEW    = 0.1;
  localparam longint SKEW_PS = 100;

  int faults = 0;

  function automatic void fail(input string text);
    faults++;
    $display("FAIL: %s", text);
  endfunction

  // ==========================================================================
  // Engine probes
  // ==========================================================================
  logic [3:0]  pin_valid;
  logic [3:0]  pin_start;
  logic [3:0]  pin_quiet;
  logic [95:0] pin_data [4];
  logic [95:0] pin_data_q [4];
  logic [3:0]  pin_lambda [4];
  logic [3:0]  pin_mu [4];
  logic [1:0]  pin_qam [4];
  logic [3:0]  pin_lms_en;
  logic [3:0]  pin_g_wr;
  logic [7:0]  pin_g_addr [4];
  logic [31:0] pin_g_data [4];
  logic [3:0]  data_take;
  logic [3:0]  take_mu [4];
  logic [1:0]  take_qam [4];
  logic [3:0]  take_lms_en;
  logic [3:0]  sm_accept;
  logic [2:0]  lambda_code [4];
  logic [3:0]  lane_first_issue;
  logic [3:0]  lanes_busy;
  logic [3:0]  lanes_waiting;
  logic [3:0]  gwr_go;
  logic [3:0]  g_port_blocked;
  logic [3:0]  rebase_running;
  logic [3:0]  g_cmd_we;
  logic [7:0]  g_cmd_addr [4];
  logic [31:0] g_cmd_wdata [4];
  logic [3:0]  stage_subband [4];
  logic [3:0]  engine_quiet_busy;

`define KRIBI_ENGINE_PROBES(E) \
  assign pin_valid[E]         = dut.u_engine``E.in_valid; \
  assign pin_start[E]         = dut.u_engine``E.in_start; \
  assign pin_quiet[E]         = dut.u_engine``E.in_quiet; \
  assign pin_data[E]          = dut.u_engine``E.in_data; \
  assign pin_data_q[E]        = dut.u_engine``E.in_data_q; \
  assign pin_lambda[E]        = dut.u_engine``E.cfg_lambda; \
  assign pin_mu[E]            = dut.u_engine``E.cfg_mu; \
  assign pin_qam[E]           = dut.u_engine``E.cfg_qam; \
  assign pin_lms_en[E]        = dut.u_engine``E.cfg_lms_en; \
  assign pin_g_wr[E]          = dut.u_engine``E.cfg_g_wr; \
  assign pin_g_addr[E]        = dut.u_engine``E.cfg_g_addr; \
  assign pin_g_data[E]        = dut.u_engine``E.cfg_g_data; \
  assign data_take[E]         = dut.u_engine``E.data_take; \
  assign take_mu[E]           = dut.u_engine``E.take_mu; \
  assign take_qam[E]          = dut.u_engine``E.take_qam; \
  assign take_lms_en[E]       = dut.u_engine``E.take_lms_en; \
  assign sm_accept[E]         = dut.u_engine``E.u_sm.accept; \
  assign lambda_code[E]       = dut.u_engine``E.u_sm.lambda_code; \
  assign lane_first_issue[E]  = dut.u_engine``E.u_lanes.blk_start; \
  assign lanes_busy[E]        = dut.u_engine``E.u_lanes.blk_busy; \
  assign lanes_waiting[E]     = dut.u_engine``E.u_ctrl.wait_valid; \
  assign gwr_go[E]            = dut.u_engine``E.u_lanes.u_coef.gwr_go; \
  assign g_port_blocked[E]    = dut.u_engine``E.u_lanes.u_coef.wb_go \
                                || dut.u_engine``E.u_lanes.u_coef.g_fetch_go \
                                || dut.u_engine``E.u_lanes.u_coef.rb_g_req \
                                || dut.u_engine``E.u_lanes.u_coef.patch_valid; \
  assign rebase_running[E]    = dut.u_engine``E.u_lanes.u_coef.rb_g_hold != 16'd0; \
  assign g_cmd_we[E]          = dut.u_engine``E.u_lanes.u_coef.g_cmd_we; \
  assign g_cmd_addr[E]        = dut.u_engine``E.u_lanes.u_coef.g_cmd_addr; \
  assign g_cmd_wdata[E]       = dut.u_engine``E.u_lanes.u_coef.g_cmd_wdata; \
  assign stage_subband[E]     = dut.u_engine``E.u_lanes.stage_group[5:2]; \
  assign engine_quiet_busy[E] = dut.u_engine``E.u_ctrl.quiet_busy;

  `KRIBI_ENGINE_PROBES(0)
  `KRIBI_ENGINE_PROBES(1)
  `KRIBI_ENGINE_PROBES(2)
  `KRIBI_ENGINE_PROBES(3)

  function automatic logic [31:0] g_memory(input int engine, input logic [7:0] word);
    case (engine)
      0:       return dut.u_engine0.u_lanes.u_coef.u_g_ram.u_ram.mem[word];
      1:       return dut.u_engine1.u_lanes.u_coef.u_g_ram.u_ram.mem[word];
      2:       return dut.u_engine2.u_lanes.u_coef.u_g_ram.u_ram.mem[word];
      default: return dut.u_engine3.u_lanes.u_coef.u_g_ram.u_ram.mem[word];
    endcase
  endfunction

  // ==========================================================================
  // Clock arithmetic
  // ==========================================================================
  // Cycle c of clk begins at its posedge and ends at the next. Times are in ps.
  int     cycle = 0;
  longint clk_ref_ps;
  int     clk_ref_cycle;
  longint clk_period_ps;
  longint hclk_ref_ps;
  longint hclk_period_ps;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic longint edge_ps(input int at);
    return clk_ref_ps + longint'(at - clk_ref_cycle) * clk_period_ps;
  endfunction

  // the cycle in progress at a time
  function automatic int cycle_at(input longint ps);
    return clk_ref_cycle + int'((ps - clk_ref_ps) / clk_period_ps);
  endfunction

  function automatic longint hclk_edge_after(input longint ps);
    longint count;
    count = (ps - hclk_ref_ps + hclk_period_ps - 1) / hclk_period_ps;
    return hclk_ref_ps + count * hclk_period_ps;
  endfunction

  // A transfer whose address phase is driven after the hclk edge at launch
  // raises acc_req at the second edge after it. The first clk edge after that
  // takes it into the synchronizer, and the access is performed two cycles
  // later, with the bus idle and no G write held.
  function automatic int access_cycle_of(input longint launch);
    return cycle_at(launch + 2 * hclk_period_ps) + 3;
  endfunction

  task automatic measure_clocks();
    longint first;
    @(posedge clk);
    first = now_ps();
    @(posedge clk);
    #SKEW;
    clk_period_ps = now_ps() - SKEW_PS - first;
    clk_ref_ps    = now_ps() - SKEW_PS;
    clk_ref_cycle = cycle;
    @(posedge hclk);
    first = now_ps();
    @(posedge hclk);
    hclk_period_ps = now_ps() - first;
    hclk_ref_ps    = now_ps();
  endtask

  // ==========================================================================
  // Input stream
  // ==========================================================================
  // Vectors are planned for future cycles and driven from the plan. Stream 0
  // carries a tag that names the vector, or stream s + 1 while GAIN_s is under
  // test, in which case stream s carries GAIN_INPUT (I 400, Q -300). The unit
  // gain keeps it, and gQ = 1024 turns it into GAIN_TURN (I 300, Q 400).
  localparam logic [23:0] GAIN_INPUT = {12'hED4, 12'd400};
  localparam logic [23:0] GAIN_TURN  = {12'd400, 12'd300};

  logic [97:0] plan [int];
  int          tag_count = 0;
  int          tag_cycle [int];
  logic [95:0] tag_data [int];
  logic [3:0]  tag_compare [int];
  int          tag_of [int][int];
  bit          block_quiet [int];
  int          block_count = 0;
  int          engine_blocks [4][$];
  int          gain_stream = -1;

  always @(posedge clk) begin
    #SKEW;
    if (plan.exists(cycle)) begin
      {in_start, in_valid, in_data} = plan[cycle];
      plan.delete(cycle);
    end else begin
      in_valid = 1'b0;
      in_start = 1'b0;
    end
  end

  function automatic int tag_stream();
    return (gain_stream < 0) ? 0 : (gain_stream + 1) % 4;
  endfunction

  function automatic int new_block(input bit quiet);
    block_quiet[block_count] = quiet;
    return block_count++;
  endfunction

  function automatic void plan_bin(input int block, input int bin, input int at);
    logic [95:0] vector;
    int          tag;
    if (at <= cycle || plan.exists(at)) begin
      fail($sformatf("bin %0d of block %0d planned for cycle %0d at cycle %0d", bin, block, at, cycle));
      return;
    end
    tag = ++tag_count;
    for (int s = 0; s < 4; s++)
      vector[24*s +: 24] = 24'($urandom);
    vector[24*tag_stream() +: 24] = 24'(tag);
    if (gain_stream >= 0)
      vector[24*gain_stream +: 24] = GAIN_INPUT;
    tag_cycle[tag]   = at;
    tag_data[tag]    = vector;
    tag_compare[tag] = (gain_stream < 0) ? 4'hF : ~(4'b0001 << gain_stream);
    tag_of[block][bin] = tag;
    for (int e = 0; e < 4; e++)
      if (bin == 16 * e)
        engine_blocks[e].push_back(block);
    plan[at] = {bin == 0, 1'b1, vector};
  endfunction

  function automatic void plan_bins(input int block, input int first, input int last, input int at);
    for (int bin = first; bin <= last; bin++)
      plan_bin(block, bin, at + bin - first);
  endfunction

  function automatic int last_planned();
    int last;
    last = cycle;
    foreach (plan[at])
      if (at > last)
        last = at;
    return last;
  endfunction

  task automatic to_cycle(input int at);
    while (cycle < at)
      @(posedge clk);
    #SKEW;
  endtask

  // ==========================================================================
  // Register transfers
  // ==========================================================================
  int          access_at [$];
  bit          access_write [$];
  logic [9:0]  access_word [$];
  int          last_write [logic [9:0]];

  logic [3:0]  ctrl_value   = 4'b0010;
  logic [2:0]  quiet_value  = 3'd0;
  logic [3:0]  lambda_value = 4'd5;
  logic [3:0]  mu_value     = 4'd6;

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int outcome;
    @(posedge hclk);
    u_master.write(address, data, outcome);
    if (outcome != 0)
      fail($sformatf("write of %08h to %03h ended with outcome %0d", data, address, outcome));
  endtask

  // the handshake has settled on both sides
  task automatic bus_idle();
    do
      @(posedge hclk);
    while (!(hreadyout === 1'b1 && dut.acc_req === 1'b0 && dut.u_ahb.ack === 1'b0 && dut.acc_ack === 1'b0
             && dut.u_regs.req === 1'b0 && dut.u_regs.g_busy === 1'b0 && hresetn === 1'b1));
  endtask

  // first access of a word performed after a cycle
  task automatic access_of(input logic [11:0] address, input int after, output int at);
    int waited;
    waited = 0;
    at = -1;
    while (at < 0) begin
      foreach (access_at[n])
        if (at < 0 && access_at[n] > after && access_word[n] == address[11:2])
          at = access_at[n];
      if (at < 0) begin
        @(negedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no access to %03h after cycle %0d", address, after));
          return;
        end
      end
    end
  endtask

  // A write launched after the hclk edge at launch, in its own thread.
  bit launch_done;
  int launch_outcome;
  int launch_cycle;

  task automatic launch_write(input longint launch, input logic [11:0] address, input logic [31:0] data);
    while (now_ps() < launch)
      @(posedge hclk);
    if (now_ps() != launch)
      fail($sformatf("write to %03h launched at %0d ps, %0d ps planned", address, now_ps(), launch));
    launch_done  = 1'b0;
    launch_cycle = cycle;
    fork
      begin
        int outcome;
        u_master.write(address, data, outcome);
        launch_outcome = outcome;
        launch_done    = 1'b1;
      end
    join_none
  endtask

  // The first launch edge whose access cycle comes at least lead cycles
  // ahead, with the bus idle.
  task automatic choose_launch(input int lead, output longint launch, output int predicted);
    bus_idle();
    launch = hclk_edge_after(now_ps() + 1);
    while (access_cycle_of(launch) < cycle + lead)
      launch += hclk_period_ps;
    predicted = access_cycle_of(launch);
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  bit monitor_on = 0;

  // in_* to the engine pins
  int in_least [4]      = '{9999, 9999, 9999, 9999};
  int in_most [4]       = '{-1, -1, -1, -1};
  int engine_block [4]  = '{-1, -1, -1, -1};
  int engine_vector [4];

  // register writes to the cfg_ pins: rows CTRL, MU, LAMBDA, G_ADDR, G_DATA
  // and G_DATA to cfg_g_wr
  localparam int CFG_ROWS = 6;
  localparam logic [9:0] CFG_WORDS [CFG_ROWS] = '{10'h001, 10'h004, 10'h003, 10'h014, 10'h015, 10'h015};
  int cfg_least [CFG_ROWS][4];
  int cfg_most [CFG_ROWS][4];
  logic [3:0]  last_lambda [4];
  logic [3:0]  last_mu [4];
  logic [2:0]  last_ctrl [4];
  logic [7:0]  last_g_addr [4];
  logic [31:0] last_g_data [4];
  logic [3:0]  last_g_wr;

  // samples of the engines
  int          take_at [4][$];
  logic [6:0]  take_value [4][$];
  int          accept_at [4][$];
  logic [3:0]  accept_value [4][$];
  int          lane_start_at [4][$];
  bit          take_pending [4];
  bit          accept_pending [4];

  // block starts at the sequencer, by the cycle of bin 0
  int          seq_start_t [$];
  bit          seq_start_enable [$];
  logic [2:0]  seq_start_phase [$];
  bit          seq_start_pending [$];
  bit          seq_start_held [$];
  int          seq_sample = -1;
  bit          seq_held;

  // G port
  localparam int STRETCH_LEAST  = 12;
  localparam int STRETCH_WINDOW = 600;
  localparam int AIM_WAIT       = 2 * SUB_CYCLES + 40;
  int          go_at [4][$];
  int          g_ack_at [$];
  int          stretch_at [4][$];
  int          stretch_length [4][$];
  int          run_first [4] = '{-9, -9, -9, -9};
  int          run_last [4] = '{-9, -9, -9, -9};
  int          g_data_writes [4] = '{0, 0, 0, 0};

  // GAIN_s observations at the engines' pin registers
  bit          gain_watch = 0;
  int          gain_first_tag;
  int          gain_last_tag [4];
  int          gain_seen_engine [$];
  int          gain_seen_cycle [$];
  logic [23:0] gain_seen_value [$];

  function automatic string cfg_name(input int row);
    case (row)
      0:       return "CTRL to cfg_ pins";
      1:       return "MU to cfg_ pins";
      2:       return "LAMBDA to cfg_ pins";
      3:       return "G_ADDR to cfg_ pins";
      4:       return "G_DATA to cfg_ pins";
      default: return "G_DATA to cfg_g_wr";
    endcase
  endfunction

  task automatic cfg_delay(input int row, input int engine);
    int delay;
    if (!last_write.exists(CFG_WORDS[row])) begin
      fail($sformatf("%s pins of engine %0d changed with no write", cfg_name(row), engine));
      return;
    end
    delay = cycle - last_write[CFG_WORDS[row]];
    if (delay < cfg_least[row][engine])
      cfg_least[row][engine] = delay;
    if (delay > cfg_most[row][engine])
      cfg_most[row][engine] = delay;
  endtask

  task automatic take_cfg_snapshot();
    for (int e = 0; e < 4; e++) begin
      last_lambda[e] = pin_lambda[e];
      last_mu[e]     = pin_mu[e];
      last_ctrl[e]   = {pin_qam[e], pin_lms_en[e]};
      last_g_addr[e] = pin_g_addr[e];
      last_g_data[e] = pin_g_data[e];
      last_g_wr[e]   = pin_g_wr[e];
    end
  endtask

  always @(negedge clk) begin
    if (monitor_on) begin

      // accesses
      if (dut.u_regs.perform === 1'b1) begin
        access_at.push_back(cycle);
        access_write.push_back(dut.u_regs.acc_write);
        access_word.push_back(dut.u_regs.word);
        if (dut.u_regs.acc_write === 1'b1) begin
          last_write[dut.u_regs.word] = cycle;
          if (dut.u_regs.word == 10'h015)
            g_data_writes[dut.u_regs.g_engine]++;
        end
      end
      if (dut.u_regs.g_ack === 1'b1 && dut.u_regs.g_busy === 1'b1)
        g_ack_at.push_back(cycle);

      // cfg_ pins
      for (int e = 0; e < 4; e++) begin
        if (pin_lambda[e] !== last_lambda[e])
          cfg_delay(2, e);
        if (pin_mu[e] !== last_mu[e])
          cfg_delay(1, e);
        if ({pin_qam[e], pin_lms_en[e]} !== last_ctrl[e])
          cfg_delay(0, e);
        if (pin_g_addr[e] !== last_g_addr[e])
          cfg_delay(3, e);
        if (pin_g_data[e] !== last_g_data[e])
          cfg_delay(4, e);
        if (pin_g_wr[e] === 1'b1 && last_g_wr[e] === 1'b0)
          cfg_delay(5, e);
      end
      take_cfg_snapshot();

      // in_* pins
      for (int e = 0; e < 4; e++) begin
        if (pin_valid[e] === 1'b1) begin
          int bin;
          int tag;
          int delay;
          if (pin_start[e] === 1'b1) begin
            if (engine_blocks[e].size() == 0) begin
              fail($sformatf("engine %0d: block start at its pins in cycle %0d with none sent", e, cycle));
              engine_block[e] = -1;
            end else begin
              engine_block[e] = engine_blocks[e].pop_front();
              if (pin_quiet[e] !== block_quiet[engine_block[e]])
                fail($sformatf("engine %0d: in_quiet %b at the start of block %0d", e, pin_quiet[e],
                               engine_block[e]));
            end
            engine_vector[e] = 0;
          end
          if (engine_block[e] >= 0) begin
            bin = 64 * (engine_vector[e] / 16) + 16 * e + engine_vector[e] % 16;
            if (!tag_of[engine_block[e]].exists(bin)) begin
              fail($sformatf("engine %0d: vector %0d of block %0d at its pins, bin %0d not sent", e,
                             engine_vector[e], engine_block[e], bin));
            end else begin
              tag   = tag_of[engine_block[e]][bin];
              delay = cycle - tag_cycle[tag];
              if (delay < in_least[e])
                in_least[e] = delay;
              if (delay > in_most[e])
                in_most[e] = delay;
              for (int s = 0; s < 4; s++)
                if (tag_compare[tag][s] && pin_data[e][24*s +: 24] !== tag_data[tag][24*s +: 24])
                  fail($sformatf("engine %0d: bin %0d of block %0d stream %0d is %06h at its pins, %06h sent",
                                 e, bin, engine_block[e], s, pin_data[e][24*s +: 24],
                                 tag_data[tag][24*s +: 24]));
              if (pin_start[e] !== (engine_vector[e] == 0))
                fail($sformatf("engine %0d: in_start %b with bin %0d", e, pin_start[e], bin));
            end
            engine_vector[e]++;
          end
        end
      end

      // lane configuration and LAMBDA, one cycle after the sample
      for (int e = 0; e < 4; e++) begin
        if (take_pending[e]) begin
          take_at[e].push_back(cycle - 1);
          take_value[e].push_back({take_mu[e], take_qam[e], take_lms_en[e]});
        end
        if (accept_pending[e]) begin
          accept_at[e].push_back(cycle - 1);
          accept_value[e].push_back(4'(lambda_code[e]) + 4'd3);
        end
        take_pending[e]   = (data_take[e] === 1'b1);
        accept_pending[e] = (sm_accept[e] === 1'b1);
        if (lane_first_issue[e] === 1'b1)
          lane_start_at[e].push_back(cycle + 1);
      end

      // sequencer, one cycle after each block start
      if (seq_sample >= 0) begin
        seq_start_t.push_back(seq_sample);
        seq_start_enable.push_back(dut.u_dist.u_quiet_seq.seq_en_active);
        seq_start_phase.push_back(dut.u_dist.u_quiet_seq.phase_active);
        seq_start_pending.push_back(dut.u_dist.phase_pending);
        seq_start_held.push_back(seq_held);
        seq_sample = -1;
      end
      if (dut.u_dist.block_start === 1'b1) begin
        seq_sample = cycle - 1;
        seq_held   = dut.u_dist.quiet_busy;
      end

      // G port
      // Stretches in which a G write would wait, joined across a single
      // free cycle, which a waiting write takes.
      for (int e = 0; e < 4; e++) begin
        if (gwr_go[e] === 1'b1)
          go_at[e].push_back(cycle);
        if (g_port_blocked[e] === 1'b1) begin
          if (cycle > run_last[e] + 2) begin
            if (run_last[e] - run_first[e] + 1 >= STRETCH_LEAST) begin
              stretch_at[e].push_back(run_first[e]);
              stretch_length[e].push_back(run_last[e] - run_first[e] + 1);
            end
            run_first[e] = cycle;
          end
          run_last[e] = cycle;
        end
      end

      // pin registers under a GAIN_s test
      if (gain_watch)
        for (int e = 0; e < 4; e++) begin
          int tag;
          tag = int'(pin_data_q[e][24*tag_stream() +: 24]);
          if (tag != gain_last_tag[e] && tag > gain_first_tag && tag <= tag_count) begin
            gain_seen_engine.push_back(e);
            gain_seen_cycle.push_back(tag_cycle[tag]);
            gain_seen_value.push_back(pin_data_q[e][24*gain_stream +: 24]);
          end
          gain_last_tag[e] = tag;
        end
    end
  end

  // G port command of every G write one cycle after gwr_go, and the memory
  // word one cycle later
  bit [3:0]    command_due = '0;
  bit [3:0]    memory_due = '0;
  logic [7:0]  command_word [4];
  logic [31:0] command_data [4];

  always @(negedge clk)
    if (monitor_on)
      for (int e = 0; e < 4; e++) begin
        if (memory_due[e] && g_memory(e, command_word[e]) !== (command_data[e] ^ word_xor))
          fail($sformatf("engine %0d: G word %02h holds %08h after the G write of %08h", e, command_word[e],
                         g_memory(e, command_word[e]), command_data[e]));
        memory_due[e] = command_due[e];
        if (command_due[e]) begin
          if (g_cmd_we[e] !== 1'b1 || g_cmd_addr[e] !== pin_g_addr[e]
              || g_cmd_wdata[e] !== (pin_g_data[e] ^ word_xor))
            fail($sformatf("engine %0d: G port command we %b, word %02h, data %08h, pins %02h %08h", e,
                           g_cmd_we[e], g_cmd_addr[e], g_cmd_wdata[e], pin_g_addr[e], pin_g_data[e]));
          command_word[e] = g_cmd_addr[e];
          command_data[e] = g_cmd_wdata[e];
        end
        command_due[e] = (gwr_go[e] === 1'b1);
      end

  // ==========================================================================
  // Results
  // ==========================================================================
  string row_figure [$];
  int    row_engine [$];
  string row_measured [$];
  int    row_stated [$];
  bit    row_pass [$];

  function automatic string signed_text(input int value);
    return (value < 0) ? $sformatf("- %0d", -value) : $sformatf("+ %0d", value);
  endfunction

  function automatic string left(input string text, input int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic string right(input string text, input int width);
    while (text.len() < width)
      text = {" ", text};
    return text;
  endfunction

  function automatic void result(input string figure, input int engine, input string measured,
                                 input int stated_value, input bit pass);
    row_figure.push_back(figure);
    row_engine.push_back(engine);
    row_measured.push_back(measured);
    row_stated.push_back(stated_value);
    row_pass.push_back(pass);
    if (!pass)
      fail($sformatf("%s%s: measured %s, stated %0d", figure,
                     (engine < 0) ? "" : $sformatf(", engine %0d", engine), measured, stated_value));
  endfunction

  function automatic void range_result(input string figure, input int engine, input int least, input int most,
                                       input int stated_value);
    string text;
    if (most < 0)
      text = "none";
    else if (least == most)
      text = $sformatf("%0d", least);
    else
      text = $sformatf("%0d..%0d", least, most);
    result(figure, engine, text, stated_value, most >= 0 && least == stated_value && most == stated_value);
  endfunction

  // Applies at the stated last cycle and not one cycle later.
  bit    applied_flag [string];

  function automatic void boundary_result(input string figure, input string key, input int engine,
                                          input int last);
    string at;
    string after;
    string text;
    at    = $sformatf("%s/%0d/%0d", key, engine, last);
    after = $sformatf("%s/%0d/%0d", key, engine, last + 1);
    if (!applied_flag.exists(at) || !applied_flag.exists(after))
      text = "not reached";
    else if (applied_flag[at] && !applied_flag[after])
      text = $sformatf("%0d", last);
    else if (applied_flag[at])
      text = $sformatf(">= %0d", last + 1);
    else if (!applied_flag[after])
      text = $sformatf("<= %0d", last - 1);
    else
      text = "inconsistent";
    result(figure, engine, text, last, text == $sformatf("%0d", last));
  endfunction

  function automatic void applied(input string key, input int engine, input int offset, input bit flag);
    string name;
    name = $sformatf("%s/%0d/%0d", key, engine, offset);
    if (applied_flag.exists(name) && applied_flag[name] != flag)
      fail($sformatf("%s at engine %0d, offset %0d: applied and not applied in two runs", key, engine, offset));
    applied_flag[name] = flag;
  endfunction

  // ==========================================================================
  // Register writes to the cfg_ pins
  // ==========================================================================
  task automatic cfg_writes();
    mu_value = 4'd9;
    write(MU, 32'(mu_value));
    lambda_value = 4'd8;
    write(LAMBDA, 32'(lambda_value));
    ctrl_value = 4'b0110;
    write(CTRL, 32'(ctrl_value));
    for (int e = 0; e < 4; e++) begin
      write(G_ADDR, 32'(256 * e + 16 * e + 3));
      write(G_DATA, 32'h0123_0000 + 32'(e));
    end
    ctrl_value = 4'b0010;
    write(CTRL, 32'(ctrl_value));
    mu_value = 4'd6;
    write(MU, 32'(mu_value));
    lambda_value = 4'd5;
    write(LAMBDA, 32'(lambda_value));
  endtask

  // ==========================================================================
  // QUIET and CTRL.seq_en against a block start
  // ==========================================================================
  // Bin 0 of block A is driven in cycle t = P - offset, where P is the write's
  // access cycle, and block B starts 120 cycles later. Both are short data
  // blocks, abandoned by the next start.
  localparam int SHORT_BINS = 70;

  task automatic seq_case(input logic [11:0] address, input logic [3:0] value, input int offset);
    longint launch;
    int     predicted;
    int     access;
    int     t;
    int     block;
    int     first;
    int     second;
    bit     at_first;
    string  key;

    key = (address == CTRL) ? "seq_en" : "QUIET";
    choose_launch(offset + 4, launch, predicted);
    t = predicted - offset;
    block = new_block(1'b0);
    plan_bins(block, 0, SHORT_BINS - 1, t);
    block = new_block(1'b0);
    plan_bins(block, 0, SHORT_BINS - 1, t + 120);
    launch_write(launch, address, 32'(value));
    wait (launch_done);
    access_of(address, launch_cycle, access);
    if (address == CTRL)
      ctrl_value = value;
    else
      quiet_value = value[2:0];
    to_cycle(last_planned() + 4);

    first  = -1;
    second = -1;
    foreach (seq_start_t[n]) begin
      if (seq_start_t[n] == t)
        first = n;
      if (seq_start_t[n] == t + 120)
        second = n;
    end
    if (first < 0 || second < 0) begin
      fail($sformatf("%s write in cycle %0d: block starts in cycles %0d and %0d not seen", key, access, t,
                     t + 120));
      return;
    end
    if (seq_start_held[first] || seq_start_held[second])
      fail($sformatf("%s write in cycle %0d: a quiet slot was held at a block start", key, access));

    at_first = seq_start_enable[first] == ctrl_value[0] && seq_start_phase[first] == quiet_value;
    if (seq_start_enable[second] != ctrl_value[0] || seq_start_phase[second] != quiet_value)
      fail($sformatf("%s write in cycle %0d: not active after the next start", key, access));
    if (seq_start_pending[first] == at_first)
      fail($sformatf("%s write in cycle %0d: phase_pending %b after the start in cycle %0d", key, access,
                     seq_start_pending[first], t));
    if (seq_start_pending[second])
      fail($sformatf("%s write in cycle %0d: phase_pending still high after the next start", key, access));
    applied(key, -1, access - t, at_first);
  endtask

  task automatic seq_cases();
    int number;
    int block;

    // QUIET with the sequencer off
    for (int round = 0; round < 2; round++)
      for (int offset = stated(SEQ_LAST); offset <= stated(SEQ_LAST) + 1; offset++)
        seq_case(QUIET, 4'((quiet_value + 3) % 8), offset);

    // The phase is set four blocks after the first seq_en case, so that no
    // block started while the sequencer is on is quiet.
    number = dut.u_dist.block_number;
    quiet_value = 3'((number + 4) % 8);
    write(QUIET, 32'(quiet_value));
    block = new_block(1'b0);
    plan_bins(block, 0, SHORT_BINS - 1, cycle + 4);
    to_cycle(cycle + SHORT_BINS + 10);

    seq_case(CTRL, 4'b0011, stated(SEQ_LAST));
    seq_case(CTRL, 4'b0010, stated(SEQ_LAST) + 1);
    seq_case(CTRL, 4'b0011, stated(SEQ_LAST) + 1);
    seq_case(CTRL, 4'b0010, stated(SEQ_LAST));
  endtask

  // ==========================================================================
  // GAIN_s against the vectors
  // ==========================================================================
  // Back-to-back vectors of a short block run through the access cycle P.
  // Each engine's pin register must show the old gain for the vectors driven
  // up to P and the new one from P + 1, from P - 8 to P + 8.
  localparam int GAIN_SPAN = 8;

  int gain_first_new [4][4][$];

  task automatic gain_case(input int stream, input logic [23:0] gain_old, input logic [23:0] gain_new);
    longint      launch;
    int          predicted;
    int          access;
    int          block;
    int          first_new [4];
    int          seen [4];
    logic [23:0] old_value;
    logic [23:0] new_value;
    logic [11:0] address;

    old_value   = (gain_old == 24'd1024) ? GAIN_INPUT : GAIN_TURN;
    new_value   = (gain_new == 24'd1024) ? GAIN_INPUT : GAIN_TURN;
    address     = GAIN_0 + 12'(4 * stream);
    gain_stream = stream;
    gain_seen_engine.delete();
    gain_seen_cycle.delete();
    gain_seen_value.delete();
    gain_last_tag  = '{-1, -1, -1, -1};
    gain_first_tag = tag_count;
    gain_watch     = 1'b1;

    choose_launch(34, launch, predicted);
    block = new_block(1'b0);
    plan_bins(block, 0, SHORT_BINS + 20, predicted - 30);
    launch_write(launch, address, {4'd0, gain_new[23:12], 4'd0, gain_new[11:0]});
    wait (launch_done);
    access_of(address, launch_cycle, access);
    to_cycle(predicted + 80);
    gain_watch  = 1'b0;
    gain_stream = -1;

    first_new = '{9999, 9999, 9999, 9999};
    seen      = '{0, 0, 0, 0};
    foreach (gain_seen_engine[n]) begin
      int e;
      int offset;
      e      = gain_seen_engine[n];
      offset = gain_seen_cycle[n] - access;
      if (offset < -GAIN_SPAN || offset > GAIN_SPAN)
        continue;
      seen[e]++;
      if (gain_seen_value[n] == new_value) begin
        if (offset < first_new[e])
          first_new[e] = offset;
      end else if (gain_seen_value[n] != old_value) begin
        fail($sformatf("GAIN_%0d: engine %0d shows %06h for the vector of P %s", stream, e,
                       gain_seen_value[n], signed_text(offset)));
      end
    end
    foreach (gain_seen_engine[n]) begin
      int e;
      int offset;
      e      = gain_seen_engine[n];
      offset = gain_seen_cycle[n] - access;
      if (offset >= -GAIN_SPAN && offset <= GAIN_SPAN && offset > first_new[e]
          && gain_seen_value[n] != new_value)
        fail($sformatf("GAIN_%0d: engine %0d shows the old gain at P %s after the new one at P %s", stream,
                       e, signed_text(offset), signed_text(first_new[e])));
    end
    for (int e = 0; e < 4; e++) begin
      if (seen[e] != 2 * GAIN_SPAN + 1)
        fail($sformatf("GAIN_%0d: engine %0d showed %0d of the %0d vectors about P", stream, e, seen[e],
                       2 * GAIN_SPAN + 1));
      gain_first_new[stream][e].push_back(first_new[e]);
    end
  endtask

  // ==========================================================================
  // Lane configuration and LAMBDA against a block's last vectors
  // ==========================================================================
  // Engine e's last vector (bin 975 + 16e) is driven in cycle t = P - offset,
  // with P the access cycle of one write for each engine. Bins 0 to 974 are
  // sent first, and the next engine's bins up to its last vector follow t at
  // once. The lanes are free at each block.
  int last_data_end = -100000;
  int lane_start_delay [4][$];

  // CTRL turns lms_en and steps qam, LAMBDA steps m by 3 through 3 to 10
  function automatic logic [3:0] next_value(input logic [11:0] address, input logic [3:0] value);
    case (address)
      CTRL:    return {value[3:2] + 2'd1, ~value[1], 1'b0};
      MU:      return value + 4'd1;
      default: return 4'((int'(value) - 3 + 3) % 8 + 3);
    endcase
  endfunction

  task automatic lanes_free();
    while (!(lanes_busy === 4'h0 && lanes_waiting === 4'h0 && engine_quiet_busy === 4'h0
             && dut.quiet_busy === 1'b0))
      @(posedge clk);
    #SKEW;
  endtask

  task automatic config_block(input logic [11:0] address, input int offsets [4]);
    int         block;
    int         t [4];
    logic [3:0] old_values [4];
    logic [3:0] new_values [4];
    int         access [4];
    longint     launch;
    int         predicted;
    int         start;
    bit         quiet;
    string      key;

    quiet = (address == LAMBDA);
    key   = (address == CTRL) ? "CTRL" : (address == MU) ? "MU" : "LAMBDA";
    lanes_free();
    start = cycle + 4;
    if (!quiet && start < last_data_end + BLOCK_CYCLES - 1023)
      start = last_data_end + BLOCK_CYCLES - 1023;
    block = new_block(quiet);
    plan_bins(block, 0, 974, start);

    for (int e = 0; e < 4; e++) begin
      old_values[e] = (address == CTRL) ? ctrl_value : (address == MU) ? mu_value : lambda_value;
      new_values[e]  = next_value(address, old_values[e]);
      to_cycle(last_planned() - 2);
      choose_launch(offsets[e] + 3, launch, predicted);
      t[e] = predicted - offsets[e];
      plan_bins(block, 975 + 16 * e, (e == 3) ? 1023 : 990 + 16 * e, t[e]);
      launch_write(launch, address, 32'(new_values[e]));
      wait (launch_done);
      access_of(address, launch_cycle, access[e]);
      if (address == CTRL)
        ctrl_value = new_values[e];
      else if (address == MU)
        mu_value = new_values[e];
      else
        lambda_value = new_values[e];
    end
    if (!quiet)
      last_data_end = t[3];
    to_cycle(t[3] + 60);

    for (int e = 0; e < 4; e++) begin
      int         index;
      logic [3:0] sampled;
      index = -1;
      if (quiet) begin
        for (int n = 0; n < accept_at[e].size(); n++)
          if (index < 0 && accept_at[e][n] > t[e])
            index = n;
      end else begin
        for (int n = 0; n < take_at[e].size(); n++)
          if (index < 0 && take_at[e][n] > t[e])
            index = n;
      end
      if (index < 0) begin
        fail($sformatf("%s block: engine %0d took no sample after cycle %0d", key, e, t[e]));
        continue;
      end
      if (quiet)
        sampled = accept_value[e][index];
      else if (address == MU)
        sampled = take_value[e][index][6:3];
      else
        sampled = {take_value[e][index][2:0], 1'b0};
      if (sampled != new_values[e] && sampled != old_values[e])
        fail($sformatf("%s block: engine %0d sampled %h, old %h, new %h", key, e, sampled, old_values[e],
                       new_values[e]));
      else
        applied(key, e, access[e] - t[e], sampled == new_values[e]);

      if (!quiet) begin
        index = -1;
        for (int n = 0; n < lane_start_at[e].size(); n++)
          if (index < 0 && lane_start_at[e][n] > t[e])
            index = n;
        if (index < 0)
          fail($sformatf("%s block: the lanes of engine %0d did not start", key, e));
        else
          lane_start_delay[e].push_back(lane_start_at[e][index] - t[e]);
      end
    end
  endtask

  // A quiet block at the next start: the sequencer on with the phase of the
  // block number that the start will take.
  task automatic quiet_next();
    lanes_free();
    ctrl_value = {ctrl_value[3:1], 1'b1};
    write(CTRL, 32'(ctrl_value));
    quiet_value = dut.u_dist.block_number;
    write(QUIET, 32'(quiet_value));
  endtask

  // ==========================================================================
  // G_DATA write cut short by hresetn
  // ==========================================================================
  // hresetn is driven low in hclk cycle d after the access cycle P, counted
  // from the first hclk edge after P ends, for HRESETN_CYCLES edges. The first
  // access after it is a read of G_ADDR in the first cycle of the release.
  // With the lanes or a rebase on the G port, the write's arrival at the
  // engine is aimed at the start of a stretch in which the port is taken.
  int g_case_count = 0;
  int g_arrival [4];
  int g_case_engine [$];
  int g_case_d [$];
  int g_case_port [$];
  int g_case_assert [$];
  int g_case_release [$];
  int g_case_go [$];
  int g_case_ack [$];
  int g_case_next [$];
  int g_case_outcome [$];
  int g_case_wait [$];

  // Aims the write's arrival at the engine at the first cycles of a G port
  // stretch, once the last three recent ones come at equal intervals, and
  // takes the next launch edge if none do within AIM_WAIT cycles.
  task automatic aim_launch(input int engine, input int least, output longint launch, output int predicted);
    int  starts [$];
    int  period;
    bit  found;
    for (int waited = 0; waited <= AIM_WAIT; waited++) begin
      starts.delete();
      for (int n = 0; n < stretch_at[engine].size(); n++)
        if (stretch_length[engine][n] >= least && stretch_at[engine][n] > cycle - STRETCH_WINDOW)
          starts.push_back(stretch_at[engine][n]);
      if (starts.size() >= 3 && starts[$] - starts[$-1] == starts[$-1] - starts[$-2])
        break;
      @(posedge clk);
    end
    choose_launch(4, launch, predicted);
    if (starts.size() < 3)
      return;
    period = starts[$] - starts[$-1];
    if (starts[$-1] - starts[$-2] != period)
      return;
    found = 1'b0;
    for (int tries = 0; tries < 400 && !found; tries++) begin
      int arrival;
      arrival = access_cycle_of(launch) + g_arrival[engine];
      for (int m = 1; m < 40; m++)
        if (arrival >= starts[$] + m * period && arrival <= starts[$] + m * period + 3)
          found = 1'b1;
      if (!found)
        launch += hclk_period_ps;
    end
    predicted = access_cycle_of(launch);
  endtask

  localparam int PORT_IDLE   = 0;
  localparam int PORT_LANES  = 1;
  localparam int PORT_REBASE = 2;

  task automatic reset_case(input int engine, input int d, input int port);
    logic [7:0]  word;
    logic [31:0] value;
    longint      launch;
    int          predicted;
    int          access;
    int          next;
    int          go;
    int          ack;
    int          goes;
    int          go_before;
    int          outcome;
    logic [31:0] data;
    longint      first_edge;
    longint      assert_ps;
    longint      release_ps;

    // The word lies eight subbands from the one the lanes stage, so that no
    // prefetch or write-back of the lanes meets it during the case.
    g_case_count++;
    value = {8'hA5, 8'(g_case_count), 8'(engine), 8'(g_case_count)};
    word  = {4'(stage_subband[engine] + 4'd8), 4'($urandom)};
    write(G_ADDR, {22'd0, 2'(engine), word});

    if (port == PORT_IDLE)
      choose_launch(4, launch, predicted);
    else
      aim_launch(engine, (port == PORT_LANES) ? 2 * 16 : G_PORT_WAIT, launch, predicted);
    go_before = go_at[engine].size();
    launch_write(launch, G_DATA, value);

    // hresetn
    first_edge = hclk_edge_after(edge_ps(predicted + 1));
    while (now_ps() < first_edge + longint'(d - 1) * hclk_period_ps)
      @(posedge hclk);
    #SKEW;
    hresetn   = 1'b0;
    assert_ps = now_ps();
    repeat (HRESETN_CYCLES)
      @(posedge hclk);
    #SKEW;
    hresetn    = 1'b1;
    release_ps = now_ps();
    wait (launch_done);
    u_master.read(G_ADDR, data, outcome);
    access_of(G_DATA, launch_cycle, access);
    access_of(G_ADDR, cycle_at(release_ps), next);
    if (access != predicted)
      fail($sformatf("engine %0d, d %0d: G_DATA write performed in cycle %0d, %0d predicted", engine, d,
                     access, predicted));
    if (outcome != 0 || data !== {22'd0, 2'(engine), word})
      fail($sformatf("engine %0d, d %0d: read of G_ADDR after hresetn gave %08h, outcome %0d", engine, d,
                     data, outcome));
    to_cycle(access + G_PORT_BOUND[1] + 20);

    goes = go_at[engine].size() - go_before;
    go   = (goes > 0) ? go_at[engine][go_before] : -1;
    ack  = -1;
    foreach (g_ack_at[n])
      if (ack < 0 && g_ack_at[n] > access)
        ack = g_ack_at[n];
    if (goes != stated(G_WRITES))
      fail($sformatf("engine %0d, d %0d: %0d G port writes, %0d stated", engine, d, goes, stated(G_WRITES)));
    if (go >= 0 && (command_word[engine] !== word || command_data[engine] !== (value ^ word_xor)))
      fail($sformatf("engine %0d, d %0d: G port wrote %08h to word %02h, %08h to %02h sent", engine, d,
                     command_data[engine], command_word[engine], value, word));
    if (ack < 0 || next - ack < stated(ACK_TO_ACCESS))
      fail($sformatf("engine %0d, d %0d: first access after hresetn in cycle %0d, the engine's ack in %0d",
                     engine, d, next, ack));

    g_case_engine.push_back(engine);
    g_case_d.push_back(d);
    g_case_port.push_back(port);
    g_case_assert.push_back(cycle_at(assert_ps) - access);
    g_case_release.push_back(cycle_at(release_ps) - access);
    g_case_go.push_back((go < 0) ? -9999 : go - access);
    g_case_ack.push_back((ack < 0) ? -9999 : ack - access);
    g_case_next.push_back(next - access);
    g_case_outcome.push_back(launch_outcome);
    g_case_wait.push_back((go < 0) ? -1 : go - (access + g_arrival[engine]));
  endtask

  function automatic bit released_first(input int engine);
    foreach (g_case_engine[n])
      if (g_case_engine[n] == engine && g_case_go[n] > g_case_release[n])
        return 1'b1;
    return 1'b0;
  endfunction

  // Cases with the lanes busy run from the second subband of a data block
  // at engine 3.
  task automatic lanes_block(input int d);
    int block;
    int start;
    lanes_free();
    start = cycle + 4;
    if (start < last_data_end + BLOCK_CYCLES - 1023)
      start = last_data_end + BLOCK_CYCLES - 1023;
    block = new_block(1'b0);
    plan_bins(block, 0, 1023, start);
    last_data_end = start + 1023;
    to_cycle(start + 1023 + LANE_START[1] + 2 * SUB_CYCLES);
    reset_case(0, d, PORT_LANES);
    reset_case(3, d, PORT_LANES);
  endtask

  // Cases during a rebase follow a commit at the 8th block after a quiet
  // block, once its refresh is done. The 8th block starts right after the
  // 7th, a data block that holds the lanes through the rebase, and three
  // more data blocks follow at the pacing limit. The other blocks are short,
  // and the sequencer is off so that none of them is quiet.
  task automatic rebase_cases();
    int block;
    int start;
    ctrl_value = {ctrl_value[3:1], 1'b0};
    write(CTRL, 32'(ctrl_value));
    lanes_free();
    for (int n = 0; n < 6; n++) begin
      block = new_block(1'b0);
      plan_bins(block, 0, SHORT_BINS - 1, last_planned() + 4);
    end
    for (int n = 7; n <= 11; n++) begin
      start = last_planned() + 4;
      if (n != 8 && start < last_data_end + BLOCK_CYCLES - 1023)
        start = last_data_end + BLOCK_CYCLES - 1023;
      block = new_block(1'b0);
      plan_bins(block, 0, (n == 8) ? SHORT_BINS - 1 : 1023, start);
      if (n != 8)
        last_data_end = start + 1023;
    end
    while (rebase_running[0] !== 1'b1 || rebase_running[3] !== 1'b1)
      @(posedge clk);
    to_cycle(cycle + 3 * SUB_CYCLES + 20);
    for (int d = 1; d <= 3; d++) begin
      reset_case(0, d, PORT_REBASE);
      reset_case(3, d, PORT_REBASE);
    end

    // further cases at d = 1 until the release has come before the G port
    // write at each engine, while the rebase runs
    for (int e = 0; e < 4; e += 3)
      for (int attempt = 0; attempt < 8 && !released_first(e) && rebase_running[e] === 1'b1; attempt++)
        reset_case(e, 1, PORT_REBASE);
    to_cycle(last_planned() + 4);
    while (rebase_running !== 4'h0)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================
  task automatic report();
    int    least;
    int    most;
    string text;

    for (int e = 0; e < 4; e++)
      range_result("in_* to the engine's in_* pins", e, in_least[e], in_most[e], stated(IN_PINS[side(e)]));
    for (int row = 0; row < CFG_ROWS; row++)
      for (int e = 0; e < 4; e++)
        range_result(cfg_name(row), e, cfg_least[row][e], cfg_most[row][e],
                     stated((row == 5) ? G_WR_PINS[side(e)] : CFG_PINS[side(e)]));
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < 4; e++) begin
        least = 9999;
        most  = -1;
        for (int n = 0; n < gain_first_new[s][e].size(); n++) begin
          if (gain_first_new[s][e][n] < least)
            least = gain_first_new[s][e][n];
          if (gain_first_new[s][e][n] > most)
            most = gain_first_new[s][e][n];
        end
        range_result($sformatf("GAIN_%0d, first vector after P", s), e, least, most, stated(GAIN_FIRST));
      end
    for (int e = 0; e < 4; e++)
      boundary_result("CTRL.lms_en and qam, last access after t", "CTRL", e, stated(LANE_CFG_LAST));
    for (int e = 0; e < 4; e++)
      boundary_result("MU, last access after t", "MU", e, stated(LANE_CFG_LAST));
    for (int e = 0; e < 4; e++)
      boundary_result("LAMBDA, last access after t", "LAMBDA", e, stated(LAMBDA_LAST));
    for (int e = 0; e < 4; e++) begin
      least = 9999;
      most  = -1;
      for (int n = 0; n < lane_start_delay[e].size(); n++) begin
        if (lane_start_delay[e][n] < least)
          least = lane_start_delay[e][n];
        if (lane_start_delay[e][n] > most)
          most = lane_start_delay[e][n];
      end
      range_result("lane start s after t, lanes free", e, least, most, stated(LANE_START[side(e)]));
    end
    boundary_result("QUIET, last access after bin 0", "QUIET", -1, stated(SEQ_LAST));
    boundary_result("CTRL.seq_en, last access after bin 0", "seq_en", -1, stated(SEQ_LAST));
    for (int e = 0; e < 4; e += 3) begin
      most = -1;
      foreach (g_case_engine[n])
        if (g_case_engine[n] == e && g_case_go[n] > most)
          most = g_case_go[n];
      result("G_DATA under hresetn, gwr_go after P, at most", e, $sformatf("%0d", most),
             G_PORT_BOUND[side(e)] + bound_shift, most >= 0 && most <= G_PORT_BOUND[side(e)] + bound_shift);
    end

    $display("");
    $display("Port edges at %0d lanes, measured against the stated figures (clk cycles)", LANES);
    $display("%s %s %s %s  %s", left("figure", 46), right("engine", 6), right("measured", 11),
             right("stated", 7), "result");
    foreach (row_figure[n])
      $display("%s %s %s %s  %s", left(row_figure[n], 46),
               right((row_engine[n] < 0) ? "top" : $sformatf("%0d", row_engine[n]), 6),
               right(row_measured[n], 11), right($sformatf("%0d", row_stated[n]), 7),
               row_pass[n] ? "ok" : "FAIL");

    $display("");
    $display("G_DATA writes cut short by hresetn, clk cycles from the access cycle P");
    $display("%6s %2s %6s %7s %8s %7s %6s %10s %11s %6s %9s %9s", "engine", "d", "port", "assert", "release",
             "gwr_go", "wait", "go-assert", "go-release", "g_ack", "next acc", "transfer");
    foreach (g_case_engine[n]) begin
      case (g_case_outcome[n])
        0:       text = "OKAY";
        2:       text = "aborted";
        default: text = $sformatf("outcome %0d", g_case_outcome[n]);
      endcase
      $display("%6d %2d %6s %7d %8d %7d %6d %10d %11d %6d %9d %9s", g_case_engine[n], g_case_d[n],
               (g_case_port[n] == PORT_IDLE) ? "idle" : (g_case_port[n] == PORT_LANES) ? "lanes" : "rebase",
               g_case_assert[n], g_case_release[n], g_case_go[n],
               g_case_wait[n], g_case_go[n] - g_case_assert[n], g_case_go[n] - g_case_release[n],
               g_case_ack[n], g_case_next[n], text);
    end
    for (int e = 0; e < 4; e += 3) begin
      if (!released_first(e))
        fail($sformatf("engine %0d: no case with the hresetn release before the engine took the G port", e));
    end
    for (int e = 0; e < 4; e++)
      if (go_at[e].size() != g_data_writes[e])
        fail($sformatf("engine %0d: %0d G port writes for %0d G_DATA writes performed", e, go_at[e].size(),
                       g_data_writes[e]));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("stated_shift=%d", stated_shift));
    void'($value$plusargs("bound_shift=%d", bound_shift));
    void'($value$plusargs("word_xor=%h", word_xor));
    #200000;
    $error("UNIT FAIL, watchdog");
    $finish;
  end

  initial begin
    int first [4];
    int second [4];

    for (int row = 0; row < CFG_ROWS; row++)
      for (int e = 0; e < 4; e++) begin
        cfg_least[row][e] = 9999;
        cfg_most[row][e]  = -1;
      end

    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    repeat (60) @(posedge clk);
    rst_n = 1'b1;
    measure_clocks();
    repeat (40) @(posedge clk);
    take_cfg_snapshot();
    monitor_on = 1'b1;
    repeat (600) @(posedge clk);

    cfg_writes();
    for (int e = 0; e < 4; e++)
      g_arrival[e] = cfg_least[5][e] + 1;

    seq_cases();

    for (int s = 0; s < 4; s++) begin
      gain_case(s, 24'd1024, {12'd1024, 12'd0});
      gain_case(s, {12'd1024, 12'd0}, 24'd1024);
    end

    // lane configuration, each engine at t + 4 and t + 5
    first  = '{stated(LANE_CFG_LAST), stated(LANE_CFG_LAST) + 1,
               stated(LANE_CFG_LAST), stated(LANE_CFG_LAST) + 1};
    second = '{stated(LANE_CFG_LAST) + 1, stated(LANE_CFG_LAST),
               stated(LANE_CFG_LAST) + 1, stated(LANE_CFG_LAST)};
    config_block(CTRL, first);
    config_block(CTRL, second);
    config_block(MU, first);
    config_block(MU, second);

    // G_DATA with hresetn, the G port idle, then taken by the lanes with the
    // LMS on
    ctrl_value = 4'b0010;
    write(CTRL, 32'(ctrl_value));
    lanes_free();
    for (int d = 1; d <= 5; d++) begin
      reset_case(0, d, PORT_IDLE);
      reset_case(3, d, PORT_IDLE);
    end
    for (int d = 1; d <= 2; d++)
      lanes_block(d);

    // LAMBDA at quiet blocks, with a rebase between them
    first  = '{stated(LAMBDA_LAST), stated(LAMBDA_LAST) + 1, stated(LAMBDA_LAST), stated(LAMBDA_LAST) + 1};
    second = '{stated(LAMBDA_LAST) + 1, stated(LAMBDA_LAST), stated(LAMBDA_LAST) + 1, stated(LAMBDA_LAST)};
    quiet_next();
    config_block(LAMBDA, first);
    rebase_cases();
    quiet_next();
    config_block(LAMBDA, second);

    report();
    if (faults == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL, %0d faults", faults);
    $finish;
  end

endmodule
