.. ============================================================================
.. mutants.rst : first mutant runs at both levels
.. ============================================================================

=====================
Mutants, first runs
=====================

The first mutant run of the top failed before any mutant: with no mutant on,
the workload run of the RTL as the sign-off tool's front end reads it put out
zero vectors. The lanes wrote their z buffer from 16 processes with a
variable parity index, and that front end took each process as a driver of
the whole buffer and kept one. With one process per parity and constant
indices (commit e367756) both readings agree.

The second pair of runs, on commit 7ba81b0 at 4 cores, passed at both levels.
The table below gives the figures.

=============  ========  ==========  ========
level          result    survivors   time
=============  ========  ==========  ========
kribi          PASS      7           855 s
kribi_engine   PASS      2           278 s
=============  ========  ==========  ========

The top's survivors are listed below. They pass the bars but have no better
test yet, which is open.

* kribi_outbuf.sv:123, bit 0 of the done_pending increment stuck at 1.
* kribi_sm_tail.sv:181, a constant bit inverted in value < P_MIN.
* kribi_sync.sv:13, u_ahb.u_sync_rst.q stuck at 1.
* u_sm.g_k[7].part[6] stuck at 0.
* kribi_coef.sv:511, update_we stuck at 1 in the slot select.
* kribi_lanes.sv:307, stage_valid stuck at 0 in lanes_idle.
* kribi_chol.sv:254, a lane's rst_n stuck at 1 in the refresh's processed flag.
