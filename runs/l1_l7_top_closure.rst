.. ============================================================================
.. l1_l7_top_closure.rst : layouts L1 to L7 of release 1.1
.. ============================================================================

==========================================
L1 to L7: the 3-lane block of release 1.1
==========================================

1 Clock of the top's registers
==============================

Release 1.0 aimed the top's registers 224 ps after the engine pins at tree
time, and they sat 212.0 to 267.6 ps after the pins in flat timing (C2),
2.4 ps inside the end of their window of 150 to 270 ps. Layout L1 (both
levels, rebase ways at 85560b5) aimed them at 192 ps, and the balance
script added no delay buffer, since the top's RVT tree alone put them
234 ps after the pins::

    [INFO FLW-0951] engine pins 245.3 ps, target 437.3 ps, top registers 479.5 ps (4183), tree below clk_top 307.4 ps
    [WARNING FLW-0954] top registers 42.2 ps from the target

Fix (commit 0c4458d): the top's tree is built of the engine's SLVT buffers,
which took the tree below ``clk_top`` from 307.4 to 199.7 ps, and the aim
is 200 ps (commit 9d70f68), since the registers come out about 10 ps later
flat than at tree time. L2 (L1's placement, new tree) then balanced with
three delay buffers, and the flow's final report put the registers 184.7 to
218.5 ps after the pins.

2 Routed setup of the top
=========================

L3 built both levels from the final RTL (6414705). The engine met (+0.8 ps
setup, +3.7 ps hold in the flow), but the top missed setup by 121.8 ps after
routing, on the engines' output paths into the merge and on paths into the
gain and power units. Its global route already read -276.8 ps, with wires
that detour round the spine's congested centre, where cells of the gain and
power units stand (tightest gcell at x = 365 um, 129% of capacity); the
routed repair's rounds undid themselves from round 3 on::

    [INFO RCX-0911] Round 2 kept: setup slack -121.931, total -6116.906, hold slack 9.909, pins at or over limits 6607.
    [INFO RCX-0970] The rounds end short of the target (setup, hold, limits), since round 12 was undone.

To tell the new RTL from the new clock, L4 rebuilt the top from L3's
placement with the RVT tree and the aim of 1.0 (224 ps): it missed by
132.8 ps, so the clock change is not the cause. Release 1.0's top, rebuilt
from commit 29847e1 on the engine of 1.0, met at +18.8 ps as R27 did, with
the same global-route overflow, so the congestion is not new either. The
engine's input setup times in its new timing views are about 15 ps later
than in 1.0's, and the top's own RTL changed only in two unreachable or
equivalent arms, so the difference lies in where the placer puts the top's
logic on the new views. It spreads the gain and power units along the spine
in every run (gain registers at a median x of 33 um in 1.0, 125 to 213 um in
these runs).

Two placements were tried on that basis. An inclusive region holding the
14,334 cells of the gain and power units in the west end (L7) crowded it,
and global routing failed (GRT-0116), as the regions of R3 did. A placement
density of 0.45 (L6) missed by 80.5 ps, and 0.65 (L5) met. The spread of
the gain unit hardly moved between L3 and L5 (median x 132 and 125 um), so
the runs do not show why 0.65 meets, and its margin is thin. The density of
0.65 was kept (commit d3b8c02).

=====  ====================================  ========  ========  =======  ====
run    change                                setup SS  TNS       hold FF  DRC
=====  ====================================  ========  ========  =======  ====
R27    release 1.0, rebuilt at 29847e1       +18.8     0         +13.2    0
L1     rebase ways, RVT tree, aim 192 ps     +3.9      0         +10.2    0
L2     L1 placed, SLVT tree, aim 200 ps      +8.6      0         +9.9     0
L3     final RTL, density 0.55               -121.8    -5,669.3  +9.0     0
L4     L3 placed, RVT tree, aim 224 ps       -132.8    -6,061.1  --       --
L6     final RTL, density 0.45               -80.5     -4,498.8  --       --
L7     inclusive region for gain and power   --        --        --       --
L5     final RTL, density 0.65               +3.7      0         +11.6    0
=====  ====================================  ========  ========  =======  ====

The slacks are the static timer's on the flow's extraction, one corner a
session, except L2's, which are the flow's. L7 stopped in global routing
(GRT-0116). L4's and L6's hold figures and
DRC counts were not kept. L5's final layout has no slew or load limit left
at SS in the static timer, though the routed repair still counted 4,314
pins near their limits after its margins.
