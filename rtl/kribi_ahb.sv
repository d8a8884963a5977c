// ============================================================================
// kribi_ahb.sv : AHB-Lite slave, accesses passed to clk
// ============================================================================
module kribi_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // core reset, raw and after its synchronizer
  input  logic        rst_n,
  input  logic        core_rst_n,

  // hresetn registered on hclk, for the clk side of the handshake
  output logic        ahb_rst_n,

  // access handshake to the register file
  output logic        acc_req,
  output logic [11:0] acc_addr,
  output logic        acc_write,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  // The port carries the AHB input delay, so it is registered here before it
  // crosses into clk. The slave itself still resets on the port.
  always_ff @(posedge hclk) begin
    ahb_rst_n <= hresetn;
  end

  logic ack;
  logic rst_seen_n;
  logic core_ready;
  logic core_busy;

  kribi_sync u_sync_ack (
    .clk (hclk),
    .d   (acc_ack),
    .q   (ack)
  );

  kribi_sync u_sync_rst (
    .clk (hclk),
    .d   (rst_n),
    .q   (rst_seen_n)
  );

  kribi_sync u_sync_core (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_ready)
  );

  // the raw reset gives the earliest assertion, the core reset the release
  assign core_busy = !rst_seen_n || !core_ready;

  // ==========================================================================
  // Transfer control
  // ==========================================================================
  typedef enum logic [2:0] {
    READY,
    DATA,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;
  logic   transfer;

  assign transfer = hsel && htrans[1] && hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state     <= READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
      acc_req   <= 1'b0;
    end else begin
      case (state)
        READY, ERROR2: begin
          if (transfer && ((hsize != 3'b010) || core_busy)) begin
            state     <= ERROR1;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (transfer) begin
            state     <= DATA;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            state     <= READY;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
          end
        end

        // the request waits until the previous acknowledge has fallen
        DATA: begin
          if (core_busy) begin
            state <= ERROR1;
            hresp <= 1'b1;
          end else if (!ack) begin
            state   <= WAIT;
            acc_req <= 1'b1;
          end
        end

        WAIT: begin
          if (core_busy) begin
            state   <= ERROR1;
            hresp   <= 1'b1;
            acc_req <= 1'b0;
          end else if (ack) begin
            state     <= READY;
            hreadyout <= 1'b1;
            acc_req   <= 1'b0;
            if (!acc_write) begin
              hrdata <= acc_rdata;
            end
          end
        end

        ERROR1: begin
          state     <= ERROR2;
          hreadyout <= 1'b1;
        end

        // unused encodings return to READY with no request raised
        default: begin
          state     <= READY;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          acc_req   <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Access registers
  // ==========================================================================
  // Not reset, and loaded only while no request is raised, so the clk side
  // never sees them change under a request that an hresetn has just dropped.
  always_ff @(posedge hclk) begin
    if (transfer && ((state == READY) || (state == ERROR2))) begin
      acc_addr  <= haddr;
      acc_write <= hwrite;
    end
    if (state == DATA) begin
      acc_wdata <= hwdata;
    end
  end

endmodule
