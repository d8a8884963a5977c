// ============================================================================
// kribi_gdata_wait_tb.sv : G_DATA wait states during a rebase, at the top
// ============================================================================
module kribi_gdata_wait_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import kribi_pkg::LANES;
  import kribi_pkg::BLOCK_CYCLES;

  localparam logic [11:0] CTRL   = 12'h004;
  localparam logic [11:0] G_ADDR = 12'h050;
  localparam logic [11:0] G_DATA = 12'h054;

  // Interface Specification 5.2 with two-stage synchronizers: 21 hclk cycles
  // during a rebase and at sizes other than 3, 18 otherwise. +during=N and
  // +outside=N replace them.
  int during_limit  = 21;
  int outside_limit = (LANES == 3) ? 18 : 21;

  // quiet periods of eight blocks, each ending in a commit (+periods=N);
  // at least LEAST_DURING G_DATA writes in each must meet a running rebase
  int periods = 1;
  localparam int LEAST_DURING = 24;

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

  // Stimulus changes this long after a clk edge.
  localparam real SKEW = 0.1;

  int faults = 0;

  task automatic fail(input string text);
    faults++;
    $display("FAIL: %s", text);
  endtask

  initial begin
    void'($value$plusargs("during=%d", during_limit));
    void'($value$plusargs("outside=%d", outside_limit));
    void'($value$plusargs("periods=%d", periods));
    #(3000000 * periods);
    $error("UNIT FAIL, watchdog");
    $finish;
  end

  // ==========================================================================
  // Engine probes
  // ==========================================================================
  // An engine's rebase runs from its commit until its last subband's G hold
  // clears. The wait of each G write for the G port is its age at the grant.
  logic [3:0] rebase_running;
  int         commits [4] = '{0, 0, 0, 0};
  logic [3:0] committed;
  int         port_wait [4];

  assign rebase_running = {dut.u_engine3.u_lanes.u_coef.rb_g_hold != 16'd0,
                           dut.u_engine2.u_lanes.u_coef.rb_g_hold != 16'd0,
                           dut.u_engine1.u_lanes.u_coef.rb_g_hold != 16'd0,
                           dut.u_engine0.u_lanes.u_coef.rb_g_hold != 16'd0};

  always_comb
    for (int e = 0; e < 4; e++)
      committed[e] = (commits[e] >= periods);

  always @(posedge clk) begin
    if (dut.u_engine0.u_lanes.u_coef.commit && dut.u_engine0.u_lanes.u_coef.pending != 16'd0)
      commits[0]++;
    if (dut.u_engine1.u_lanes.u_coef.commit && dut.u_engine1.u_lanes.u_coef.pending != 16'd0)
      commits[1]++;
    if (dut.u_engine2.u_lanes.u_coef.commit && dut.u_engine2.u_lanes.u_coef.pending != 16'd0)
      commits[2]++;
    if (dut.u_engine3.u_lanes.u_coef.commit && dut.u_engine3.u_lanes.u_coef.pending != 16'd0)
      commits[3]++;
    if (dut.u_engine0.u_lanes.u_coef.gwr_go)
      port_wait[0] = dut.u_engine0.u_lanes.u_coef.gwr_age;
    if (dut.u_engine1.u_lanes.u_coef.gwr_go)
      port_wait[1] = dut.u_engine1.u_lanes.u_coef.gwr_age;
    if (dut.u_engine2.u_lanes.u_coef.gwr_go)
      port_wait[2] = dut.u_engine2.u_lanes.u_coef.gwr_age;
    if (dut.u_engine3.u_lanes.u_coef.gwr_go)
      port_wait[3] = dut.u_engine3.u_lanes.u_coef.gwr_age;
  end

  // ==========================================================================
  // Bus monitor
  // ==========================================================================
  // The stretch of a G_DATA transfer is the number of hclk cycles of its data
  // phase with hreadyout low. A transfer is back to back when its address
  // was taken at the edge that ended the access before, and during a rebase
  // when its engine's rebase ran at any edge of its data phase.
  int  target;
  bit  data_phase = 1'b0;
  bit  data_gdata;
  bit  data_back;
  bit  data_rebase;
  int  data_stretch;
  int  data_engine;

  int  stretch_of [$];
  bit  rebase_of [$];
  bit  back_of [$];
  int  engine_of [$];
  int  port_wait_of [$];

  always @(posedge hclk) begin
    bit ended;
    ended = 1'b0;
    if (data_phase) begin
      if (data_gdata && rebase_running[data_engine])
        data_rebase = 1'b1;
      if (hreadyout === 1'b0) begin
        data_stretch++;
      end else begin
        ended = 1'b1;
        data_phase = 1'b0;
        if (hresp !== 1'b0)
          fail("G_ADDR or G_DATA transfer ended with ERROR");
        if (data_gdata) begin
          stretch_of.push_back(data_stretch);
          rebase_of.push_back(data_rebase);
          back_of.push_back(data_back);
          engine_of.push_back(data_engine);
          port_wait_of.push_back(port_wait[data_engine]);
        end
      end
    end
    if (hreadyout === 1'b1 && hsel && htrans[1]) begin
      data_phase   = 1'b1;
      data_gdata   = hwrite && (haddr == G_DATA);
      data_back    = ended;
      data_engine  = target;
      data_rebase  = rebase_running[target];
      data_stretch = 0;
    end
  end

  // ==========================================================================
  // Input stream
  // ==========================================================================
  // Every eighth block from block 0 is quiet, so each commit comes at a quiet
  // block's start while the lanes hold the data block before. A data block starts late enough that its
  // bin 1023 comes BLOCK_CYCLES after the previous data block's.
  int cycle = 0;
  int blocks_sent = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic send_block(input bit quiet, inout int last_end);
    if (!quiet)
      while (cycle < last_end + BLOCK_CYCLES - 1023)
        @(posedge clk);
    for (int bin = 0; bin < 1024; bin++) begin
      @(posedge clk);
      #SKEW;
      in_valid = 1'b1;
      in_start = (bin == 0);
      in_data  = {$urandom, $urandom, $urandom};
    end
    @(posedge clk);
    #SKEW;
    in_valid = 1'b0;
    in_start = 1'b0;
    if (!quiet)
      last_end = cycle - 1;
    blocks_sent++;
  endtask

  task automatic stream();
    int last_end;
    last_end = -100000;
    for (int n = 0; n < 8 * periods + 3; n++)
      send_block((n % 8) == 0, last_end);
  endtask

  // ==========================================================================
  // Host
  // ==========================================================================
  // From block 5 until every engine's last rebase has ended, each engine in turn
  // gets G_ADDR, then two G_DATA writes back to back with it, then one
  // G_DATA write on its own.
  task automatic host();
    int outcome;
    int n;
    n = 0;
    wait (blocks_sent >= 5);
    while (!(committed == 4'hF && rebase_running == 4'h0)) begin
      target = n % 4;
      @(posedge hclk);
      u_master.write_first(G_ADDR, outcome);
      u_master.write_next(32'(target * 256 + ($urandom % 256)), 1'b1, G_DATA, outcome);
      u_master.write_next($urandom & 32'h00FF_00FF, 1'b1, G_DATA, outcome);
      u_master.write_next($urandom & 32'h00FF_00FF, 1'b0, 12'd0, outcome);
      repeat (3) @(posedge hclk);
      u_master.write(G_DATA, $urandom & 32'h00FF_00FF, outcome);
      repeat (2) @(posedge hclk);
      n++;
    end
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================
  // A group's figures: count, least, median and longest stretch, and the
  // longest wait for the G port.
  task automatic report(input string name, input int rebase, input int back, input int far);
    int values [$];
    int waits;
    waits = 0;
    for (int i = 0; i < stretch_of.size(); i++)
      if ((rebase < 0 || rebase_of[i] == rebase) && (back < 0 || back_of[i] == back)
          && (far < 0 || (engine_of[i] >= 2) == far)) begin
        values.push_back(stretch_of[i]);
        if (port_wait_of[i] > waits)
          waits = port_wait_of[i];
      end
    values.sort();
    while (name.len() < 34)
      name = {name, " "};
    if (values.size() == 0)
      $display("%s     0 writes", name);
    else
      $display("%s %5d writes, stretch %2d to %2d, median %2d, port wait up to %2d clk", name,
               values.size(), values[0], values[$], values[values.size() / 2], waits);
  endtask

  initial begin
    int during;
    int longest_during;
    int longest_outside;

    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    repeat (60) @(posedge clk);
    rst_n = 1'b1;
    repeat (600) @(posedge clk);
    begin
      int outcome;
      u_master.write(CTRL, 32'h3, outcome);
      if (outcome != 0)
        fail("CTRL write failed");
    end

    fork
      stream();
      host();
    join
    repeat (200) @(posedge clk);

    // with +list, every G_DATA transfer
    if ($test$plusargs("list"))
      for (int i = 0; i < stretch_of.size(); i++)
        $display("  write %3d: engine %0d, %s, %s, port wait %2d clk, stretch %2d", i, engine_of[i],
                 back_of[i] ? "back to back" : "on its own  ", rebase_of[i] ? "rebase" : "      ",
                 port_wait_of[i], stretch_of[i]);
    $display("G_DATA wait states at %0d lanes, limits %0d during a rebase and %0d outside", LANES,
             during_limit, outside_limit);
    report("during a rebase", 1, -1, -1);
    report("during a rebase, back to back", 1, 1, -1);
    report("during a rebase, on its own", 1, 0, -1);
    report("during a rebase, engines 0 and 1", 1, -1, 0);
    report("during a rebase, engines 2 and 3", 1, -1, 1);
    report("outside a rebase", 0, -1, -1);
    report("outside a rebase, back to back", 0, 1, -1);
    report("outside a rebase, on its own", 0, 0, -1);

    during          = 0;
    longest_during  = 0;
    longest_outside = 0;
    for (int i = 0; i < stretch_of.size(); i++) begin
      if (rebase_of[i]) begin
        during++;
        if (stretch_of[i] > longest_during)
          longest_during = stretch_of[i];
      end else if (stretch_of[i] > longest_outside) begin
        longest_outside = stretch_of[i];
      end
    end
    if (committed != 4'hF)
      fail($sformatf("%0d, %0d, %0d and %0d commits at engines 0 to 3, %0d expected at each", commits[0],
                     commits[1], commits[2], commits[3], periods));
    if (during < LEAST_DURING * periods)
      fail($sformatf("%0d G_DATA writes met a rebase, at least %0d expected", during,
                     LEAST_DURING * periods));
    if (longest_during > during_limit)
      fail($sformatf("hreadyout low for %0d hclk cycles during a rebase, over %0d", longest_during,
                     during_limit));
    if (longest_outside > outside_limit)
      fail($sformatf("hreadyout low for %0d hclk cycles outside a rebase, over %0d", longest_outside,
                     outside_limit));
    if (faults == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL, %0d faults", faults);
    $finish;
  end

endmodule
