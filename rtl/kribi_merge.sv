// ============================================================================
// kribi_merge.sv : in-order merge of the four engine outputs
// ============================================================================
module kribi_merge (
  input  logic         clk,
  input  logic         rst_n,

  // reset of out_valid and out_start, straight from the synchronizer
  input  logic         out_rst_n,

  // a data block's bin 1023 left the framing stage
  input  logic         data_done,

  // engine pins
  output logic [3:0]   eng_pop,
  input  logic [3:0]   eng_valid,
  input  logic [383:0] eng_data,
  input  logic [3:0]   eng_sub_done,

  // output stream
  output logic         out_valid,
  output logic         out_start,
  output logic [95:0]  out_data,

  output logic         late,
  output logic         skip
);

  // Bin 1023 is at the ports in cycle T and data_done, after its centre and
  // east hops, in T+4. The slot counter runs 120 cycles after T for slot 0,
  // and a west pop then takes 9 cycles to out_* (two pop hops, 4 in the
  // engine, two output hops and the output register). East pops are one
  // cycle later, with one hop fewer.
  localparam int WAIT_CYCLES = kribi_pkg::MERGE_OFFSET - 15;
  localparam int WAIT_BITS   = $clog2(WAIT_CYCLES + 1);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  logic       waiting;
  logic [WAIT_BITS-1:0] wait_count;
  logic       reading;
  logic [9:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
      reading    <= 1'b0;
      slot       <= 10'd0;
    end else begin
      if (data_done) begin
        waiting    <= 1'b1;
        wait_count <= WAIT_BITS'(WAIT_CYCLES);
      end else if (waiting) begin
        wait_count <= wait_count - 1'b1;
        if (wait_count == '0) begin
          waiting <= 1'b0;
        end
      end

      if (waiting && (wait_count == '0)) begin
        reading <= 1'b1;
        slot    <= 10'd0;
      end else if (reading) begin
        slot <= slot + 10'd1;
        if (slot == 10'd1023) begin
          reading <= 1'b0;
        end
      end
    end
  end

  logic [3:0] slot_pop;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      slot_pop[e] = reading && (slot[5:4] == 2'(e));
    end
  end

  // ==========================================================================
  // Pop hops
  // ==========================================================================
  // west: east end, then near the west pair's output pins
  logic [1:0] west_pop;

  // east: one extra cycle to match the shorter return
  logic [1:0] east_delay;
  logic [1:0] east_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_pop     <= 2'b00;
      east_delay   <= 2'b00;
      east_pop     <= 2'b00;
      eng_pop      <= 4'b0000;
    end else begin
      west_pop     <= slot_pop[1:0];
      east_delay   <= slot_pop[3:2];
      east_pop     <= east_delay;
      eng_pop[1:0] <= west_pop;
      eng_pop[3:2] <= east_pop;
    end
  end

  // ==========================================================================
  // Output bus
  // ==========================================================================
  // near the west pair, then at the east end
  logic [95:0] west_data;
  logic [95:0] west_far_data;
  logic [95:0] east_data;

  always_ff @(posedge clk) begin
    west_data     <= eng_valid[0] ? eng_data[95:0] : eng_data[191:96];
    west_far_data <= west_data;
    east_data     <= eng_valid[2] ? eng_data[287:192] : eng_data[383:288];
  end

  // schedule delayed to the output register
  logic [7:0] valid_d;
  logic [7:0] start_d;
  logic [7:0] west_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_d  <= '0;
      start_d  <= '0;
      out_data <= '0;
    end else begin
      valid_d <= {valid_d[6:0], reading};
      start_d <= {start_d[6:0], reading && (slot == 10'd0)};
      if (!valid_d[7]) begin
        out_data <= '0;
      end else if (west_d[7]) begin
        out_data <= west_far_data;
      end else begin
        out_data <= east_data;
      end
    end
    west_d <= {west_d[6:0], !slot[5]};
  end

  // The two flags take the synchronizer's reset and not the east copy, so
  // that they fall as early after rst_n as they would without the copy.
  always_ff @(posedge clk) begin
    if (!out_rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= valid_d[7];
      out_start <= start_d[7];
    end
  end

  // ==========================================================================
  // Late check
  // ==========================================================================
  // Each engine's count of finished subbands not yet read. A subband read
  // before its report arrives drives the count negative, and the late report
  // brings it back.
  logic [3:0] sub_done_near;
  logic [1:0] sub_done_far;
  logic [3:0] sub_done;
  logic [3:0] sub_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_done_near <= 4'b0000;
      sub_done_far  <= 2'b00;
    end else begin
      sub_done_near <= eng_sub_done;
      sub_done_far  <= sub_done_near[1:0];
    end
  end

  assign sub_done = {sub_done_near[3:2], sub_done_far};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      sub_start[e] = slot_pop[e] && (slot[3:0] == 4'd0);
    end
  end

  logic signed [5:0] ready_count [4];
  logic        [3:0] late_now;

  for (genvar e = 0; e < 4; e++) begin : g_ready
    assign late_now[e] = sub_start[e] && !sub_done[e] && (ready_count[e] <= 6'sd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_count[e] <= 6'sd0;
      end else if (sub_done[e] != sub_start[e]) begin
        if (sub_done[e]) begin
          if (ready_count[e] != 6'sd31) begin
            ready_count[e] <= ready_count[e] + 6'sd1;
          end
        end else if (ready_count[e] != -6'sd32) begin
          ready_count[e] <= ready_count[e] - 6'sd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else begin
      late <= |late_now;
    end
  end

  // ==========================================================================
  // Skip check
  // ==========================================================================
  // A block end in the cycle in which the wait expires still lets the
  // waiting block be read, so only a count other than 0 loses it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 1'b0;
    end else begin
      skip <= data_done && waiting && (wait_count != '0);
    end
  end

endmodule
