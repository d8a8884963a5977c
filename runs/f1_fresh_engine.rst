.. ============================================================================
.. f1_fresh_engine.rst : the engine laid out afresh from its RTL
.. ============================================================================

===========================================
F1: the engine laid out afresh from its RTL
===========================================

1 Run
=====

F1 is the engine's main flow of release 1.3, ``make final-engine
abstract-engine`` followed by ``make equiv-engine``, on the RTL of release
1.2 (unchanged at commit 1206e79) and the flow of commit f4195c1, with 8
threads and seed 1. The outline is release 1.2's, 339.84 x 92.07 um, since
the smaller engine's synthesis has not landed. The run was made twice: in the
working build, where the stages up to detailed routing came from the flow
before the timing ECO stage was added, and from scratch in a shallow clone of
f4195c1 by ``.ci/run``. Both gave the same slacks at every stage that they
share. The figures below are the clone's unless a line says otherwise.

2 Stages
========

The table below gives each stage's worst slack as the layout tool reads it,
worst over SS and FF (ps), and the end of the stage in the clone's run. The
clone ran beside CI's source checks and a trial ECO, so its times are upper
bounds.

=========================  ========  =======  ========  =========
stage                      WNS       TNS      hold WNS  end
=========================  ========  =======  ========  =========
synthesis                  --        --       --        0:14
placed, repaired           +14.2     0        +0.5      2:23
clock tree                 +0.9      0        +5.5      7:09
global route               +3.1      0        +1.9      7:26
detailed route, repaired   -1.2      -2.9     +3.6      7:51
fillers                    -1.1      -2.4     +3.7      8:03
timing ECO                 +3.2      0        +3.7      8:18
final, GDS                 --        --       --        8:29
static timer, SS and FF    see 3     --       --        11:09
views at SS, TT, FF        --        --       --        11:43
=========================  ========  =======  ========  =========

The clock tree started at 6:38, after CI's floorplan check and early
sign-off of the placed engine (4 minutes of it). The layout steps themselves
took about 4 minutes: floorplan and placement 130 s, the tree 25 s, global routing 12 s,
detailed routing with its repair 18 s, the timing ECO 11 s, fill, report and
GDS 25 s. The static timer takes about 80 s a corner. ``make equiv-engine``
took 45 s in the working build.

3 Timing after routing
======================

The routed engine's timing in the static timer, one corner a session, as CI
reads it (``flow/corner_timing.tcl``), is listed below before and after the
timing ECO stage. The figures before the stage are those of the working
build, whose finishing steps then read the routed database directly.

==================  ===============  ==============
figure              before the ECO   after the ECO
==================  ===============  ==============
setup WNS, SS       -0.6 ps          +3.2 ps
setup TNS, SS       -0.6 ps          0
hold WNS, SS        +24.9 ps         +24.9 ps
setup WNS, FF       +76.4 ps         +76.4 ps
hold WNS, FF        +7.0 ps          +7.0 ps
==================  ===============  ==============

The last misses were the engine's stream inputs, each a port buffer and a
hold buffer in RVT ahead of its input register::

    Startpoint: in_data[61] (input port clocked by clk)
    Endpoint: in_data_q[61]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     555.5  775.5 ^ input external delay
      51.3  855.3 ^ input160/Y (BUFx4_ASAP7_75t_R)
      27.2  882.4 ^ hold18296/Y (BUFx2_ASAP7_75t_R)
     -28.6  881.9   library setup time
             -0.6   slack (VIOLATED)

The input budget leaves 185 ps inside the engine (25% of the period) less
the clock's arrival at the register, so two buffers and the wire from the
south edge fill it. The timing ECO stage took 26 BUFx4 cells of those paths
from RVT to LVT in place (22 hold buffers, three port buffers and one scan
port buffer, listed in ``5_route_eco_changes.txt``), each kept only where the
path's hold at FF stayed at 3 ps or more. No cell moved and no wire changed,
so the router's DRC report stays valid. SLVT was 16.8% of the 101,055 logic
cells after the stage, against a cap of 27% in the stage and 28% in the
specification. The worst hold at FF, +7.0 ps, is an SRAM input
(``u_inbuf/write_data[29]`` into ``u_in_wide0``) that the stage did not touch.

