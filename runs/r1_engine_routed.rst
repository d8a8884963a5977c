.. ============================================================================
.. r1_engine_routed.rst : engine clock tree, routing and GDS
.. ============================================================================

===============================================
R1: kribi_engine through clock tree and routing
===============================================

The placement of P4 was taken through the clock tree, global and detailed
routing on M1 to M6, filler cells, the final report and the GDS merge. The
stage figures below are from build/kribi_engine/stages (worst over SS and FF,
extracted wires from detailed routing on).

================  ========  ========  =========  =========  =====================
stage             WNS (ps)  TNS (ps)  hold (ps)  hold TNS   overflow, DRC
================  ========  ========  =========  =========  =====================
placed (P4)       -0.6      -0.6      +5.2       0          --
clock tree        -12.4     -173.4    -4.7       -152.4     --
global route      -11.6     -57.0     -1.3       -1.3       298 edges (1)
detailed route    -0.2      -0.2      -9.3       -181.9     DRC 0, antenna 0
final             -0.2      -0.2      -9.3       -180.9     GDS merged
================  ========  ========  =========  =========  =====================

(1) Edges over the router's reduced capacity, by 301 tracks in all, at the
mouths of the SRAM pin channels (x 75 to 125 um and 200 to 225 um). No edge
was short of real tracks and detailed routing ended clean.

Three faults of the first attempt were found and fixed. The stock tree step
read the placement from before timing repair, so the repaired placement is
now copied in first. An SRAM clock pin (25 fF) hung on a register leaf slowed
that leaf by about 40 ps, so each SRAM gets a buffer of its own off the
register tree. Placement repair had removed the buffers of in_quiet and
scan_in[2], which broke the port-buffer rule, so the hook after the tree puts
one back. Three repair tries that did not converge (hold padding at the cost
of setup, a larger setup margin, keeping port buffers) were undone.

The clock arrivals at the final stage, from flow/report_clock.tcl, are listed
below (ps, mean of early and late).

=======  ==========  ======  ======  ======  ======
corner   sinks       min     max     mean    spread
=======  ==========  ======  ======  ======  ======
SS       registers   256.6   278.2   265.7   21.6
SS       SRAMs       275.3   286.2   280.5   10.9
SS       all         256.6   286.2   265.7   29.7
FF       all         138.9   169.0   149.8   30.1
=======  ==========  ======  ======  ======  ======

That meets the plan's 230 to 290 ps with at most 60 ps of skew. Hold buffers
are 2,743 cells, 214 um2, 1.3% of cell area.

A partial sign-off (``--only slack,electrical,clocks,routing``) on this layout
gave these lines:

::

  electrical  PASS 13 of 13
  routing     PASS 6 of 6     router_violations=0
  slack       FAIL 35 of 36   setup/func/SS: -0.003521 ns, cfg_g_addr[0] to
              g_addr_q[0]$_DFF_P_/D; 2 of 34887 endpoints miss
  clocks      PASS 10 of 10   clock_latency_ns=0.268 clock_skew_ns=0.024
                              port_skew_ns=0.012 clock_slew_ps=26.6
  hold_slack_func_FF_ns=0.011105  setup_slack_shift_SS_ns=2.311

The clocks check stopped with an error of the tool's own in the combined run
(it looked for a slack log before that job wrote it) and passed 10 of 10 when
run alone on the same layout. The two setup misses are input-port paths whose
port buffer is an HB1xp67, a cell on the don't-use list that the repair left;
they are open, with the flow's -0.2 ps and -9.3 ps, in signoff/pending.

Not run: power, ir, drc, lvs, equivalence, gate simulation on this netlist,
and the top on the routed engine's views.
