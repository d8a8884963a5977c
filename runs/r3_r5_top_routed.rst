.. ============================================================================
.. r3_r5_top_routed.rst : the top through its tree and routing
.. ============================================================================

========================================
R3 to R5: the top's tree and first route
========================================

These runs took the top from its placement on the routed engine's views
through the clock tree, routing and GDS for the first time, and the engine
once more with its port buffers kept (R4). All are at 8 threads, seed 1.

1 Clock tree
============

The trunk (``flow/kribi/clock_trunk.tcl``) first had a buffer every 80 um in
RVT cells. The engine pins then saw the clock at 424 ps at SS, and the top
registers, balanced to the engines' registers, at 678 ps, past the 650 ps
limit. With LVT buffers every 130 um the pins are at 303 ps, on the plan's
300 ps budget.

The tree builder's own clusters in the 40 um wide west end ran up to 94 um
(``clknet_leaf_17_clk_top`` spanned 6 to 42 um in x and 1.5 to 95 um in y),
with 331 ps of slew at the far flops and 79 ps of setup lost on the gain's
paths. With leaf clusters of at most 25 um and a 60 ps slew aim the tree met
the CTS stage at +13.7 ps setup.

2 Global route
==============

The first global route failed:

.. code-block:: text

   [WARNING GRT-1285] 1639 nets must cross the edge of the area from (0.0, 0.0)
   to (40.5, 198.7) um, but at these settings the router counts 520 tracks
   across it, so the route can't finish.

The spine's mouth at the west end carries about 230 bits by the plan. A count
of the crossing nets by module showed why it carried 1,639: the placer kept
every cell outside the end regions' groups out of the regions, so the input
buffers, the repair buffers of the west end's own nets (2,810 of them) and
the stream's input registers in ``u_dist`` stood in the spine beside the
mouth, and nets ran out and back. Without the regions the placer keeps the
west end's logic there on its own, and global routing passed with no edge
short of tracks.

The first detailed route then left 61 markers, all Metal Spacing between
VDD and VSS straps on M8 (12) and M9 (49). The technology wants 1.0 um beside
straps wider than 1.0 um over long runs, and they stood 0.8 um apart. They
are now 1.2 um apart, and the bump feed points were written again.

3 Hold repair at global route
=============================

R4 routed clean but ended at -76.5 ps setup, on the output bus from the west
pair to the merge (``u_engine0`` to ``u_merge/west_data[34]``) through eleven
hold buffers. At the CTS stage the same path had +27.4 ps of hold and +271.7
ps of setup. The global-route estimate placed the top's register tree at 604
to 723 ps at SS (551 to 562 after the tree, 523 to 567 once extracted), so
repair there padded hold against a capture clock that the wires never gave.
The top now skips repair at global route (``SKIP_INCREMENTAL_REPAIR``), and
the repair on extracted wires after detailed routing does the work.

4 Figures
=========

The figures of the three runs are below (flow, worst over SS and FF; routed
stages on extracted wires).

=================================  =============  =============  =============
figure                             R3             R4             R5
=================================  =============  =============  =============
top placed setup / hold (ps)       +20.4 / +2.5   +20.4 / +2.5   +20.4 / +2.5
top CTS setup / hold (ps)          +10.0 / +15.0  +7.7 / +15.0   +7.7 / +15.0
top global route                   failed         passed         passed
top routed setup / hold (ps)       +3.8 / +9.5    -76.5 / +10.3  +5.7 / +8.9
top router DRC                     61             0              0
engine pins at SS (ps)             290.8-307.6    288.8-303.3    303.9-325.5
top registers at SS, mean (ps)     557.5          550.7          562.8
engine routed setup / hold (ps)    -11.5 / -2.2   +0.4 / -4.7    (as R4)
=================================  =============  =============  =============

R3's top was placed with the regions and failed global route; its routed
figures are from the same commit without them, before the strap spacing was
changed. R3's engine kept its output buffers at their first size as well.
The engine's hold figures are the flow's, whose port budgets count from
another reference register than sign-off's (run S1 read -1.3 ps where the
flow read -22.0 ps).

The four engine pins in R5 spread over 21.6 ps at SS, against the plan's
20 ps. Both branches have the same cells and length, so the difference lies
in the routed wires; the flat latency table measures it on the signed-off
layout.
