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

  // Divider pairs of the rebase, with as many multipliers for G M. One pair
  // keeps ahead of the lanes' prefetch while a subband's lane time is 120
  // cycles or more.
  localparam int REBASE_PAIRS = (SUB_CYCLES >= 120) ? 1 : 2;

endpackage
