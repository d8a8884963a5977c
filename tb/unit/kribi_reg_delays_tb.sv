// ============================================================================
// kribi_reg_delays_tb.sv : register delays and AHB wait states at the top
// ============================================================================
module kribi_reg_delays_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import kribi_pkg::LANES;
  import kribi_pkg::SUB_CYCLES;
  import kribi_pkg::BLOCK_CYCLES;
  import kribi_pkg::MERGE_OFFSET;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] QUIET       = 12'h008;
  localparam logic [11:0] LAMBDA      = 12'h00C;
  localparam logic [11:0] MU          = 12'h010;
  localparam logic [11:0] STATUS      = 12'h014;
  localparam logic [11:0] QUIET_DROPS = 12'h018;
  localparam logic [11:0] BLOCKS      = 12'h01C;
  localparam logic [11:0] GAIN_1      = 12'h024;
  localparam logic [11:0] PWR_DATA_0  = 12'h030;
  localparam logic [11:0] PWR_QUIET_3 = 12'h04C;
  localparam logic [11:0] G_ADDR      = 12'h050;
  localparam logic [11:0] G_DATA      = 12'h054;

  localparam int OVERFLOW      = 0;
  localparam int LATE          = 1;
  localparam int PIVOT         = 2;
  localparam int FRAMING       = 3;
  localparam int QUIET_DROP    = 4;
  localparam int SM_LATE       = 5;
  localparam int PACE          = 6;
  localparam int SKIP          = 7;
  localparam int QUIET_BUSY    = 8;
  localparam int PHASE_PENDING = 9;

  // ==========================================================================
  // Stated figures
  // ==========================================================================
  // Interface Specification 4.3, first access cycle after the event at t
  int blocks_delay   = 3;    // 4.3 BLOCKS
  int pwr_delay      = 10;   // 4.3 PWR_DATA_s, PWR_QUIET_s
  int pace_delay     = 4;    // 4.3 STATUS.pace
  int skip_delay     = 8;    // 4.3 STATUS.skip
  int framing_delay  = 3;    // 4.3 STATUS.framing
  int drop_delay     = 3;    // 4.3 STATUS.quiet_drop, QUIET_DROPS
  int busy_delay     = 12;   // 4.3 STATUS.quiet_busy rises
  int fall_delay     = 2;    // 4.3 STATUS.phase_pending falls
  int near_delay     = 12;   // 4.3 overflow, sm_late at engines 0 and 1
  int far_delay      = 14;   // 4.3 overflow, sm_late at engines 2 and 3
  int late_lead      = 5;    // 4.3 STATUS.late at t + MERGE_OFFSET + b - 5
  int pivot_delay    = 4;    // 4.3 STATUS.pivot at c + 4
  int rise_delay     = 1;    // 4.3 STATUS.phase_pending rises at P + 1

  // Interface Specification 4.1
  int read_cycle     = 0;    // 4.1 read returns the access cycle's value
  int single_waits   = 5;    // 4.1 wait states, two-stage synchronizers
  int back_waits     = 6;    // 4.1 wait states, back to back
  int error_response = 1;    // 4.1 ERROR (outcome 1 of the bus master)
  int error_waits    = 1;    // 4.1 ERROR, two-cycle response
  int error_accesses = 0;    // 4.1 ERROR, nothing performed

  // Moves the predicted access cycle of a placed read, for +wrong only.
  int predict_shift  = 0;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  // transfers of the wait sweep (+transfers=N)
  int transfers = 2000;

  // bin 1023 spacings of the two late cases at 3 lanes (+late_spacing=N,M)
  int late_spacing [2] = '{1700, 2300};

  // quiet periods for pivot faults, and the faults to measure
  localparam int PIVOT_PERIODS = 12;
  localparam int PIVOT_EVENTS  = 3;

  // Every quiet slot is free from this many cycles after a sent quiet
  // block's bin 1023 (Specification 5.4), with some margin.
  localparam int SLOT_FREE = 6904 + 5 * SUB_CYCLES / 4 + 50;

  // phase bins of the wait sweep, about 20 ps each
  localparam real CLK_PERIOD = 0.7407;
  localparam int  PHASE_BINS = 37;
  localparam real PHASE_STEP = CLK_PERIOD / PHASE_BINS;

  // ==========================================================================
  // Design and bus master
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

  // An idle hclk cycle can be stretched to move the next transfer's phase
  // against clk. Every cycle of a transfer is 2.5 ns.
  real hclk_stretch = 0.0;

  always begin
    #1.25 hclk = 1'b1;
    #1.25 hclk = 1'b0;
    if (hclk_stretch > 0.0) begin
      #(hclk_stretch);
      hclk_stretch = 0.0;
    end
  end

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

  function automatic string choose(input bit condition, input string yes, input string no);
    if (condition)
      return yes;
    return no;
  endfunction

  // ==========================================================================
  // Cycle count
  // ==========================================================================
  // Cycle n runs from the n-th clk edge. A vector set up after that edge is
  // driven in cycle n, and a register probed at the falling edge holds its
  // value of cycle n.
  int      cycle = 0;
  realtime clk_edge = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edge = $realtime;
  end

  // ==========================================================================
  // Register probes
  // ==========================================================================
  wire [7:0]  sticky        = dut.u_regs.sticky;
  wire        quiet_busy    = dut.u_regs.quiet_busy;
  wire        phase_pending = dut.u_regs.phase_pending;
  wire [15:0] quiet_drops   = dut.u_regs.quiet_drops;
  wire [31:0] blocks        = dut.u_regs.blocks;
  wire [95:0] pwr_data      = dut.u_regs.pwr_data;
  wire [95:0] pwr_quiet     = dut.u_regs.pwr_quiet;
  wire [31:0] status_word   = {22'd0, phase_pending, quiet_busy, sticky};

  // read values of the registers that placed reads use, last 64 cycles
  logic [31:0] history [4][64];

  function automatic int history_index(input logic [11:0] address);
    case (address)
      STATUS:      return 0;
      QUIET_DROPS: return 1;
      BLOCKS:      return 2;
      default:     return 3;
    endcase
  endfunction

  function automatic logic [31:0] read_value(input logic [11:0] address);
    case (address)
      STATUS:      return status_word;
      QUIET_DROPS: return {16'd0, quiet_drops};
      BLOCKS:      return blocks;
      default:     return {8'd0, pwr_data[23:0]};
    endcase
  endfunction

  always @(negedge clk) begin
    history[0][cycle % 64] = status_word;
    history[1][cycle % 64] = {16'd0, quiet_drops};
    history[2][cycle % 64] = blocks;
    history[3][cycle % 64] = {8'd0, pwr_data[23:0]};
  end

  // sticky bits seen set since the start
  logic [7:0] ever_set = '0;

  always @(negedge clk)
    ever_set = ever_set | sticky;

  // ==========================================================================
  // Rows of the delay table
  // ==========================================================================
  localparam int ROW_BLOCKS    = 0;
  localparam int ROW_PWR_DATA  = 1;
  localparam int ROW_PWR_QUIET = 2;
  localparam int ROW_PACE      = 3;
  localparam int ROW_SKIP      = 4;
  localparam int ROW_FRAMING   = 5;
  localparam int ROW_DROP      = 6;
  localparam int ROW_DROPS     = 7;
  localparam int ROW_BUSY      = 8;
  localparam int ROW_FALL      = 9;
  localparam int ROW_OVERFLOW  = 10;
  localparam int ROW_SM_LATE   = 14;
  localparam int ROW_LATE      = 18;
  localparam int ROW_PIVOT     = 19;
  localparam int ROW_RISE      = 20;
  localparam int ROWS          = 21;

  string       row_name [ROWS];
  int          row_bit [ROWS];
  bit          reachable [ROWS];
  bit          armed [ROWS];
  int          armed_at [ROWS];
  int          timeout [ROWS];
  logic [95:0] base [ROWS];
  int          samples [ROWS];
  int          least [ROWS];
  int          most [ROWS];
  int          wrong [ROWS];
  int          missed [ROWS];

  function automatic int stated(input int row);
    case (row)
      ROW_BLOCKS:    return blocks_delay;
      ROW_PWR_DATA:  return pwr_delay;
      ROW_PWR_QUIET: return pwr_delay;
      ROW_PACE:      return pace_delay;
      ROW_SKIP:      return skip_delay;
      ROW_FRAMING:   return framing_delay;
      ROW_DROP:      return drop_delay;
      ROW_DROPS:     return drop_delay;
      ROW_BUSY:      return busy_delay;
      ROW_FALL:      return fall_delay;
      ROW_LATE:      return -1;
      ROW_PIVOT:     return pivot_delay;
      ROW_RISE:      return rise_delay;
      default:       return ((row - ROW_OVERFLOW) % 4 < 2) ? near_delay : far_delay;
    endcase
  endfunction

  function automatic bit shows(input int row);
    case (row)
      ROW_BLOCKS:    return blocks != base[row][31:0];
      ROW_PWR_DATA:  return pwr_data != base[row];
      ROW_PWR_QUIET: return pwr_quiet != base[row];
      ROW_DROPS:     return quiet_drops != base[row][15:0];
      ROW_BUSY:      return quiet_busy;
      ROW_FALL:      return !phase_pending;
      ROW_RISE:      return phase_pending;
      default:       return sticky[row_bit[row]];
    endcase
  endfunction

  initial begin
    row_name[ROW_BLOCKS]    = "BLOCKS";
    row_name[ROW_PWR_DATA]  = "PWR_DATA_s";
    row_name[ROW_PWR_QUIET] = "PWR_QUIET_s";
    row_name[ROW_PACE]      = "STATUS.pace";
    row_name[ROW_SKIP]      = "STATUS.skip";
    row_name[ROW_FRAMING]   = "STATUS.framing";
    row_name[ROW_DROP]      = "STATUS.quiet_drop";
    row_name[ROW_DROPS]     = "QUIET_DROPS";
    row_name[ROW_BUSY]      = "STATUS.quiet_busy rises";
    row_name[ROW_FALL]      = "STATUS.phase_pending falls";
    row_name[ROW_LATE]      = "STATUS.late";
    row_name[ROW_PIVOT]     = "STATUS.pivot";
    row_name[ROW_RISE]      = "STATUS.phase_pending rises";
    for (int e = 0; e < 4; e++) begin
      row_name[ROW_OVERFLOW + e] = $sformatf("STATUS.overflow, engine %0d", e);
      row_name[ROW_SM_LATE + e]  = $sformatf("STATUS.sm_late, engine %0d", e);
      row_bit[ROW_OVERFLOW + e]  = OVERFLOW;
      row_bit[ROW_SM_LATE + e]   = SM_LATE;
    end
    row_bit[ROW_PACE]    = PACE;
    row_bit[ROW_SKIP]    = SKIP;
    row_bit[ROW_FRAMING] = FRAMING;
    row_bit[ROW_DROP]    = QUIET_DROP;
    row_bit[ROW_LATE]    = LATE;
    row_bit[ROW_PIVOT]   = PIVOT;

    // Paced input cannot set pace, skip, overflow or late (Specification
    // 9.2), and from 8 lanes on no input breaks the pacing rule.
    for (int row = 0; row < ROWS; row++) begin
      reachable[row] = 1'b1;
      armed[row]     = 1'b0;
      samples[row]   = 0;
      wrong[row]     = 0;
      missed[row]    = 0;
      timeout[row]   = 64;
    end
    if (BLOCK_CYCLES <= 1024) begin
      reachable[ROW_PACE] = 1'b0;
      reachable[ROW_SKIP] = 1'b0;
      reachable[ROW_LATE] = 1'b0;
      for (int e = 0; e < 4; e++)
        reachable[ROW_OVERFLOW + e] = 1'b0;
    end
    timeout[ROW_LATE] = MERGE_OFFSET + 1024 + 64;
  end

  // ==========================================================================
  // Watchers
  // ==========================================================================
  // A row is armed in the cycle t of its event and measured at the first
  // falling clk edge at which the register shows it.
  int late_delay;

  task automatic arm(input int row, input int t);
    if (!reachable[row])
      return;
    if (armed[row]) begin
      fail($sformatf("%s armed again at cycle %0d before its last event showed", row_name[row], t));
      return;
    end
    case (row)
      ROW_BLOCKS:    base[row] = {64'd0, blocks};
      ROW_PWR_DATA:  base[row] = pwr_data;
      ROW_PWR_QUIET: base[row] = pwr_quiet;
      ROW_DROPS:     base[row] = {80'd0, quiet_drops};
      default:       base[row] = '0;
    endcase
    if (shows(row)) begin
      fail($sformatf("%s already shows at cycle %0d, before its event", row_name[row], t));
      return;
    end
    armed[row]    = 1'b1;
    armed_at[row] = t;
  endtask

  task automatic measured(input int row, input int delay);
    if (row == ROW_LATE) begin
      late_delay = delay;
      return;
    end
    samples[row]++;
    if (samples[row] == 1 || delay < least[row])
      least[row] = delay;
    if (samples[row] == 1 || delay > most[row])
      most[row] = delay;
    if (delay != stated(row)) begin
      wrong[row]++;
      if (wrong[row] <= 3)
        fail($sformatf("%s shows the event of cycle %0d at t + %0d, stated t + %0d", row_name[row], armed_at[row],
                       delay, stated(row)));
    end
  endtask

  always @(negedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (armed[row]) begin
        if (shows(row)) begin
          armed[row] = 1'b0;
          measured(row, cycle - armed_at[row]);
        end else if (cycle - armed_at[row] > timeout[row]) begin
          armed[row] = 1'b0;
          missed[row]++;
          fail($sformatf("%s did not show the event of cycle %0d within %0d cycles", row_name[row], armed_at[row],
                         timeout[row]));
        end
      end
    end
  end

  // ==========================================================================
  // Access probe
  // ==========================================================================
  // The access cycle is the clk cycle in which the register file performs
  // an access. A write made to raise phase_pending arms its row there.
  int         accesses = 0;
  int         access_cycle;
  logic [9:0] access_word;
  bit         rise_wanted = 1'b0;

  always @(negedge clk) begin
    if (dut.u_regs.perform) begin
      accesses++;
      access_cycle = cycle;
      access_word  = dut.u_regs.word;
      if (rise_wanted && dut.u_regs.acc_write && (dut.u_regs.word == 10'h001 || dut.u_regs.word == 10'h002)) begin
        rise_wanted = 1'b0;
        arm(ROW_RISE, cycle);
      end
    end
  end

  // ==========================================================================
  // Pivot pulses
  // ==========================================================================
  // A pulse on any engine's sts_pivot pin arms the row while the bit is
  // clear and no earlier pulse can still be on its way to it.
  int pivot_pulses = 0;
  int last_pivot = -1000;

  always @(negedge clk) begin
    if (|dut.sts_pivot) begin
      pivot_pulses++;
      if (!armed[ROW_PIVOT] && !sticky[PIVOT] && cycle - last_pivot > pivot_delay + 1)
        arm(ROW_PIVOT, cycle);
      last_pivot = cycle;
    end
  end

  // ==========================================================================
  // Subband reports and merge reads at the engine pins
  // ==========================================================================
  // Subband k of engine e is the k-th since rst_n. It is late when its first
  // out_pop comes no later than its sts_sub_done. The late cases look at the
  // second data block after rst_n only.
  int  pops [4];
  int  dones [4];
  int  done_at [4][1024];
  int  pop_at [4][1024];
  bit  late_scan = 1'b0;
  int  late_b;
  int  late_engine;
  int  late_k;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      for (int e = 0; e < 4; e++) begin
        pops[e]  = 0;
        dones[e] = 0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (dut.sts_sub_done[e]) begin
          done_at[e][dones[e] % 1024] = cycle;
          dones[e]++;
        end
        if (dut.out_pop[e]) begin
          if (pops[e] % 16 == 0) begin
            int k;
            k = pops[e] / 16;
            pop_at[e][k % 1024] = cycle;
            if (late_scan && late_b < 0 && k / 16 == 1 && dones[e] <= k) begin
              late_b      = 64 * (k % 16) + 16 * e;
              late_engine = e;
              late_k      = k;
            end
          end
          pops[e]++;
        end
      end
    end
  end

  // ==========================================================================
  // Bus monitor
  // ==========================================================================
  // Wait states are the hclk cycles of a data phase with hreadyout low. The
  // gap counts the edges from the end of the data phase before to the edge
  // that takes the address: 0 is back to back. The phase is the time from
  // the last clk edge to the edge that takes the address of the first
  // transfer after an idle cycle, which the transfers that follow it with no
  // idle cycle inherit, since their own phase is set by that first one.
  bit  data_phase = 1'b0;
  int  edges_since_end = 100;
  int  current_waits;
  int  current_gap;
  bit  current_write;
  int  current_phase;
  int  head_phase = 0;
  logic [11:0] current_address;

  int  waits_of [$];
  int  gap_of [$];
  bit  write_of [$];
  bit  error_of [$];
  int  phase_of [$];
  logic [11:0] address_of [$];

  always @(posedge hclk) begin
    edges_since_end++;
    if (data_phase) begin
      if (hreadyout === 1'b0) begin
        current_waits++;
      end else begin
        data_phase = 1'b0;
        edges_since_end = 0;
        waits_of.push_back(current_waits);
        gap_of.push_back(current_gap);
        write_of.push_back(current_write);
        error_of.push_back(hresp === 1'b1);
        phase_of.push_back(current_phase);
        address_of.push_back(current_address);
      end
    end
    if (hreadyout === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1) begin
      data_phase      = 1'b1;
      current_waits   = 0;
      current_gap     = edges_since_end;
      current_write   = hwrite;
      current_address = haddr;
      if (edges_since_end > 1)
        head_phase = int'($floor(($realtime - clk_edge) / PHASE_STEP));
      current_phase = head_phase;
    end
  end

  // ==========================================================================
  // Input stream
  // ==========================================================================
  localparam int DATA    = 0;
  localparam int SENT    = 1;
  localparam int DROPPED = 2;

  int          block_number = 0;
  int          block_kind = DATA;
  bit          block_pattern = 1'b0;
  int          last_data_end = -100000;
  bit          pace_free = 1'b0;
  logic [31:0] start_rows = '0;
  logic [31:0] end_rows = '0;

  task automatic drive(input bit valid, input bit start, input logic [95:0] data);
    @(posedge clk);
    #SKEW;
    in_valid = valid;
    in_start = start;
    in_data  = data;
  endtask

  task automatic idle_input(input int cycles);
    repeat (cycles)
      drive(1'b0, 1'b0, '0);
  endtask

  task automatic idle_until(input int last);
    while (cycle < last)
      drive(1'b0, 1'b0, '0);
  endtask

  // Pivot pattern: all four streams carry 0.75 full scale times 1, -1, j or
  // -j, so the quiet blocks excite one direction only.
  function automatic logic [95:0] vector_for();
    logic [23:0] sample;
    if (!block_pattern)
      return {$urandom, $urandom, $urandom};
    case ($urandom % 4)
      0:       sample = {12'd0, 12'd1536};
      1:       sample = {12'd0, -12'sd1536};
      2:       sample = {12'd1536, 12'd0};
      default: sample = {-12'sd1536, 12'd0};
    endcase
    return {4{sample}};
  endfunction

  task automatic start_block(input int kind);
    block_kind = kind;
  endtask

  // A data block's bin 1023 waits for the pacing rule unless pace_free is set.
  task automatic send_bin(input int bin);
    if (bin == 1023 && block_kind == DATA && !pace_free)
      idle_until(last_data_end + BLOCK_CYCLES - 1);
    drive(1'b1, bin == 0, vector_for());
    note_bin(bin);
  endtask

  task automatic note_bin(input int bin);
    if (bin == 0) begin
      block_number++;
      for (int row = 0; row < ROWS; row++)
        if (start_rows[row])
          arm(row, cycle);
      start_rows = '0;
    end
    if (bin == 1023) begin
      arm(ROW_BLOCKS, cycle);
      if (!block_pattern)
        arm((block_kind == DATA) ? ROW_PWR_DATA : ROW_PWR_QUIET, cycle);
      for (int row = 0; row < ROWS; row++)
        if (end_rows[row])
          arm(row, cycle);
      end_rows = '0;
      if (block_kind == DATA)
        last_data_end = cycle;
    end
  endtask

  task automatic send_bins(input int first, input int last);
    for (int bin = first; bin <= last; bin++)
      send_bin(bin);
  endtask

  task automatic wait_settled(input int row);
    while (armed[row])
      idle_input(1);
  endtask

  // ==========================================================================
  // Host
  // ==========================================================================
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int outcome;
    idle_input(1);
    u_master.write(address, data, outcome);
    if (outcome != 0)
      fail($sformatf("write of 0x%08h to 0x%03h ended with outcome %0d", data, address, outcome));
  endtask

  task automatic clear_status(input int bit_number);
    reg_write(STATUS, 32'd1 << bit_number);
  endtask

  // Applies a QUIET phase at the next block start and arms the pending rows
  // when the phase changes.
  int phase_written = 0;

  task automatic next_block_quiet();
    if (block_number % 8 != phase_written) begin
      phase_written = block_number % 8;
      rise_wanted = 1'b1;
      reg_write(QUIET, phase_written);
    end
    if (phase_pending)
      start_rows[ROW_FALL] = 1'b1;
  endtask

  // ==========================================================================
  // Reads placed about an event
  // ==========================================================================
  // A read started at hclk edge j from now has its address taken at edge
  // j + 1, and acc_req rises at edge j + 2. The request passes two clk stages
  // and the word register, so the access cycle starts at the third clk edge
  // after acc_req rises. The first edge j whose access cycle lies more than
  // offset cycles ahead is taken, and the event's vector is driven offset
  // cycles before the access cycle, before or after the read starts.
  string       placed_name [$];
  int          placed_offset [$];
  int          placed_stated [$];
  bit          placed_shown [$];
  logic [31:0] placed_data [$];

  task automatic read_around(input int row, input logic [11:0] address, input bit early, input int bin);
    int          offset;
    int          predicted;
    int          edges;
    int          t;
    int          outcome;
    int          first;
    bit          shown;
    logic [31:0] old;
    logic [31:0] data;

    offset = stated(row) - (early ? 1 : 0);
    if (bin == 1023 && block_kind == DATA && !pace_free)
      idle_until(last_data_end + BLOCK_CYCLES - 1);
    idle_input(1);
    repeat (4)
      @(posedge hclk);
    edges = 0;
    forever begin
      predicted = cycle + int'($floor(($realtime + 2.5 * (edges + 2) - clk_edge) / CLK_PERIOD)) + 3 + predict_shift;
      t = predicted - offset;
      if (t > cycle + 1)
        break;
      edges++;
    end
    old   = read_value(address);
    first = accesses;
    fork
      begin
        repeat (edges)
          @(posedge hclk);
        u_master.read(address, data, outcome);
      end
      begin
        while (cycle < t - 1) begin
          @(posedge clk);
          #SKEW;
        end
        send_bin(bin);
        drive(1'b0, 1'b0, '0);
      end
    join

    if (outcome != 0 || accesses != first + 1) begin
      fail($sformatf("read of 0x%03h about cycle %0d: outcome %0d, %0d accesses", address, t, outcome,
                     accesses - first));
      return;
    end
    if (access_cycle != predicted)
      fail($sformatf("read of 0x%03h performed in cycle %0d, placed in cycle %0d", address, access_cycle, predicted));
    if (data !== history[history_index(address)][(access_cycle + read_cycle) % 64])
      fail($sformatf("read of 0x%03h in access cycle %0d returned 0x%08h, register held 0x%08h", address,
                     access_cycle, data, history[history_index(address)][(access_cycle + read_cycle) % 64]));
    case (row)
      ROW_BUSY: shown = data[QUIET_BUSY];
      ROW_FALL: shown = !data[PHASE_PENDING];
      ROW_FRAMING: shown = data[FRAMING];
      default: shown = data != old;
    endcase
    placed_name.push_back(row_name[row]);
    placed_offset.push_back(access_cycle - t);
    placed_stated.push_back(stated(row));
    placed_shown.push_back(shown);
    placed_data.push_back(data);
    if (shown != (access_cycle - t >= stated(row)))
      fail($sformatf("read of %s in access cycle t + %0d %s the event, stated from t + %0d", row_name[row],
                     access_cycle - t, choose(shown, "shows", "does not show"), stated(row)));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each short reset falls at a random point of an hclk cycle, and a
  // transfer's address phase starts in that cycle or up to three cycles
  // later. Each is held 24 hclk cycles and released for 16.
  task automatic reset_edges();
    for (int n = 0; n < 16; n++) begin
      int          outcome;
      int          first;
      logic [31:0] data;
      @(posedge hclk);
      #(($urandom % 2400 + 50) / 1000.0);
      rst_n = 1'b0;
      repeat (n % 4)
        @(posedge hclk);
      first = accesses;
      if (n % 2 == 0)
        u_master.read(STATUS, data, outcome);
      else
        u_master.write(MU, 32'd9, outcome);
      error_check($sformatf("address phase %0d cycles after rst_n falls", n % 4), outcome, first, n % 4 >= 2);
      repeat (24)
        @(posedge hclk);
      #SKEW;
      rst_n = 1'b1;
      repeat (16)
        @(posedge hclk);
    end
  endtask

  // rst_n is held for 40 hclk cycles, over the stated minimum of 16. With
  // check set, the short resets come first, then transfers run through the
  // reset and after its release until one ends with OKAY.
  int release_edges = -1;

  task automatic core_reset(input bit check);
    idle_input(1);
    if (check)
      reset_edges();
    rst_n = 1'b0;
    if (check) begin
      for (int n = 0; n < 16; n++) begin
        int          outcome;
        int          first;
        logic [31:0] data;
        first = accesses;
        case (n % 4)
          0: u_master.read(ID, data, outcome);
          1: u_master.write(MU, 32'd9, outcome);
          2: u_master.read(STATUS, data, outcome);
          default: u_master.write(CTRL, 32'd1, outcome);
        endcase
        error_check($sformatf("access %0d with rst_n low", n), outcome, first, n > 0);
        repeat (n % 3)
          @(posedge hclk);
      end
    end
    repeat (40)
      @(posedge hclk);
    #SKEW;
    rst_n = 1'b1;
    block_number  = 0;
    last_data_end = -100000;
    phase_written = 0;
    pace_free     = 1'b0;
    if (check) begin
      int          outcome;
      int          first;
      logic [31:0] data;
      release_edges = 0;
      forever begin
        first = accesses;
        u_master.read(ID, data, outcome);
        release_edges += 1 + u_master.last_waits;
        if (outcome == 0)
          break;
        error_check("read after the rst_n release", outcome, first, 1'b1);
        if (release_edges > 40) begin
          fail("no OKAY within 40 hclk cycles of the rst_n release");
          break;
        end
      end
    end
    repeat (600)
      @(posedge clk);
  endtask

  // ==========================================================================
  // ERROR responses
  // ==========================================================================
  string error_name [$];
  int    error_outcome [$];
  int    error_waits_of [$];
  int    error_performed [$];

  // An access whose address phase comes before the slave's synchronizer has
  // seen rst_n fall (settled clear) may wait before its ERROR, which the
  // Interface Specification neither states nor excludes. Its wait is held to
  // the 4.1 bound alone, with the sweep's.
  task automatic error_check(input string name, input int outcome, input int first, input bit settled);
    #SKEW;
    error_name.push_back(name);
    error_outcome.push_back(outcome);
    error_waits_of.push_back(waits_of[$]);
    error_performed.push_back(accesses - first);
    if (outcome != error_response)
      fail($sformatf("%s: outcome %0d, stated %0d", name, outcome, error_response));
    if (settled && waits_of[$] != error_waits)
      fail($sformatf("%s: %0d wait states, stated %0d", name, waits_of[$], error_waits));
    if (accesses - first != error_accesses)
      fail($sformatf("%s: %0d accesses performed, stated %0d", name, accesses - first, error_accesses));
  endtask

  task automatic size_errors();
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      for (int write = 0; write < 2; write++) begin
        int          outcome;
        int          first;
        logic [31:0] data;
        hclk_stretch = ($urandom % 741) / 1000.0;
        repeat (2 + $urandom % 3)
          @(posedge hclk);
        first = accesses;
        u_master.transfer(write[0], MU, 3'(size), 32'd9, data, outcome);
        repeat (4)
          @(posedge hclk);
        error_check($sformatf("%s with hsize %0d", choose(write != 0, "write", "read"), size), outcome, first, 1'b1);
      end
    end
  endtask

  // ==========================================================================
  // Wait sweep
  // ==========================================================================
  // Reads and writes of every kind but G_DATA, single and back to back, each
  // after a random number of idle cycles, one of them stretched by 0 to
  // 740 ps, or with no idle cycle at all.
  function automatic logic [11:0] any_address();
    case ($urandom % 8)
      0:       return 12'h100 + 12'(4 * ($urandom % 960));
      1:       return G_DATA;
      default: return 12'(4 * ($urandom % 21));
    endcase
  endfunction

  // writes that leave every register as reset
  task automatic harmless_write(output logic [11:0] address, output logic [31:0] data);
    case ($urandom % 11)
      0:  begin address = ID;          data = $urandom; end
      1:  begin address = QUIET_DROPS; data = $urandom; end
      2:  begin address = BLOCKS;      data = $urandom; end
      3:  begin address = PWR_QUIET_3; data = $urandom; end
      4:  begin address = 12'h0FC;     data = $urandom; end
      5:  begin address = MU;          data = 32'd6; end
      6:  begin address = LAMBDA;      data = 32'd5; end
      7:  begin address = GAIN_1;      data = 32'd1024; end
      8:  begin address = G_ADDR;      data = 32'd0; end
      9:  begin address = STATUS;      data = 32'd0; end
      default: begin address = CTRL;   data = 32'd2; end
    endcase
  endtask

  task automatic sweep();
    for (int n = 0; n < transfers; n++) begin
      int          outcome;
      int          second;
      logic [11:0] address;
      logic [11:0] next_address;
      logic [31:0] data;
      logic [31:0] next_data;
      logic [31:0] rdata;
      if ($urandom % 3 != 0) begin
        hclk_stretch = ($urandom % 741) / 1000.0;
        repeat (1 + $urandom % 3)
          @(posedge hclk);
      end
      harmless_write(address, data);
      case ($urandom % 4)
        0: u_master.read(any_address(), rdata, outcome);
        1: u_master.write(address, data, outcome);
        2: begin
          u_master.write_read(address, data, any_address(), rdata, outcome, second);
          if (second != 0)
            outcome = second;
        end
        default: begin
          harmless_write(next_address, next_data);
          u_master.write_first(address, outcome);
          if (outcome == 0)
            u_master.write_next(data, 1'b1, next_address, outcome);
          if (outcome == 0)
            u_master.write_next(next_data, 1'b0, 12'd0, outcome);
        end
      endcase
      if (outcome != 0)
        fail($sformatf("sweep transfer %0d ended with outcome %0d", n, outcome));
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  // Data blocks with the sequencer off: BLOCKS, PWR_DATA, framing and the
  // pending bit, with placed reads about each boundary.
  task automatic data_rows();
    start_block(DATA);
    send_bins(0, 1022);
    read_around(ROW_BLOCKS, BLOCKS, 1'b1, 1023);
    start_block(DATA);
    send_bins(0, 1022);
    read_around(ROW_BLOCKS, BLOCKS, 1'b0, 1023);
    start_block(DATA);
    send_bins(0, 1022);
    read_around(ROW_PWR_DATA, PWR_DATA_0, 1'b1, 1023);
    start_block(DATA);
    send_bins(0, 1022);
    read_around(ROW_PWR_DATA, PWR_DATA_0, 1'b0, 1023);

    // blocks abandoned at bin 100
    for (int n = 0; n < 2; n++) begin
      start_block(DATA);
      send_bins(0, 99);
      if (n == 1)
        clear_status(FRAMING);
      start_block(DATA);
      start_rows[ROW_FRAMING] = 1'b1;
      read_around(ROW_FRAMING, STATUS, n == 0, 0);
      send_bins(1, 99);
    end
    send_bins(100, 1023);

    // QUIET written with the sequencer off
    for (int n = 0; n < 2; n++) begin
      rise_wanted = 1'b1;
      phase_written = 5 + n;
      reg_write(QUIET, phase_written);
      start_block(DATA);
      start_rows[ROW_FALL] = 1'b1;
      read_around(ROW_FALL, STATUS, n == 0, 0);
      send_bins(1, 1023);
    end
  endtask

  // The sequencer on: a sent quiet block, short blocks until the phase comes
  // round with the slot still held, a dropped quiet block and an 8th block
  // whose commit point meets the held slot, engine by engine.
  task automatic quiet_rows();
    int quiet_end;

    rise_wanted = 1'b1;
    reg_write(CTRL, 32'h3);
    phase_written = block_number % 8;
    reg_write(QUIET, phase_written);
    start_rows[ROW_FALL] = 1'b1;
    start_block(SENT);
    start_rows[ROW_BUSY] = 1'b1;
    read_around(ROW_BUSY, STATUS, 1'b1, 0);
    send_bins(1, 1023);
    quiet_end = cycle;

    // seven blocks of 64 bins, so every engine counts them
    clear_status(FRAMING);
    for (int n = 0; n < 7; n++) begin
      start_block(DATA);
      if (n == 1)
        start_rows[ROW_FRAMING] = 1'b1;
      send_bins(0, 63);
    end
    start_block(DROPPED);
    start_rows[ROW_DROP]  = 1'b1;
    start_rows[ROW_DROPS] = 1'b1;
    read_around(ROW_DROPS, QUIET_DROPS, 1'b1, 0);
    send_bins(1, 1023);

    start_block(DATA);
    send_bin(0);
    arm(ROW_SM_LATE, cycle);
    for (int e = 1; e < 4; e++) begin
      send_bins(16 * e - 15, 16 * e - 1);
      idle_input(1);
      wait_settled(ROW_SM_LATE + e - 1);
      clear_status(SM_LATE);
      send_bin(16 * e);
      arm(ROW_SM_LATE + e, cycle);
    end
    send_bins(49, 1023);

    // short blocks again, a second drop
    while (block_number % 8 != phase_written) begin
      start_block(DATA);
      send_bins(0, 63);
    end
    clear_status(QUIET_DROP);
    start_block(DROPPED);
    start_rows[ROW_DROP]  = 1'b1;
    start_rows[ROW_DROPS] = 1'b1;
    read_around(ROW_DROPS, QUIET_DROPS, 1'b0, 0);
    send_bins(1, 1023);

    // a quiet block sent with every slot free
    idle_until(quiet_end + SLOT_FREE);
    next_block_quiet();
    start_block(SENT);
    start_rows[ROW_BUSY] = 1'b1;
    read_around(ROW_BUSY, STATUS, 1'b0, 0);
    send_bins(1, 1023);
    idle_until(cycle + SLOT_FREE);
  endtask

  // Quiet blocks along one direction at m = 3 until the refresh meets pivot
  // faults. Each set bit is cleared while its quiet slot is held.
  int pivot_periods = 0;

  task automatic pivot_rows();
    rise_wanted = 1'b1;
    reg_write(CTRL, 32'h3);
    reg_write(LAMBDA, 32'd3);
    block_pattern = 1'b1;
    while (pivot_periods < PIVOT_PERIODS && samples[ROW_PIVOT] < PIVOT_EVENTS) begin
      int quiet_end;
      next_block_quiet();
      start_block(SENT);
      start_rows[ROW_BUSY] = 1'b1;
      send_bins(0, 1023);
      quiet_end = cycle;
      while (cycle < quiet_end + SLOT_FREE) begin
        if (sticky[PIVOT] && !armed[ROW_PIVOT])
          clear_status(PIVOT);
        else
          idle_input(1);
      end
      pivot_periods++;
    end
    block_pattern = 1'b0;
  endtask

  // Against the pacing rule at 3 lanes: after rst_n, two data blocks whose
  // bins 1023 come late_spacing apart, so that the second one's lanes start
  // late and the merge reads its later subbands before their reports.
  int late_t [2];
  int late_found_b [2];
  int late_found_engine [2];
  int late_measured [2];
  int late_after [2];
  int late_before [2];
  bit late_seen [2];
  string late_close;

  task automatic late_case(input int n);
    pace_free = 1'b1;
    start_block(DATA);
    send_bins(0, 1023);
    idle_until(last_data_end + late_spacing[n] - 1024);
    late_b     = -1;
    late_delay = -1;
    late_scan  = reachable[ROW_LATE];
    start_block(DATA);
    end_rows[ROW_PACE] = 1'b1;
    end_rows[ROW_LATE] = 1'b1;
    send_bins(0, 1023);
    late_t[n] = cycle;
    idle_until(late_t[n] + MERGE_OFFSET + 1024 + 200);
    late_scan            = 1'b0;
    late_seen[n]         = (late_delay >= 0);
    late_measured[n]     = late_delay;
    late_found_b[n]      = late_b;
    late_found_engine[n] = late_engine;
    // least lead of a report over its read among the subbands before b, and
    // those under 4 cycles
    late_before[n] = 1000000;
    late_close = "";
    if (late_b >= 0) begin
      late_after[n] = done_at[late_engine][late_k] - pop_at[late_engine][late_k];
      for (int b = 0; b < late_b; b += 16) begin
        int e;
        int k;
        e = (b / 16) % 4;
        k = 16 + b / 64;
        if (pop_at[e][k] - done_at[e][k] < late_before[n])
          late_before[n] = pop_at[e][k] - done_at[e][k];
        if (pop_at[e][k] - done_at[e][k] < 4) begin
          if (late_close != "")
            late_close = {late_close, ","};
          late_close = {late_close, $sformatf(" b = %0d by %0d", b, pop_at[e][k] - done_at[e][k])};
        end
      end
    end
    if (!reachable[ROW_LATE])
      return;
    if (late_b < 0 || !late_seen[n]) begin
      fail($sformatf("late case %0d: STATUS.late %s, first late subband at the pins %s", n,
                     choose(late_seen[n], "set", "not set"), choose(late_b >= 0, "found", "not found")));
      return;
    end
    samples[ROW_LATE]++;

    // The pins cannot tell a subband reported 1 to 3 cycles before its read,
    // which the merge takes as late.
    if (late_before[n] < 4)
      fail($sformatf("late case %0d: subbands before b = %0d reported under 4 cycles before their reads:%s", n,
                     late_b, late_close));
    if (late_measured[n] != MERGE_OFFSET + late_b - late_lead) begin
      wrong[ROW_LATE]++;
      fail($sformatf("STATUS.late shows the event of cycle %0d at t + %0d, stated t + %0d (b = %0d)", late_t[n],
                     late_measured[n], MERGE_OFFSET + late_b - late_lead, late_b));
    end
  endtask

  // Against the pacing rule: a quiet block, then data blocks with no gap.
  // The second sets pace and skip, and the third starts with every slot
  // taken, engine by engine.
  task automatic overflow_rows();
    rise_wanted = 1'b1;
    reg_write(CTRL, 32'h3);
    next_block_quiet();
    start_block(SENT);
    start_rows[ROW_BUSY] = 1'b1;
    send_bins(0, 1023);
    pace_free = 1'b1;
    start_block(DATA);
    send_bins(0, 1023);
    start_block(DATA);
    end_rows[ROW_PACE] = 1'b1;
    end_rows[ROW_SKIP] = 1'b1;
    send_bins(0, 1023);

    start_block(DATA);
    send_bin(0);
    arm(ROW_OVERFLOW, cycle);
    for (int e = 1; e < 4; e++) begin
      send_bins(16 * e - 15, 16 * e - 1);
      idle_input(1);
      wait_settled(ROW_OVERFLOW + e - 1);
      clear_status(OVERFLOW);
      send_bin(16 * e);
      arm(ROW_OVERFLOW + e, cycle);
    end
    send_bins(49, 1023);
    idle_input(MERGE_OFFSET + 1200);
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================
  function automatic string pad(input string text, input int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic string unreached(input int bit_number);
    string state;
    if (ever_set[bit_number])
      state = "was set";
    else
      state = "stayed clear";
    return $sformatf("not measured: no input reaches it at %0d lanes (bit %s)", LANES, state);
  endfunction

  task automatic report_delays();
    $display("Register delays at %0d lanes, first access cycle after the event at t (MERGE_OFFSET %0d)", LANES,
             MERGE_OFFSET);
    $display("  %s %s %s %s %s", pad("register", 30), pad("stated", 8), pad("events", 7), pad("measured", 12),
             "result");
    for (int row = 0; row < ROWS; row++) begin
      string figure;
      string range;
      string result;
      if (row == ROW_LATE)
        continue;
      figure = $sformatf("t + %0d", stated(row));
      if (!reachable[row])
        result = unreached(row_bit[row]);
      else if (samples[row] == 0)
        result = "NOT REACHED";
      else if (wrong[row] == 0 && missed[row] == 0)
        result = "as stated";
      else
        result = $sformatf("MISMATCH in %0d, not shown %0d", wrong[row], missed[row]);
      if (samples[row] == 0)
        range = "-";
      else if (least[row] == most[row])
        range = $sformatf("t + %0d", least[row]);
      else
        range = $sformatf("t + %0d..%0d", least[row], most[row]);
      $display("  %s %s %s %s %s", pad(row_name[row], 30), pad(figure, 8), pad($sformatf("%0d", samples[row]), 7),
               pad(range, 12), result);
      if (reachable[row] && samples[row] == 0)
        fail($sformatf("%s: no event reached it", row_name[row]));
    end
    if (!reachable[ROW_LATE]) begin
      $display("  %s %s %s %s %s", pad("STATUS.late", 30), pad("-", 8), pad("0", 7), pad("-", 12), unreached(LATE));
    end else begin
      for (int n = 0; n < 2; n++)
        if (late_seen[n] && late_found_b[n] >= 0)
          $display("  %s %s %s %s %s", pad("STATUS.late", 30),
                   pad($sformatf("t + %0d", MERGE_OFFSET + late_found_b[n] - late_lead), 8), pad("1", 7),
                   pad($sformatf("t + %0d", late_measured[n]), 12),
                   $sformatf("%s, spacing %0d, b = %0d (engine %0d), reported %0d after its read, earlier ones at least %0d ahead",
                             choose(late_measured[n] == MERGE_OFFSET + late_found_b[n] - late_lead, "as stated", "MISMATCH"),
                             late_spacing[n], late_found_b[n], late_found_engine[n], late_after[n], late_before[n]));
      if (samples[ROW_LATE] == 0)
        fail("STATUS.late: no event reached it");
    end
    $display("  pivot pulses %0d in %0d quiet periods, %0d measured", pivot_pulses, pivot_periods, samples[ROW_PIVOT]);

    $display("Placed reads, access cycle against the event at t");
    for (int n = 0; n < placed_name.size(); n++)
      $display("  %s t + %0d %s (stated from t + %0d), read 0x%08h", pad(placed_name[n], 30), placed_offset[n],
               pad(choose(placed_shown[n], "shows the event", "does not show it"), 17), placed_stated[n], placed_data[n]);
  endtask

  // Wait states by class: back to back (gap 0), after no idle cycle (gap 1)
  // and after idle cycles, reads and writes, and ERROR responses.
  task automatic report_waits();
    string names [6];
    int    count [6];
    int    longest [6];
    int    histogram [6][10];
    bit    phases [6][PHASE_BINS];
    int    covered [6];
    int    longest_single;
    int    longest_back;

    names[0] = "read, after idle cycles";
    names[1] = "write, after idle cycles";
    names[2] = "read or write, no idle cycle";
    names[3] = "read, back to back";
    names[4] = "write, back to back";
    names[5] = "ERROR response";
    for (int c = 0; c < 6; c++) begin
      count[c]   = 0;
      longest[c] = -1;
      covered[c] = 0;
      for (int w = 0; w < 10; w++)
        histogram[c][w] = 0;
      for (int p = 0; p < PHASE_BINS; p++)
        phases[c][p] = 1'b0;
    end
    for (int n = 0; n < waits_of.size(); n++) begin
      int c;
      if (write_of[n] && address_of[n] == G_DATA)
        continue;
      if (error_of[n])
        c = 5;
      else if (gap_of[n] == 0)
        c = write_of[n] ? 4 : 3;
      else if (gap_of[n] == 1)
        c = 2;
      else
        c = write_of[n] ? 1 : 0;
      count[c]++;
      if (waits_of[n] > longest[c])
        longest[c] = waits_of[n];
      histogram[c][(waits_of[n] > 9) ? 9 : waits_of[n]]++;
      if (phase_of[n] >= 0 && phase_of[n] < PHASE_BINS && !phases[c][phase_of[n]]) begin
        phases[c][phase_of[n]] = 1'b1;
        covered[c]++;
      end
    end

    $display("AHB wait states (hclk cycles with hreadyout low), stated at most %0d, back to back %0d", single_waits,
             back_waits);
    $display("  %s %s %s %s", pad("transfer", 30), pad("count", 7), pad("phases", 8),
             "transfers with 0 1 2 3 4 5 6 7 8 9+ wait states, longest");
    longest_single = -1;
    longest_back   = -1;
    for (int c = 0; c < 6; c++) begin
      string line;
      line = "";
      for (int w = 0; w < 10; w++)
        line = {line, $sformatf(" %0d", histogram[c][w])};
      $display("  %s %s %s %s, longest %0d", pad(names[c], 30), pad($sformatf("%0d", count[c]), 7),
               pad($sformatf("%0d/%0d", covered[c], PHASE_BINS), 8), line, longest[c]);
      if ((c < 3 || c == 5) && longest[c] > longest_single)
        longest_single = longest[c];
      if ((c == 3 || c == 4) && longest[c] > longest_back)
        longest_back = longest[c];
      if (c < 5 && covered[c] < PHASE_BINS)
        fail($sformatf("wait states of %s measured at %0d of %0d phases of %0.0f ps", names[c], covered[c], PHASE_BINS,
                       CLK_PERIOD * 1000.0 / PHASE_BINS));
    end
    $display("  longest not back to back %0d (stated at most %0d), back to back %0d (stated at most %0d)",
             longest_single, single_waits, longest_back, back_waits);
    if (longest_single > single_waits)
      fail($sformatf("hreadyout low for %0d hclk cycles, stated at most %0d", longest_single, single_waits));
    if (longest_back > back_waits)
      fail($sformatf("hreadyout low for %0d hclk cycles back to back, stated at most %0d", longest_back, back_waits));

    $display("ERROR responses, stated ERROR with %0d wait state and %0d accesses performed (before the slave has",
             error_waits, error_accesses);
    $display("seen rst_n fall: ERROR, %0d accesses and at most %0d wait states)", error_accesses, single_waits);
    for (int n = 0; n < error_name.size(); n++)
      $display("  %s outcome %0d, %0d wait states, %0d accesses", pad(error_name[n], 36), error_outcome[n],
               error_waits_of[n], error_performed[n]);
    $display("  first OKAY read after the rst_n release ended %0d hclk cycles after it", release_edges);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string spacing;

    void'($value$plusargs("transfers=%d", transfers));
    if ($value$plusargs("late_spacing=%s", spacing))
      void'($sscanf(spacing, "%d,%d", late_spacing[0], late_spacing[1]));

    // Every stated figure one off, to see each comparison fail.
    if ($test$plusargs("wrong")) begin
      blocks_delay++;
      pwr_delay++;
      pace_delay++;
      skip_delay++;
      framing_delay++;
      drop_delay++;
      busy_delay++;
      fall_delay++;
      near_delay++;
      far_delay++;
      late_lead++;
      pivot_delay++;
      rise_delay++;
      read_cycle++;
      single_waits--;
      back_waits--;
      error_response--;
      error_waits++;
      error_accesses++;
      predict_shift++;
      $display("Stated figures moved by one (+wrong)");
    end

    #600000;
    $error("UNIT FAIL, watchdog");
    $finish;
  end

  initial begin
    realtime started;

    repeat (4)
      @(posedge hclk);
    hresetn = 1'b1;
    repeat (60)
      @(posedge clk);
    rst_n = 1'b1;
    repeat (600)
      @(posedge clk);

    started = $realtime;
    sweep();
    size_errors();
    $display("wait sweep done at cycle %0d", cycle);
    data_rows();
    $display("data rows done at cycle %0d", cycle);
    quiet_rows();
    $display("quiet rows done at cycle %0d", cycle);
    core_reset(1'b1);
    pivot_rows();
    $display("pivot rows done at cycle %0d", cycle);
    for (int n = 0; n < 2; n++) begin
      core_reset(1'b0);
      late_case(n);
    end
    $display("late rows done at cycle %0d", cycle);
    core_reset(1'b0);
    overflow_rows();
    $display("overflow rows done at cycle %0d", cycle);

    report_delays();
    report_waits();
    if (faults == 0)
      $display("UNIT PASS");
    else
      $error("UNIT FAIL, %0d faults", faults);
    $finish;
  end

endmodule
