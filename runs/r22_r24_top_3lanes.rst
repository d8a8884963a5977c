.. ============================================================================
.. r22_r24_top_3lanes.rst : 3-lane top, clock gates out, layout R24
.. ============================================================================

===================================
R22 to R24: the top at 3 lanes
===================================

1 Clock gates at the top
========================

R22 placed the top (749.808 x 197.10 um) with 11 clock gates on its gain
stages, power stages and bus fields. The tree builder built each gated net
as a tree of its own, 137 to 303 ps below its gate, and the gates hung on
leaves of the register tree::

    [INFO FLW-0951] engine pins 244.3 ps, target 488.3 ps, top registers 634.4 ps (4172), tree below clk_top 466.2 ps
    [WARNING FLW-0954] top registers 146.1 ps from the target

Hold repair then padded the paths between gated and free registers (-343 ps
of hold after the tree, 16,506 tracks of global-route overflow), and the run
was stopped. The placer had left every gate in the spine, 180 um from its
registers, since it does not see the gated nets. R23 moved each gate to the
centre of its registers before the tree (flow/kribi/clock_trunk.tcl), which
left the registers 112.7 ps late. Balancing gated against free branches at
the top would need a tree of its own design, and the top draws about 4% of
the block's power, so the top's gates were taken out of the RTL (commit
318dc88). The engines keep theirs.

2 Layout R24
============

R24 is the top without gates on the R21 engine. The router left no DRC
marker. The flow's per-corner static timing and the clock report are listed
below.

==================================  ==================
figure                              R24
==================================  ==================
setup SS / hold FF                  +12.8 / +10.5 ps
engine clock pins, SS               234.7 to 237.2 ps
top registers, SS                   465.4 to 507.3 ps
top registers after the pins, SS    229 to 271 ps
delay chain ahead of clk_top_root   1 BUFx2 (RVT)
==================================  ==================

The top's registers reach 11 ps past the window of 200 to 260 ps after the
pins. Their mean moved 3.6 ps later from the tree to the routed layout, and
the chain ended 8.3 ps late at the tree, so an aim of 226 ps in place of
244 ps (CLOCK_TOP_LATENCY) would centre them. That run was not made. No
sign-off run was made on R24 except a drop check alone (see the README for
its result, or its absence).