4 Size and congestion
=====================

The engine synthesized to 89,995 cells (17,276 registers), 19,146 um2. The
floorplan's utilization was 62.5%, the repaired placement 67.5% (14,427 um2
of cells and 6,368 um2 of SRAMs), and the final design 69% (21,416 um2).
Global placement ended at an overflow of 0.099. Global routing ended with 139
tracks of overflow on 136 gcell edges of its reduced capacity and no edge
short of real tracks, and detailed routing with no DRC violation.

5 Checks
========

``make equiv-engine`` proved the final netlist equal to the RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

CI's engine steps passed in the clone: the floorplan check, the placed slack
(+14.2 ps setup, +0.5 ps hold), the early sign-off of the placed DEF, router
DRC (empty report), the routed slack of both corners and the layout checks of
sign-off. No whole sign-off of the engine was run, and neither was the top's
layout on these views outside CI.

6 CI trial
==========

``.ci/run`` ran from a shallow clone of f4195c1, which holds neither
b4b385c nor 68ad5d7, with an empty ``HOME``. It exited 2 after 49 minutes
(2,954 s), at the top's final report. The steps and their results are
listed below, with the time from the start at which each ended. Sign-off's
layout checks of the engine took 7.5 minutes after its views were written,
most of it the routing check (443 s).

=====================================  =========  ============================================
step                                   end        result
=====================================  =========  ============================================
sources, bench, mutants, coverage,     21:08      passed (both levels, reset check, unit
proofs                                            benches, 23 lanes runs, rebase margins,
                                                  four proofs)
engine layout, checks and views        19:07      passed (section 5)
engine equivalence, scan shift         19:59      EQUIVALENT; 8 chains passed
top placement and early sign-off       21:26      passed (+15.1 ps setup, +1.1 ps hold)
top routing with repair                49:03      -125.0 ps setup, 10 router DRC violations
top final report                       49:14      stopped: RCX-0577, 20 nets touch metal of
                                                  another net
=====================================  =========  ============================================

The top was placed, clocked and routed on F1's engine views for the first
time. Its placement met setup, but global routing read -201.5 ps, and after
detailed routing the worst paths ran inside the gain unit, from
``u_gain/gain_local[55]`` to ``u_gain/g_stream[2].iq_digit[2][14]``
(-125.2 ps). The routed repair spent 27 minutes in eight rounds, undid the
last two, and left 10 router DRC violations (the first detailed route's
report lists 86, 32 of them shorts). This is the
dependence of the top's placement on the engine's views that release 1.1's
run L3 showed (-121.8 ps) and that the new top floorplan is to remove (design
review B6). The top's flow was not changed here, so CI fails at the top until
that floorplan lands. The top's layout checks, its equivalence and its scan
shift were not reached.

7 Trial ECO
===========

The ECO structure was tried with a patch kept out of the repository: the
commit point one block earlier (``commit_count == 3'd6`` in
``kribi_eng_ctrl``), with the five register groups of release 1.2's ECO named
in its settings. ``make eco-engine eco-abstract ECO=trial`` copied the
checkout, applied the patch, synthesized the copy and wrote 37 cone gates for
7 registers; the stage added 37 cells, removed 29, rerouted 64 nets with no
router DRC violation, and the ECO engine read +3.4 ps setup at SS and +7.0 ps
hold at FF in the static timer (about 6 minutes in all). ``make eco-equiv
ECO=trial`` proved the ECO's final netlist equal to the patched RTL
(EQUIVALENT, 43 s). Sign-off's ``frozen`` check with
``signoff/kribi_engine-eco.toml`` failed, as it should, on the 29 removed
cells, and passed once a copy of the configuration listed them under
``except``. ``make eco-pin-arcs ECO=trial`` failed: ``flow/measure/pin_arcs.py``
compares table entries without their indices, and the two views were written
with different breakpoints for some tables (``out_data[65]``, ``out_data[91]``),
so it read sizes that differ and a false change of 16.8 ps. By hand, the
tables that share their breakpoints differ by 0.01 ps. ``make eco-picture
ECO=trial`` drew the ECO's cells over the whole engine. The whole ECO
sign-off was not run.
