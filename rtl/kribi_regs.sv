// ============================================================================
// kribi_regs.sv : configuration and status registers
// ============================================================================
module kribi_regs (
  input  logic         clk,
  input  logic         rst_n,

  // access handshake from the AHB slave
  input  logic         ahb_rst_n,
  input  logic         acc_req,
  input  logic [11:0]  acc_addr,
  input  logic         acc_write,
  input  logic [31:0]  acc_wdata,
  output logic         acc_ack,
  output logic [31:0]  acc_rdata,

  // configuration
  output logic         seq_en,
  output logic [2:0]   phase,
  output logic         lms_en,
  output logic [1:0]   qam,
  output logic [3:0]   lambda,
  output logic [3:0]   mu,
  output logic [95:0]  gain,

  // equalizer word write
  output logic [7:0]   g_addr,
  output logic [31:0]  g_data,
  output logic [3:0]   g_go,
  input  logic         g_ack,

  // status
  input  logic         st_overflow,
  input  logic         st_late,
  input  logic         st_pivot,
  input  logic         st_framing,
  input  logic         st_quiet_drop,
  input  logic         st_sm_late,
  input  logic         st_pace,
  input  logic         st_skip,
  input  logic         quiet_busy,
  input  logic         phase_pending,
  input  logic         block_done,
  input  logic [95:0]  pwr_data,
  input  logic [95:0]  pwr_quiet
);

  // ==========================================================================
  // Handshake
  // ==========================================================================
  logic req;
  logic bus_rst_n;

  kribi_sync u_sync_req (
    .clk (clk),
    .d   (acc_req),
    .q   (req)
  );

  kribi_sync u_sync_hresetn (
    .clk (clk),
    .d   (ahb_rst_n),
    .q   (bus_rst_n)
  );

  logic       g_busy;
  logic       g_owned;
  logic [1:0] g_engine;
  logic       perform;
  logic       do_write;
  logic [9:0] word;

  // A request still raised from before a core reset is never performed:
  // the slave answers it with ERROR, and the core waits to see it fall.
  logic armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req) begin
      armed <= 1'b1;
    end
  end

  // The word address is taken into this domain on the synchronized request
  // and the access is performed from the next cycle, so that the decode and
  // the read multiplexer start from a core register, not from the crossing.
  logic word_taken;

  always_ff @(posedge clk) begin
    if (req) begin
      word <= acc_addr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_taken <= 1'b0;
    end else begin
      word_taken <= req;
    end
  end

  assign perform  = req && word_taken && armed && !acc_ack && !g_busy && bus_rst_n;
  assign do_write = perform && acc_write;

  // An hresetn drops the owner of a G write in progress but lets the write
  // finish, because the engine expects its request held until the ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_ack <= 1'b0;
      g_busy  <= 1'b0;
      g_owned <= 1'b0;
      g_go    <= 4'b0000;
    end else begin
      g_go <= 4'b0000;
      if (!bus_rst_n || !req) begin
        acc_ack <= 1'b0;
      end else if (perform && acc_write && (word == 10'h015)) begin
        g_busy  <= 1'b1;
        g_owned <= 1'b1;
        g_go[g_engine] <= 1'b1;
      end else if (perform) begin
        acc_ack <= 1'b1;
      end else if (g_busy && g_ack && g_owned) begin
        acc_ack <= 1'b1;
      end
      if (!bus_rst_n) begin
        g_owned <= 1'b0;
      end
      if (g_busy && g_ack) begin
        g_busy  <= 1'b0;
        g_owned <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_en   <= 1'b0;
      lms_en   <= 1'b1;
      qam      <= 2'd0;
      phase    <= 3'd0;
      lambda   <= 4'd5;
      mu       <= 4'd6;
      gain     <= {4{12'd0, 12'd1024}};
      g_addr   <= 8'd0;
      g_engine <= 2'd0;
      g_data   <= 32'd0;
    end else if (do_write) begin
      case (word)
        10'h001: begin
          seq_en <= acc_wdata[0];
          lms_en <= acc_wdata[1];
          qam    <= acc_wdata[3:2];
        end
        10'h002: phase <= acc_wdata[2:0];
        10'h003: begin
          if (acc_wdata[3:0] < 4'd3) begin
            lambda <= 4'd3;
          end else if (acc_wdata[3:0] > 4'd10) begin
            lambda <= 4'd10;
          end else begin
            lambda <= acc_wdata[3:0];
          end
        end
        10'h004: mu <= acc_wdata[3:0];
        10'h008: gain[23:0]  <= {acc_wdata[27:16], acc_wdata[11:0]};
        10'h009: gain[47:24] <= {acc_wdata[27:16], acc_wdata[11:0]};
        10'h00A: gain[71:48] <= {acc_wdata[27:16], acc_wdata[11:0]};
        10'h00B: gain[95:72] <= {acc_wdata[27:16], acc_wdata[11:0]};
        10'h014: begin
          g_addr   <= acc_wdata[7:0];
          g_engine <= acc_wdata[9:8];
        end
        10'h015: g_data <= acc_wdata;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  logic [7:0]  sticky;
  logic [7:0]  sticky_set;
  logic [7:0]  sticky_clear;
  logic [15:0] quiet_drops;
  logic [31:0] blocks;

  assign sticky_set   = {st_skip, st_pace, st_sm_late, st_quiet_drop, st_framing, st_pivot, st_late,
                         st_overflow};
  assign sticky_clear = (do_write && (word == 10'h005)) ? acc_wdata[7:0] : 8'd0;

  // a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky      <= 8'd0;
      quiet_drops <= 16'd0;
      blocks      <= 32'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (st_quiet_drop && (quiet_drops != 16'hFFFF)) begin
        quiet_drops <= quiet_drops + 16'd1;
      end
      if (block_done) begin
        blocks <= blocks + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] read_word;

  always_comb begin
    case (word)
      10'h000: read_word = 32'h4B52_4943;
      10'h001: read_word = {28'd0, qam, lms_en, seq_en};
      10'h002: read_word = {29'd0, phase};
      10'h003: read_word = {28'd0, lambda};
      10'h004: read_word = {28'd0, mu};
      10'h005: read_word = {22'd0, phase_pending, quiet_busy, sticky};
      10'h006: read_word = {16'd0, quiet_drops};
      10'h007: read_word = blocks;
      10'h008: read_word = {4'd0, gain[23:12], 4'd0, gain[11:0]};
      10'h009: read_word = {4'd0, gain[47:36], 4'd0, gain[35:24]};
      10'h00A: read_word = {4'd0, gain[71:60], 4'd0, gain[59:48]};
      10'h00B: read_word = {4'd0, gain[95:84], 4'd0, gain[83:72]};
      10'h00C: read_word = {8'd0, pwr_data[23:0]};
      10'h00D: read_word = {8'd0, pwr_data[47:24]};
      10'h00E: read_word = {8'd0, pwr_data[71:48]};
      10'h00F: read_word = {8'd0, pwr_data[95:72]};
      10'h010: read_word = {8'd0, pwr_quiet[23:0]};
      10'h011: read_word = {8'd0, pwr_quiet[47:24]};
      10'h012: read_word = {8'd0, pwr_quiet[71:48]};
      10'h013: read_word = {8'd0, pwr_quiet[95:72]};
      10'h014: read_word = {22'd0, g_engine, g_addr};
      default: read_word = 32'd0;
    endcase
  end

  // Read data has no reset: a read performed just before rst_n must still
  // return its word when the acknowledge reaches hclk after the reset.
  always_ff @(posedge clk) begin
    if (perform && !acc_write) begin
      acc_rdata <= read_word;
    end
  end

endmodule
