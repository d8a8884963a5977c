// ============================================================================
// kribi_pkg.sv : sizing parameter and derived constants
// ============================================================================
// A build at another size defines KRIBI_LANES (3 to 10).
`ifndef KRIBI_LANES
`define KRIBI_LANES 3
`endif

package kribi_pkg;

  // combiner lanes per engine, 3 to 10
  localparam int LANES = `KRIBI_LANES;

  // lane cycles per subband and per block
  localparam int SUB_CYCLES   = 4 * ((120 + LANES - 1) / LANES);
  localparam int BLOCK_CYCLES = 16 * SUB_CYCLES;

  // merge start after a block's last bin, at the ports
  localparam int MERGE_OFFSET = 129 + ((BLOCK_CYCLES > 1024) ? (BLOCK_CYCLES - 1024) : 0);

  // Rebase ways, each with its own dividers and multipliers. One way keeps
  // ahead of the lanes' prefetch only while a subband's lane time is longer
  // than a way's interval of 155 cycles. From 8 lanes the lanes take 32 of
  // every SUB_CYCLES cycles of the G port, and a third way uses the port
  // better between two blocks.
  localparam int REBASE_WAYS = (SUB_CYCLES > 155) ? 1 : ((SUB_CYCLES >= 72) ? 2 : 3);

endpackage
