.. ============================================================================
.. r13_recovery.rst : engine area recovery of release 1.3
.. ============================================================================

=================================
Release 1.3 engine area recovery
=================================

1 Result
========

The engine of release 1.2 synthesized to 89,995 cells at 3 lanes and
133,647 at 8, over the about 110,000 cells that one sign-off level fits. The
recovered RTL of release 1.3 (commit e78ffbc) synthesizes to 77,516 cells
at 3 lanes and 99,984 at 8, under the goal of 100,000 by 16 cells, with the function unchanged at every
size from 3 to 10. The table below gives both by unit and structure, counted
by ``flow/measure/unit_cells.py`` on netlists of the sign-off synthesis
script (4 threads). The starting netlists are those of commit 1206e79, whose
RTL is release 1.2's. Area is standard-cell area without the SRAMs.

================================  ========  ========  ========  ========
unit                              3 lanes   3 lanes   8 lanes   8 lanes
                                  1.2       1.3       1.2       1.3
================================  ========  ========  ========  ========
input buffer                      768       768       767       767
Sherman-Morrison and refresh      32,884    31,179    33,248    31,192
  update lanes                    12,742    12,317    12,936    12,278
  update tails                    2,743     2,426     2,757     2,379
  reciprocal                      723       564       686       548
  Cholesky refresh                5,876     5,515     6,060     5,635
  own logic                       10,800    10,357    10,809    10,352
lanes, LMS and sequencing         52,198    41,431    95,484    63,884
  lane datapaths                  14,574    13,566    32,142    30,390
  LMS                             5,411     3,636     5,149     3,708
  coefficient memories and slots  7,948     5,903     9,281     6,875
  rebase                          12,649    10,433    37,044    15,332
  own logic                       11,616    7,893     11,868    7,579
output buffer                     3,275     3,278     3,278     3,281
control                           199       204       203       194
port registers and glue           671       656       667       666
engine cells                      89,995    77,516    133,647   99,984
engine area (um2)                 12,911    11,485    19,024    14,522
================================  ========  ========  ========  ========

The engine's power on the workload at 3 lanes, from sign-off's power check
at TT, fell from 104.11 mW in run C4 (release 1.2) to 94.80 mW in run C6
(release 1.3, ``c6_release.rst``), and its placed cells from 101,915 to
92,275. No 8-lane engine was laid out, so its power is not measured.

2 Recoveries
============

The counts showed that the coefficient select does not grow with ``LANES``:
the 120 terms of a group period are shared out among the lanes, so the
AND-OR into the operand registers stays near 4,000 cells at every size, and
the coefficient slots do not grow either. What grows is the rebase (about
12,300 cells a way, with one, two and three ways at 3, 5 and 8 lanes) and the
lane datapath (about 4,000 cells a lane). Passing words from lane to lane
would need a new schedule at every size and save at most about 2,000 cells,
so the schedule was kept. Four changes were made, each with its
specification first.

=================================================  ==========  ==========
change                                             3 lanes     8 lanes
=================================================  ==========  ==========
one rebase unit with one or two divider pairs      -2,068      -21,650
(Specification 5.6)
slots filled by shifting, kept half shifted, x     -7,624      -7,928
moved as a group, clock gates for hold
multiplexers (Specification 2.3, 7.5)
lane product stage with four sums of two           -12         -4,696
products (Specification 2.3)
Sherman-Morrison registers that copied or          -1,015      -1,130
decoded other registers, with the rebase
unit's last timing and equivalence commits
``G_DATA`` write waiting for the rebase (review     -125        +420
Z1)
Cholesky read of word kj by comparison (open       -743        +1,167
index of the equivalence reference)
=================================================  ==========  ==========

The first two rows are the change of the rows that each branch touched
(rebase, and the lane datapaths, LMS, slots and lanes' own logic), each
branch alone against the starting count. Merged, the two gave 79,411 and 104,223 cells, about 3,000 short of their
sum at 8 lanes. The later rows are the differences that each further change
made on the merged RTL, in the order they were made: 104,223 - 4,696 - 1,130
+ 420 + 1,167 = 99,984 at 8 lanes and 79,411 - 12 - 1,015 - 125 - 743 =
77,516 at 3. Units
that a change does not touch move by a few hundred cells from one netlist to
the next, so the smaller figures are not the change's alone; the fix of Z1,
for one, added its 420 cells at 8 lanes in units it does not touch, and the
last row, a change of two reads in the refresh, moved the 8-lane engine by
1,167 cells, mostly in the lane datapaths. A
three-multiplier complex product was tried and saved only 120 and 470 cells,
since its pre-adders synthesize large, and was not kept.

The 8-lane figure is 16 cells under the goal, and synthesis moves it by up
to about 1,200 cells with changes elsewhere, so the goal is met at this
commit and not with a margin. What limits it now is the lane
datapath (29,675 cells at 8 lanes) and the Sherman-Morrison unit (31,066),
whose timing must stay cycle for cycle that of the quiet-block schedule.

3 Layouts before the freeze
===========================

The recovered RTL was laid out before the freeze to judge timing and
congestion (rows I1 to I3 and T3 of ``runs.rst``). At the outline of release
1.2's width and 62% utilization the engine placed with +15.4 ps (I1) and
+16.3 ps (I3) of setup at SS, reached global route 3.5 and 6.0 ps short with
364 and 211 tracks of overflow, and routed with no router DRC. The timing ECO
stage then took setup at SS to +3.7 and +2.3 ps by Vt swaps in place (313
cells in I3, SLVT 26.1% of cells), with hold at FF +13.1 and +13.2 ps. The
lane product stage placed at +19.9 ps against +15.4 ps without it (I2
against I1), so its larger first stage costs no setup. After the tree the
register arrivals of I3 spread over 27.5 ps at SS, with the 109 clock gates
of the engine, within the engine's 60 ps skew.

The top on I3's views (T3), with its units fenced at its ends, routed with
+20.0 ps of setup at SS and +12.2 ps of hold at FF, global route 25 tracks
over, and its worst path inside the gain unit (16 to 20 cells of logic, 28 um
of wire).

4 Not done
==========

Further registers of the Sherman-Morrison unit were being removed when the
RTL was frozen, and those changes are not in this release: reading x from
the input buffer's quiet read data in place of the unit's own copy (about
290 cells at both sizes, which needs the input buffer to hold that data
between quiet reads), and constant registers inside the shared multiplier
and divider designs (about 300 cells at 8 lanes, estimated, not made). Of
the Sherman-Morrison changes only the first commit (0b4b142) was proved
equivalent to release 1.2's unit by the equivalence checker; the later ones
ended inconclusive there and rest on the bench runs and on a side-by-side
simulation of the old and new unit on random input (16 M cycles, no
difference). That simulation was not kept; a new one is ``make sm-cosim``
(``runs/sm_equivalence.rst``). The G_DATA case
of the rebase bench checks timing only and runs with the LMS on. The 8-lane
engine has no layout, and ``signoff run --early`` was not run on an 8-lane
netlist.
