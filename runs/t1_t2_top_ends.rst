.. ============================================================================
.. t1_t2_top_ends.rst : top units fenced at their ends, T1 and T2
.. ============================================================================

=============================================
T1 and T2: the top's units fenced at its ends
=============================================

These are the first top layouts with the units placed from the data flow
(design review B6). The gain, power, distributor, AHB, register and reset
units and the registers on the stream inputs stand at the west end, the
merge and the output registers at the east end. Both runs use the top's
netlist of release 1.2 (equal to run C4's) on the views of release 1.1's
engine from ``build/start``, on which C4's top was placed, clocked and
routed, at 8 threads and seed 1. T1 is commit 3dc0e41. T2 is T1 with hold
repaired to 25 ps at tree time.

1 Fences
========

``flow/kribi/end_groups.tcl`` runs before global placement. It takes the
cells of the units named in ``config.mk``, leaves out the distributor's bus
stages that feed only the east pair (a cell all of whose loads are
east-pair engine pins or such cells), adds the registers reached from the
``in_*`` and ``out_*`` ports through up to four cells, and adds the
top-level cells whose signal nets reach one end only. Each end gets a fence
over the rows beside the engines, less a strip of 2.88 um along the die
edge. The log of T1::

    [INFO FLW-0935] top-level cells joined: 299 west, 98 east
    [INFO FLW-0936] west end: 16287 cells, 2662 um2 in 6972 um2 (38.2%), x 3.420 to 38.988
    [INFO FLW-0936] east end: 1252 cells, 243 um2 in 3045 um2 (8.0%), x 730.836 to 746.370

The regions of run R3 held the units alone, and a fence keeps every cell
outside its group out. The port buffers, the repair buffers of the west
end's own nets and the stream's input registers then stood in the spine's
mouth, and 1,639 nets had to cross it. Here the input registers and the
glue are in the group, the port buffers (made after this step) have the
strip, and ``flow/kribi/end_release.tcl`` removes both fences before the
first repair, so repair, tree and hold buffers are legalized where they
are made. In the routed T2, 220 nets cross the west end's edge (C4: 264,
the plan's spine about 230 bits) and 408 the east end's, which are the
four output buses that meet at the merge.

2 Units
=======

The report of ``make final-top`` (``6_final.units.rpt``) gives the units of
the routed layouts below, with those of C4 from the same script. The share
is that of the unit's cells inside its end.

==============  ==========  ==========  ============  ============
unit            C4 median   C4 share    T2 median     T2 share
                x (um)      in end      x (um)        in end
==============  ==========  ==========  ============  ============
u_gain          124.5       49.0%       16.3          100.0%
u_power         381.5       0.2%        31.2          100.0%
u_dist          247.3       7.2%        37.4          54.1%
u_ahb           24.6        56.1%       3.7           100.0%
u_regs          146.2       2.5%        18.3          100.0%
u_reset_sync    197.3       11.8%       205.3         23.1%
u_merge         445.3       2.2%        737.1         98.3%
==============  ==========  ==========  ============  ============

The distributor's centre and east bus stages stand in the spine by design,
and the reset unit's cells there are the repeaters of its reset net, which
repair names after the unit. The merge's 20 cells outside its end stand in
the last 7 um of the spine beside it, among them the pop registers of the
east pair, which the fence leaves free. The
pictures ``kribi_units_c4.png`` and ``kribi_units_t2.png`` show the two
routed layouts with the units in colour (gain red, power green,
distributor blue, AHB yellow, registers magenta, reset cyan, merge
orange), drawn by ``make units-picture`` from the routed DEFs.

.. image:: kribi_units_c4.png
   :width: 700

.. image:: kribi_units_t2.png
   :width: 700

3 Routing
=========

With the units out of the spine its global routing is no longer crowded::

    C4  [INFO GRT-9038] Overflow: 24591 tracks on 16516 gcell edges, 4 edges short of tracks.
        [INFO GRT-9011] Tightest area (142.5, 91.2) (144.8, 93.5) um: 134% of what detailed routing can fill; 1.9% of the die is above 100%.
    T2  [INFO GRT-9038] Overflow: 11 tracks on 11 gcell edges, 0 edges short of tracks.
        [INFO GRT-9011] Tightest area (367.1, 91.2) (369.4, 93.5) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing took 47 s against 11 min 26 s for C4, and left no DRC
marker in T1 or T2.

4 Timing
========

The figures below are the flow's, worst over both corners up to the
global route, then the static timer's on the flow's extraction, one corner
a session, and last sign-off's ``slack`` and ``electrical`` checks
(``signoff run signoff/kribi.toml --only slack,electrical``), which time
the top on the ECO engine's views as release 1.2 was signed off. Slacks in
ps.

=====================================  ==============  ==============  ==============
figure                                 C4              T1              T2
=====================================  ==============  ==============  ==============
placed setup / hold                    +12.7 / +0.4    +14.7 / +1.7    +14.7 / +1.7
tree setup / hold                      +13.4 / +15.0   +13.5 / +15.0   +14.0 / +25.0
global route setup / hold              -197.4 / -57.8  -17.8 / -52.1   -20.2 / -48.7
routed setup SS / hold FF (flow)       +3.7 / +11.6    +22.0 / +1.4    +20.2 / +13.0
sign-off setup SS / hold FF            +5.7 / +7.8     +27.0 / +2.9    +26.5 / +12.3
hold buffers, share of cell area       1.13%           560, 1.32%      2,571, 5.54%
=====================================  ==============  ==============  ==============

Both sign-off runs passed ``slack`` (36 items) and ``electrical`` (13
items). C4's figures are those of its records.

Flat timing of T2 (``make flat-timing-func-SS flat-timing-func-FF``, on
T2's sign-off netlist and parasitics and on the engine's of run C4) passed
at both corners. The figures below are its worst slacks by group in ps,
with C4's hop figures from Specification 7.2.

=====================================  ==============  ==============
group                                  C4              T2
=====================================  ==============  ==============
top, setup SS / hold FF                +5.7 / +7.8     +26.5 / +12.4
top to engines, setup SS / hold FF     --              +96.5 / +49.0
engines to top, setup SS / hold FF     --              +102.8 / +25.0
spine hops, least setup SS / hold FF   +10.4 / +16.3   +96.5 / +25.0
engines' own, setup SS / hold FF       --              +13.0 / +12.5
=====================================  ==============  ==============

Every spine hop keeps at least 96 ps of setup. In C4 the distributor's
west stage stood along the spine (median x = 247 um), so its hop to
engine 0 ran 302 um through 7 repeaters, where T2's starts in the west end.

5 Worst paths
=============

The worst setup path at SS of each pair of units, from the report of the
routed layout (launch, logic, repeater and wire delay in ps, length along
the path and between its ends in um), is listed below for C4 and T2.

==========  ==========  =====  ======  =====  ======  ====  ======  ======
start       end         slack  launch  logic  repeat  wire  length  direct
==========  ==========  =====  ======  =====  ======  ====  ======  ======
*C4*
u_power     u_power     3.7    53.6    122.5  425.2   62.0  216.2   199.2
u_gain      u_gain      4.0    112.9   510.3  64.0    5.0   60.3    46.2
u_regs      u_regs      4.3    60.4    313.0  233.4   58.9  349.6   64.3
u_gain      u_power     5.7    99.8    439.6  106.6   19.9  124.4   120.6
u_dist      u_engine2   6.7    94.5    0.0    356.8   71.5  341.1   338.6
*T2*
u_gain      u_gain      20.3   63.3    526.7  63.0    3.1   23.7    12.5
u_dist      u_gain      26.0   63.4    496.0  84.0    5.1   33.2    13.7
u_power     u_power     26.5   66.5    468.3  111.6   2.0   29.0    24.8
u_gain      u_power     29.6   101.7   469.4  68.2    5.2   35.7    30.9
u_engine1   u_merge     64.5   334.2   49.4   318.8   78.4  529.9   528.6
u_dist      u_engine2   95.3   102.7   0.0    312.4   53.9  260.2   259.0
==========  ==========  =====  ======  =====  ======  ====  ======  ======

In C4 the placed layout's worst paths were already the gain and power
units' own logic (+12.7 ps), but routing took 9 ps from them: the power
unit's accumulator spread along the spine, so its worst path ran 216 um
through 9 repeaters, and a register read path ran 350 um for 64 um between
its ends. In T2 the worst paths inside the west end run at most 46 um with
at most 5 ps of wire, and the worst slack moves from +14.7 ps placed to
+20.2 ps routed.
The top's setup margin is now set by the gain unit's logic depth (16 cells,
527 ps in the worst path), which the placement and the engine's views do
not move. The paths that cross the spine keep their margin: the output
hop from engine 1 to the merge (530 um, five repeaters, +64.5 ps) and the
distributor's east stage to engine 2 (+95.3 ps).

6 Hold at the input registers
=============================

T1 met hold by 1.4 ps at FF in the flow and by 2.9 ps in sign-off, on
``in_data[31]`` into ``u_dist/x_raw[31]``. The input registers now stand
beside their pins, and their clock arrives about 39 ps after the mean
arrival that the port budget counts from, so the path needs its delay from
the port and hold buffers. At tree time the estimate put 45.1 ps on the
port buffer ``input100``, and once extracted it took 26.6 ps, so the path
went from +15.9 ps at tree time to +1.5 ps routed. The routed repair did
not mend it: each of its rounds also repaired slew and load limits, broke
setup (-118.5 ps in round 1) and was undone::

    [INFO RCX-0912] Round 1 undone: it brought violations, or lost a check that was met: setup slack -118.508, total -2437.330, hold slack 14.618, pins at or over limits 41; ...
    [INFO RCX-0970] The rounds end short of the target (hold, limits), since round 3 was undone.

T2 repairs hold to 25 ps at tree time, 15 ps plus the 14 ps that these
paths lost, less a little. Sign-off's hold at FF went to +12.3 ps on the
same paths, setup kept +26.5 ps, and the hold buffers grew from 560 to
2,571 (5.54% of the top's cell area against the 7% limit), since the
margin pads every short path of the top, the scan shifts most. T2's margin
is kept in ``config.mk``.

7 Drop of the top's own cells
=============================

The west end now holds the top's multipliers and accumulators in 40 um.
Sign-off's ``power`` and ``ir`` checks on T2 (``--only power,ir``) read
17.4 mW for the top's own cells on the workload (C4's block took 435.0 mW
with 104.1 mW an engine, so about 18.6 mW for the top) and a static drop
of 0.544% on VDD and 0.280% on VSS, worst at a clock buffer in the west end
(x = 20.9 um, y = 69.9 um). Run alone, the check had no power for the
engines (``macro_power_mw`` 0.0), so these figures leave out the engines'
current, which enters the grid on the pair centre lines 190 um and more to
the east of that point. The drop of the whole block was not measured.

8 Not run
=========

The layouts use release 1.1's engine views. The top of release 1.3 is to
be placed on the new engine's views, and its outline and grid follow the
new engine's LEF by the rule of Specification 7.3. The whole sign-off of
T1 and T2, the latency table, the drop check with the engines' power and
the ``[frozen]`` check (which holds the top to release 1.1's layout and so
does not apply) were not run, and flat timing only for T2 in the func mode.
Sign-off's ``--early`` checks on T2's placement and its ``placement``,
``macros``, ``grid`` and ``routing`` checks on T2's routed layout passed. The scan chains were stitched by the flow
but the scan shift simulation was not run. The hold repair of T2 is a
margin on every path, and a repair aimed at the input registers alone
would cost fewer buffers.
