// ============================================================================
// kribi_quiet_seq.sv : quiet-block sequencer
// ============================================================================
module kribi_quiet_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       block_start,
  input  logic [2:0] block_number,
  input  logic       quiet_busy,
  input  logic       seq_en_cfg,
  input  logic [2:0] phase_cfg,
  output logic       blk_quiet,
  output logic       blk_drop,
  output logic       drop,
  output logic       phase_pending
);

  logic       seq_en_active;
  logic [2:0] phase_active;
  logic       seq_en_next;
  logic [2:0] phase_next;
  logic       quiet_next;

  // written values apply only at a start with every quiet slot free, so a
  // new phase can never claim a slot that an engine still holds
  always_comb begin
    if (quiet_busy) begin
      seq_en_next = seq_en_active;
      phase_next  = phase_active;
    end else begin
      seq_en_next = seq_en_cfg;
      phase_next  = phase_cfg;
    end
    quiet_next = seq_en_next && (block_number == phase_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_en_active <= 1'b0;
      phase_active  <= 3'd0;
      blk_quiet     <= 1'b0;
      blk_drop      <= 1'b0;
      drop          <= 1'b0;
    end else begin
      drop <= 1'b0;
      if (block_start) begin
        seq_en_active <= seq_en_next;
        phase_active  <= phase_next;
        blk_quiet     <= quiet_next;
        blk_drop      <= quiet_next && quiet_busy;
        drop          <= quiet_next && quiet_busy;
      end
    end
  end

  assign phase_pending = (seq_en_cfg != seq_en_active) || (phase_cfg != phase_active);

endmodule
