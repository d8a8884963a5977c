.. ============================================================================
.. p2_p3_top_pipelining.rst : top misses and their RTL fix
.. ============================================================================

============================================
P2 and P3: top timing, and the RTL behind it
============================================

The first top placement (P2), with the engines as abstracts from P1, missed
by 643 ps over 463 endpoints. The report's worst paths were these:

::

  Startpoint: hresetn (input port clocked by hclk)
  Endpoint: u_regs/u_sync_hresetn/meta$_DFF_P_
                              -642.7   slack (VIOLATED)
  Startpoint: u_merge/late$_SDFF_PP0_
  Endpoint: u_regs/sticky[1]$_SDFF_PP0_
                              -203.5   slack (VIOLATED)
  Startpoint: u_reset_sync/u_sync/q$_DFF_P_
  Endpoint: g_go_west[0]$_SDFF_PP0_
                              -191.2   slack (VIOLATED)

Diagnosis: ``hresetn`` carried its 1.25 ns AHB input delay into the clk
synchronizer, whose crossing is bounded to 740 ps. The core reset left one
synchronizer for registers up to 800 um away, and the east engines' status
crossed the strip in one cycle. The complex gain and the power squares had
one stage each (-227 ps).

Fix, in the RTL: ``hresetn`` is registered on hclk before it crosses. The core
reset is copied into registers at the west end, centre and east end. Status
hops through a centre register. Gain takes four stages and power three. The
merge's internal wait shrank by the added cycles, so out_start still leaves
129 cycles after bin 1023, and all eight bench runs pass.

==========  ========  =========  =========  =========
run         WNS (ps)  TNS (ps)   endpoints  hold (ps)
==========  ========  =========  =========  =========
P2          -642.7    -30,762    463        +6.6
P3          -27.3     -85.7      5          +2.6
==========  ========  =========  =========  =========

The five endpoints left in P3 were full-adder ripple chains in ``u_gain`` and
``u_power``. Four placements of nearly the same RTL gave +19.4, -36.6, -27.3
and -20.5 ps there, so the spread is the placement's and not a trend. P5
(next record) placed the committed RTL at +17.6 ps. The adder chains remain
the top's closest paths and are watched at the clock tree stage.
