// ============================================================================
// kribi_lane_late_tb.sv : lane starts against refresh write bursts
// ============================================================================
module kribi_lane_late_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kribi_pkg::LANES;

  // figures by the specification's definitions
  localparam int P            = (120 + LANES - 1) / LANES;
  localparam int SUB_CYCLES   = 4 * P;
  localparam int BLOCK_CYCLES = 16 * SUB_CYCLES;
  localparam int MERGE_OFFSET = 129 + ((BLOCK_CYCLES > 1024) ? (BLOCK_CYCLES - 1024) : 0);
  localparam int SPACING      = (BLOCK_CYCLES > 1024) ? BLOCK_CYCLES : 1024;
  localparam int START_DELAY  = 24;

  // Block 1 of the reference run comes after the last refresh of the quiet
  // block, so no write burst meets any lane start of that run.
  localparam int CLEAR_GAP = 7600;

  // Data blocks after the quiet block in a sweep run and in a paced run.
  // Block 8 would be the next quiet block and the commit point.
  localparam int SWEEP_BLOCKS = 2;
  localparam int PACED_BLOCKS = 7;

  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] STATUS = 12'h014;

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

  // Stimulus changes this long after a clk edge, so that it never races the
  // design's sampling of that edge.
  localparam real SKEW = 0.1;

  int cycle = 0;
  int faults = 0;
  int allowed_late;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    faults++;
    $display("FAIL: %s", text);
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #SKEW;
  endtask

  initial begin
    #40000000;
    $error("UNIT FAIL, watchdog");
    $finish;
  end

  // ==========================================================================
  // Engine and merge probes
  // ==========================================================================
  logic [3:0] pin_valid;
  logic [3:0] pin_start;
  logic [3:0] pin_quiet;
  logic [3:0] go;
  logic [3:0] idle;
  logic [3:0] first_issue;
  logic [3:0] burst_start;
  logic [3:0] burst_ready;
  logic [3:0] fetch_zero;
  logic [3:0] merge_done;
  logic [3:0] merge_read;

  `define ENGINE_PROBES(E, INST) \
    assign pin_valid[E]   = dut.INST.in_valid; \
    assign pin_start[E]   = dut.INST.in_start; \
    assign pin_quiet[E]   = dut.INST.in_quiet; \
    assign go[E]          = dut.INST.u_lanes.blk_go; \
    assign idle[E]        = dut.INST.u_lanes.lanes_idle; \
    assign first_issue[E] = dut.INST.u_lanes.boundary && dut.INST.u_lanes.issue \
                            && (dut.INST.u_lanes.stage_group == 6'd0); \
    assign burst_start[E] = dut.INST.u_lanes.u_coef.rmw_write_start; \
    assign burst_ready[E] = dut.INST.u_lanes.u_coef.rmw_run && !dut.INST.u_lanes.u_coef.rmw_write_run \
                            && (dut.INST.u_lanes.u_coef.rmw_returned == 5'd16); \
    assign fetch_zero[E]  = dut.INST.u_lanes.u_coef.w_fetch_start \
                            && (dut.INST.u_lanes.u_coef.w_fetch_sub == 4'd0);

  `ENGINE_PROBES(0, u_engine0)
  `ENGINE_PROBES(1, u_engine1)
  `ENGINE_PROBES(2, u_engine2)
  `ENGINE_PROBES(3, u_engine3)

  assign merge_done = dut.u_merge.sub_done;
  assign merge_read = dut.u_merge.sub_start;

  // one entry a data block and engine, in block order
  int v256 [4][$];
  int pin_first [4][$];
  int go_cycle [4][$];
  bit go_idle [4][$];
  int go_burst [4][$];
  bit go_ready [4][$];
  int fetch_cycle [4][$];
  int lane_start [4][$];

  // every burst start, and the merge's reports and reads
  int bursts [4][$];
  int done_cycle [4][$];
  int read_cycle [4][$];

  // port side: bins 0 and 1023 of every block, output starts and vectors
  int          port_first [$];
  int          port_last [$];
  int          out_starts [$];
  logic [95:0] out_vectors [$];

  int  pin_count [4];
  bit  pin_is_quiet [4];
  int  last_burst [4];
  bit  fetch_armed [4];

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (pin_valid[e]) begin
        if (pin_start[e]) begin
          pin_count[e] = 0;
          pin_is_quiet[e] = pin_quiet[e];
          if (!pin_quiet[e])
            pin_first[e].push_back(cycle);
        end
        pin_count[e] = pin_count[e] + 1;
        if (pin_count[e] == 256 && !pin_is_quiet[e])
          v256[e].push_back(cycle);
      end
      if (burst_start[e]) begin
        bursts[e].push_back(cycle);
        last_burst[e] = cycle;
      end
      if (go[e]) begin
        go_cycle[e].push_back(cycle);
        go_idle[e].push_back(idle[e]);
        go_burst[e].push_back(cycle - last_burst[e]);
        go_ready[e].push_back(burst_ready[e]);
        fetch_armed[e] = 1'b1;
      end
      if (fetch_zero[e] && fetch_armed[e]) begin
        fetch_cycle[e].push_back(cycle);
        fetch_armed[e] = 1'b0;
      end
      if (first_issue[e])
        lane_start[e].push_back(cycle + 1);
      if (merge_done[e])
        done_cycle[e].push_back(cycle);
      if (merge_read[e])
        read_cycle[e].push_back(cycle);
    end
    if (out_start)
      out_starts.push_back(cycle);
    if (out_valid)
      out_vectors.push_back(out_data);
  end

  task automatic clear_probes();
    for (int e = 0; e < 4; e++) begin
      v256[e].delete();
      pin_first[e].delete();
      go_cycle[e].delete();
      go_idle[e].delete();
      go_burst[e].delete();
      go_ready[e].delete();
      fetch_cycle[e].delete();
      lane_start[e].delete();
      bursts[e].delete();
      done_cycle[e].delete();
      read_cycle[e].delete();
      last_burst[e] = -100000;
      fetch_armed[e] = 1'b0;
    end
    port_first.delete();
    port_last.delete();
    out_starts.delete();
    out_vectors.delete();
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Vectors are a hash of block and bin, so every run sends the same data
  // and the reference run's outputs hold for every run.
  function automatic logic [95:0] vector_data(input int block, input int bin);
    logic [95:0] vector;
    logic [31:0] hash;
    for (int w = 0; w < 8; w++) begin
      hash = 32'(block * 8192 + bin * 8 + w + 1) * 32'h9E3779B1;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h85EBCA77;
      hash = hash ^ (hash >> 13);
      vector[12*w +: 12] = {hash[10], hash[10:0]};
    end
    return vector;
  endfunction

  task automatic wait_until(input int target);
    while (cycle < target) begin
      in_valid = 1'b0;
      in_start = 1'b0;
      next_cycle();
    end
  endtask

  // bin 0 in cycle first or later, bins 1 to 1022 on the cycles after it and
  // bin 1023 in cycle last or later
  task automatic send_block(input int block, input int first, input int last);
    wait_until(first);
    for (int b = 0; b < 1024; b++) begin
      if (b == 1023)
        wait_until(last);
      in_valid = 1'b1;
      in_start = (b == 0);
      in_data  = vector_data(block, b);
      if (b == 0)
        port_first.push_back(cycle);
      if (b == 1023)
        port_last.push_back(cycle);
      next_cycle();
    end
    in_valid = 1'b0;
    in_start = 1'b0;
  endtask

  // Bus transfers start just after an hclk edge. Started from the clk side,
  // the address could change in the very instant of an hclk edge.
  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int outcome;
    @(posedge hclk);
    u_master.write(address, data, outcome);
    if (outcome != 0)
      fail($sformatf("write to %03h ended with %0d", address, outcome));
    repeat (100) next_cycle();
  endtask

  // ==========================================================================
  // One run
  // ==========================================================================
  // Block 0 is quiet (sequencer phase 0). Data block 1 starts gap cycles
  // after its bin 1023, and every later data block is sent at once with its
  // bin 1023 held to the pacing limit, so below 8 lanes it waits for the
  // lanes.
  int          reference_count = 0;
  logic [95:0] reference [$];

  // results of the last run
  int run_late_free;
  int run_late_busy;
  int run_excess;
  int run_margin;
  string run_margin_at;
  int run_met_free;
  int run_met_busy;
  int run_hold;
  string engine_margins;

  // results over all runs
  int worst_free = -1;
  int worst_free_gap;
  int worst_busy = -1;
  int worst_excess = -1000;
  int least_with = 1000000;
  string least_with_at;
  int least_without = 1000000;
  string least_without_at;
  int met_free = 0;
  int met_busy = 0;
  int runs = 0;

  task automatic run(input string name, input int gap, input int blocks, input bit keep);
    int quiet_end;
    logic [31:0] status;
    int outcome;
    int late_at_all;

    clear_probes();
    rst_n = 1'b0;
    repeat (60) next_cycle();
    rst_n = 1'b1;
    repeat (600) next_cycle();
    write(CTRL, 32'h3);

    send_block(0, cycle, 0);
    quiet_end = port_last[0];
    send_block(1, quiet_end + 1 + gap, 0);
    for (int n = 2; n <= blocks; n++)
      send_block(n, cycle, port_last[n - 1] + SPACING);
    wait_until(port_last[blocks] + MERGE_OFFSET + 1024 + 100);
    @(posedge hclk);
    u_master.read(STATUS, status, outcome);
    next_cycle();
    if (outcome != 0)
      fail($sformatf("%s gap %0d: STATUS read ended with %0d", name, gap, outcome));
    if (status[7:0] != 8'h00)
      fail($sformatf("%s gap %0d: STATUS %08h, sticky bits set", name, gap, status));

    run_late_free = 0;
    run_late_busy = 0;
    run_excess = -1000;
    run_margin = 1000000;
    run_met_free = 0;
    run_met_busy = 0;
    run_hold = 0;
    engine_margins = "";
    for (int e = 0; e < 4; e++) begin
      int delay;
      int engine_margin;
      int block_margin [$];
      if (lane_start[e].size() != blocks || go_cycle[e].size() != blocks || v256[e].size() != blocks
          || fetch_cycle[e].size() != blocks) begin
        fail($sformatf("%s gap %0d engine %0d: %0d blocks sent, %0d 256th vectors, %0d blk_go, %0d starts",
                       name, gap, e, blocks, v256[e].size(), go_cycle[e].size(), lane_start[e].size()));
        continue;
      end
      if (done_cycle[e].size() != 16 * blocks || read_cycle[e].size() != 16 * blocks) begin
        fail($sformatf("%s gap %0d engine %0d: %0d reports and %0d reads for %0d subbands",
                       name, gap, e, done_cycle[e].size(), read_cycle[e].size(), 16 * blocks));
        continue;
      end

      // merge reads against the engine's reports, subband by subband
      engine_margin = 1000000;
      for (int k = 0; k < 16 * blocks; k++) begin
        int margin;
        string place;
        margin = read_cycle[e][k] - done_cycle[e][k];
        place = $sformatf("engine %0d block %0d subband %0d", e, k / 16 + 1, k % 16);
        if (k % 16 == 0 || margin < block_margin[k / 16]) begin
          if (k % 16 == 0)
            block_margin.push_back(margin);
          else
            block_margin[k / 16] = margin;
        end
        if (margin < engine_margin)
          engine_margin = margin;
        if (margin < run_margin) begin
          run_margin = margin;
          run_margin_at = place;
        end
        if (margin < 0)
          fail($sformatf("%s gap %0d: %s reported %0d cycles after the merge read it", name, gap, place,
                         -margin));
      end
      engine_margins = {engine_margins, $sformatf(" %0d", engine_margin)};

      // lane starts against the rule, and against bin 1023 at the ports
      // with the engine's own bus delay added, as the overflow bound counts
      for (int i = 0; i < blocks; i++) begin
        int due;
        int late;
        int excess;
        int hold;
        due = v256[e][i] + START_DELAY;
        if (i > 0 && lane_start[e][i - 1] + BLOCK_CYCLES > due)
          due = lane_start[e][i - 1] + BLOCK_CYCLES;
        late = lane_start[e][i] - due;
        delay = pin_first[e][i] - port_first[i + 1] - 16 * e;
        excess = lane_start[e][i] - (port_last[i + 1] + delay + 16 * e - START_DELAY);
        hold = fetch_cycle[e][i] - go_cycle[e][i] - 1;
        if (excess > run_excess)
          run_excess = excess;
        if (hold > run_hold)
          run_hold = hold;
        if (go_idle[e][i]) begin
          if (late > run_late_free)
            run_late_free = late;
          if (go_burst[e][i] == 0)
            run_met_free++;
        end else begin
          if (late > run_late_busy)
            run_late_busy = late;
          if (go_ready[e][i] || go_burst[e][i] < 16)
            run_met_busy++;
        end
        if (late != 0 || hold != 0 || excess != 0)
          $display("  %s gap %0d engine %0d block %0d: %s, last burst %0d cycles before blk_go%s, fetch held %0d, late %0d, %0d past the bound, least margin %0d",
                   name, gap, e, i + 1, go_idle[e][i] ? "lanes idle" : "lanes busy", go_burst[e][i],
                   go_ready[e][i] ? ", one ready" : "", hold, late, excess, block_margin[i]);
        if (late > allowed_late)
          fail($sformatf("%s gap %0d engine %0d block %0d: lanes started %0d cycles late, %0d allowed",
                         name, gap, e, i + 1, late, allowed_late));
      end
    end

    // output timing, and output data against the reference run
    if (out_starts.size() != blocks || out_vectors.size() != 1024 * blocks)
      fail($sformatf("%s gap %0d: %0d output blocks, %0d vectors", name, gap, out_starts.size(),
                     out_vectors.size()));
    for (int n = 0; n < out_starts.size() && n < blocks; n++)
      if (out_starts[n] != port_last[n + 1] + MERGE_OFFSET)
        fail($sformatf("%s gap %0d: output block %0d starts %0d cycles after its bin 1023", name, gap,
                       n + 1, out_starts[n] - port_last[n + 1]));
    if (keep) begin
      reference = out_vectors;
      reference_count = out_vectors.size();
    end else begin
      int mismatches = 0;
      for (int v = 0; v < out_vectors.size() && v < reference_count; v++)
        if (out_vectors[v] !== reference[v]) begin
          if (mismatches == 0)
            fail($sformatf("%s gap %0d: block %0d bin %0d out_data %h, %h in the reference run", name, gap,
                           v / 1024 + 1, v % 1024, out_vectors[v], reference[v]));
          mismatches++;
        end
      if (mismatches != 0)
        fail($sformatf("%s gap %0d: %0d output vectors differ from the reference run", name, gap, mismatches));
    end

    // totals
    runs++;
    met_free += run_met_free;
    met_busy += run_met_busy;
    if (run_late_free > worst_free) begin
      worst_free = run_late_free;
      worst_free_gap = gap;
    end
    if (run_late_busy > worst_busy)
      worst_busy = run_late_busy;
    if (run_excess > worst_excess)
      worst_excess = run_excess;
    late_at_all = (run_late_free > 0) || (run_late_busy > 0) || (run_hold > 0);
    if (late_at_all && run_margin < least_with) begin
      least_with = run_margin;
      least_with_at = $sformatf("%s gap %0d, %s", name, gap, run_margin_at);
    end
    if (!late_at_all && run_margin < least_without) begin
      least_without = run_margin;
      least_without_at = $sformatf("%s gap %0d, %s", name, gap, run_margin_at);
    end
    $display("%s gap %0d: %0d blocks, late %0d idle %0d busy, fetch held %0d, %0d past the bound, least margin %0d (%s), by engine%s",
             name, gap, blocks, run_late_free, run_late_busy, run_hold, run_excess, run_margin, run_margin_at,
             engine_margins);
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================
  initial begin
    int quiet_end;
    int first_offset;
    bit second_busy;
    int burst_times [$];
    int first_burst;
    int free_gap;
    int span;

    // A burst that starts in the cycle of blk_go holds the W prefetch of
    // subband 0 for 15 cycles, and the lane start waits one cycle for the G
    // slot anyway, so 14 cycles is the most that the RTL can give.
    if (!$value$plusargs("allowed_late=%d", allowed_late))
      allowed_late = 14;
    repeat (4) next_cycle();
    hresetn = 1'b1;
    $display("LANES %0d: P %0d, SUB_CYCLES %0d, BLOCK_CYCLES %0d, MERGE_OFFSET %0d, lateness allowed %0d",
             LANES, P, SUB_CYCLES, BLOCK_CYCLES, MERGE_OFFSET, allowed_late);

    // reference run, every refresh written before block 1
    run("reference", CLEAR_GAP, PACED_BLOCKS, 1'b1);
    if (run_late_free != 0 || run_late_busy != 0 || run_hold != 0)
      fail("the reference run met a held fetch or a late lane start");
    quiet_end = port_last[0];
    for (int n = 0; n < bursts[0].size(); n++)
      burst_times.push_back(bursts[0][n] - quiet_end);
    first_offset = go_cycle[0][0] - port_first[1];
    second_busy  = !go_idle[0][1];
    $display("reference: %0d bursts at engine 0 after the quiet block's bin 1023, blk_go %0d cycles after block 1's bin 0, block 2 %s",
             burst_times.size(), first_offset, second_busy ? "waits for the lanes" : "finds the lanes idle");
    if (burst_times.size() != 16)
      fail($sformatf("%0d refresh bursts after the quiet block, 16 expected", burst_times.size()));

    // Block 1's blk_go from 20 cycles before the first burst that the gap
    // can reach to 20 cycles before the second burst after it, so that it
    // passes one burst after each spacing, within a refresh pair and
    // between pairs. Block 2's blk_go passes later bursts as well.
    first_burst = -1;
    foreach (burst_times[n])
      if (first_burst < 0 && burst_times[n] - 1 - first_offset - 20 >= 0)
        first_burst = n;
    if (first_burst < 0 || first_burst + 2 >= burst_times.size()) begin
      fail("no refresh pair that block 1 can meet");
    end else begin
      free_gap = burst_times[first_burst] - 1 - first_offset;
      span = burst_times[first_burst + 2] - burst_times[first_burst];
      $display("sweep: bursts %0d and %0d after the quiet block's bin 1023, gaps %0d to %0d",
               burst_times[first_burst], burst_times[first_burst + 1], free_gap - 20, free_gap + span - 21);
      for (int d = -20; d < span - 20; d++)
        run("sweep", free_gap + d, SWEEP_BLOCKS, 1'b0);
    end

    // each sweep must have met what it is for
    if (met_free == 0)
      fail("no blk_go with the lanes idle came in the cycle of a burst start");
    if (second_busy && met_busy == 0)
      fail("no blk_go with the lanes busy met a burst that was running or ready");

    // the worst gap again, with data blocks at the pacing limit after it
    if (worst_free > 0)
      run("paced", worst_free_gap, PACED_BLOCKS, 1'b0);

    $display("SUMMARY LANES %0d: runs %0d, late %0d lanes idle (gap %0d), %s lanes busy, past the bound %0d, least margin %0d with a held fetch (%s), %0d without (%s), %0d idle starts in a burst's first cycle, %0d busy starts with a burst ready or running",
             LANES, runs, worst_free, worst_free_gap, second_busy ? $sformatf("%0d", worst_busy) : "none",
             worst_excess, least_with, least_with_at, least_without, least_without_at, met_free, met_busy);
    if (faults == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL, %0d faults", faults);
    $finish;
  end

endmodule
