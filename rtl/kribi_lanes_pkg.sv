// ============================================================================
// kribi_lanes_pkg.sv : lane schedule built at elaboration
// ============================================================================
package kribi_lanes_pkg;

  // Items of one group period, in priority order:
  //   0..15  y(a,i)   4 terms, G_ik * z_k(a), k = 3 down to 0
  //   16..31 z(a,i)   4-i terms, W_ik * x_k(a), k = i up to 3
  //   32..47 lms(i,k) 1 term, e_i * conj(z_k(0))
  localparam int ITEMS   = 48;
  localparam int FIRST_Z = 16;
  localparam int FIRST_L = 32;

  // issue-to-use distances of the lane pipeline
  localparam int LAT_Z = 5;
  localparam int LAT_E = 6;
  localparam int LAT_A = 5;

  // placement word of one item: {start[5:0], lane[3:0]}
  localparam int PLACE_W = 10;
  localparam int SCHED_W = ITEMS * PLACE_W + 1;

  // operation word: {kind, a, i, k, first, last}
  localparam int OP_W = 10;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_Z    = 2'd1;
  localparam logic [1:0] OP_Y    = 2'd2;
  localparam logic [1:0] OP_LMS  = 2'd3;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  function automatic int period(input int lanes);
    return (120 + lanes - 1) / lanes;
  endfunction

  function automatic int item_size(input int n);
    if (n < FIRST_Z)
      return 4;
    if (n < FIRST_L)
      return 4 - (n % 4);
    return 1;
  endfunction

  function automatic int item_lane(input logic [SCHED_W-1:0] sched, input int n);
    return int'(sched[n*PLACE_W +: 4]);
  endfunction

  function automatic int item_start(input logic [SCHED_W-1:0] sched, input int n);
    return int'(sched[n*PLACE_W + 4 +: 6]);
  endfunction

  function automatic int item_last(input logic [SCHED_W-1:0] sched, input int n);
    return item_start(sched, n) + item_size(n) - 1;
  endfunction

  // ==========================================================================
  // List scheduler
  // ==========================================================================
  // Cycle by cycle, every free lane takes the first item in priority order
  // that fits in the period and whose operands are ready. With use_prev the
  // z results of the previous pass bound the start of each y item.
  function automatic logic [SCHED_W-1:0] schedule_pass(input int lanes,
                                                      input logic [SCHED_W-1:0] prev,
                                                      input bit use_prev);
    logic [SCHED_W-1:0] sched;
    int  p;
    int  free_at [16];
    bit  placed [ITEMS];
    int  y_end [4];
    bit  taken;
    bit  ready;
    int  size;
    int  a;
    int  k;
    int  z_item;
    int  count;

    p     = period(lanes);
    sched = '0;
    count = 0;
    for (int l = 0; l < 16; l++)
      free_at[l] = 0;
    for (int n = 0; n < ITEMS; n++)
      placed[n] = 1'b0;
    for (int i = 0; i < 4; i++)
      y_end[i] = 1000;

    for (int c = 0; c < p; c++) begin
      for (int l = 0; l < lanes; l++) begin
        if (free_at[l] == c) begin
          taken = 1'b0;
          for (int n = 0; n < ITEMS; n++) begin
            size  = item_size(n);
            ready = !taken && !placed[n] && (c + size <= p);
            if (ready && n < FIRST_Z && use_prev) begin
              a = n / 4;
              for (int pos = 0; pos < 4; pos++) begin
                k      = 3 - pos;
                z_item = FIRST_Z + 4 * a + k;
                if (item_last(prev, z_item) + LAT_Z - p > c + pos)
                  ready = 1'b0;
              end
            end
            if (ready && n >= FIRST_L) begin
              if (y_end[(n - FIRST_L) / 4] + LAT_E > c)
                ready = 1'b0;
            end
            if (ready) begin
              taken     = 1'b1;
              placed[n] = 1'b1;
              count     = count + 1;
              free_at[l] = c + size;
              sched[n*PLACE_W +: PLACE_W] = {6'(c), 4'(l)};
              if (n < 4)
                y_end[n] = c + 3;
            end
          end
          if (!taken)
            free_at[l] = c + 1;
        end
      end
    end

    sched[SCHED_W-1] = (count == ITEMS);
    return sched;
  endfunction

  // ==========================================================================
  // Schedule check
  // ==========================================================================
  function automatic int update_delay(input int lanes, input logic [SCHED_W-1:0] sched);
    int last;
    last = 0;
    for (int n = FIRST_L; n < ITEMS; n++)
      if (item_start(sched, n) > last)
        last = item_start(sched, n);
    last = last + LAT_A - period(lanes);
    return (last > 0) ? last : 0;
  endfunction

  function automatic bit schedule_ok(input int lanes, input logic [SCHED_W-1:0] sched);
    bit ok;
    int p;
    int a;
    int i;
    int k;
    int s;
    int delay;
    p  = period(lanes);
    ok = sched[SCHED_W-1];
    for (int n = 0; n < FIRST_Z; n++) begin
      a = n / 4;
      i = n % 4;
      s = item_start(sched, n);
      for (int pos = 0; pos < 4; pos++) begin
        k = 3 - pos;
        if (item_last(sched, FIRST_Z + 4 * a + k) + LAT_Z - p > s + pos)
          ok = 1'b0;
      end
      // error of vector 0 is formed inside its own period
      if (a == 0 && item_last(sched, n) + LAT_E > p)
        ok = 1'b0;
    end
    delay = update_delay(lanes, sched);
    for (int n = FIRST_L; n < ITEMS; n++) begin
      i = (n - FIRST_L) / 4;
      k = n % 4;
      s = item_start(sched, n);
      if (item_last(sched, i) + LAT_E > s)
        ok = 1'b0;
      if (item_last(sched, FIRST_Z + k) + LAT_Z - p > s)
        ok = 1'b0;
      // two accumulators a cycle are read before the next subband writes them
      if (delay + (n - FIRST_L) / 2 > s + LAT_A - 1)
        ok = 1'b0;
    end
    return ok;
  endfunction

  function automatic logic [SCHED_W-1:0] schedule(input int lanes);
    logic [SCHED_W-1:0] first;
    logic [SCHED_W-1:0] second;
    first = schedule_pass(lanes, '0, 1'b0);
    if (schedule_ok(lanes, first))
      return first;
    second = schedule_pass(lanes, first, 1'b1);
    second[SCHED_W-1] = schedule_ok(lanes, second);
    return second;
  endfunction

  // ==========================================================================
  // Table lookups
  // ==========================================================================
  function automatic logic [OP_W-1:0] op_at(input logic [SCHED_W-1:0] sched, input int lane,
                                            input int cycle);
    logic [OP_W-1:0] op;
    int s;
    int pos;
    int size;
    op = '0;
    for (int n = 0; n < ITEMS; n++) begin
      s    = item_start(sched, n);
      size = item_size(n);
      if (item_lane(sched, n) == lane && cycle >= s && cycle < s + size) begin
        pos = cycle - s;
        if (n < FIRST_Z)
          op = {OP_Y, 2'(n / 4), 2'(n % 4), 2'(3 - pos), pos == 0, pos == size - 1};
        else if (n < FIRST_L)
          op = {OP_Z, 2'((n - FIRST_Z) / 4), 2'(n % 4), 2'(n % 4 + pos), pos == 0,
                pos == size - 1};
        else
          op = {OP_LMS, 2'd0, 2'((n - FIRST_L) / 4), 2'(n % 4), 1'b1, 1'b1};
      end
    end
    return op;
  endfunction

  // a y vector whose last result lands after the period boundary
  function automatic bit y_late(input int lanes, input logic [SCHED_W-1:0] sched, input int a);
    bit late;
    late = 1'b0;
    for (int i = 0; i < 4; i++)
      if (item_last(sched, 4 * a + i) + 4 >= period(lanes))
        late = 1'b1;
    return late;
  endfunction

endpackage
