.. ============================================================================
.. c6_release.rst : make signoff C6 of release 1.3
.. ============================================================================

==============================
C6: release 1.3
==============================

1 Runs
======

Release 1.3 is commit e78ffbc. Run C6 is ``make signoff MEASURE_RUN=C6``
from a clean clone of that commit beside the locked limits, with an empty
``build/``, 8 threads, from 22:01 to 23:32 UTC (90 minutes), and exited 0. It builds both levels from
the RTL (the engine afresh, with its timing ECO stage, then the top on the
engine's views), runs sign-off on the engine and then the top with
``--record``, and then the project's measurements, the scan shift
simulations, the three equivalence checks and the four-state reset check.

Run C5, the same command on commit fd5f6a7, was stopped after the engine's
sign-off (SIGNOFF PASS, 27 passed) when CI trial 13 on the same commit
stopped at the engine's equivalence: the RTL left an open index in the
Cholesky refresh's read of word kj, which the reference of the equivalence
refuses. Commit e78ffbc reads that word by comparison and changes nothing
else. Its bench runs, ``make bench-lanes``, ``make unit``, ``make
rebase-margins``, ``make proofs``, the reset check and the case regeneration
passed before C6 started.

2 Engine
========

The engine was synthesized, placed, clocked and routed afresh at 339.84 x
85.86 um (62.1% at the start). The layout steps gave the figures below, the
flow's own timing at SS and FF with both corners loaded, and then sign-off's.

=================================  ===============================
stage                              figure
=================================  ===============================
placed, setup / hold               +18.7 ps / +1.2 ps (ideal clock)
global route, setup / overflow     -19.7 ps / 78 tracks
timing ECO stage                   setup -5.6 to +1.1 ps by 19 Vt
                                   swaps in place, 8 taken back
router DRC                         0
sign-off setup SS / hold FF        +3.1 ps / +12.0 ps
power (workload)                   94.80 mW
drop VDD / VSS                     0.296% / 0.247%
clock skew, latency                28.8 ps, 213.8 ps
SLVT share, hold buffers           24.3%, 5.05% of cell area
placed cells, utilization          92,275, 71.0%
=================================  ===============================

Sign-off's result (excerpt of the log)::

    PASS  slack        36 of 36 items passed, 364 s
    PASS  bench        15 of 15 items passed, 743 s
    PASS  ir           2 of 2 items passed, 1552 s
    PASS  mutants      2 of 2 items passed, 1607 s
    SIGNOFF PASS kribi_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

3 Top
=====

The top was synthesized, placed with its units fenced at their ends,
clocked and routed at 749.808 x 184.68 um (4.06:1) on the engine's views,
with the supply bumps of its floorplan. Before the tree its placed stage
read -104.0 ps of setup on the hops from the west pair's ``out_data`` to the
merge, since its registers then had ideal clocks against the engine pins'
latency; after the tree it read +14.0 ps, at global route -20.2 ps with 29
tracks of overflow, routed +21.7 ps, and sign-off +25.2 ps.

====================================  ===============================
figure                                C6
====================================  ===============================
sign-off setup SS / hold FF           +25.2 ps / +12.7 ps
flat timing func, SS setup / FF hold  +25.2 ps / +12.0 ps
power (workload), block               396.42 mW
drop VDD / VSS, top                   1.936% / 1.884%
drop VDD / VSS, both levels           2.232% / 2.131%
insertion, SS / FF                    458.2 ps / 317.4 ps
skew across the hierarchy, SS / FF    52.8 ps / 31.9 ps
top registers after the pins, SS      178.2 to 199.6 ps
SLVT share, hold buffers              14.3%, 5.32% of cell area
====================================  ===============================

The units report of the routed top (``6_final.units.rpt``) gives the worst
paths between units below; its mechanism column names the largest share of
each path's delay.

==========  ==========  ======  =====  =======  ==========
start       end         slack   cells  length   mechanism
==========  ==========  ======  =====  =======  ==========
u_gain      u_gain      +21.6   19     20.8 um  logic
u_dist      u_gain      +21.9   17     35.6 um  logic
u_power     u_power     +23.5   17     39.5 um  logic
u_gain      u_power     +25.9   16     26.9 um  logic
u_engine0   u_merge     +79.2   9      543 um   repeaters
u_engine1   u_merge     +81.9   7      542 um   launch
==========  ==========  ======  =====  =======  ==========

Sign-off's result (excerpt of the log)::

    PASS  slack        36 of 36 items passed, 56 s
    PASS  ir           2 of 2 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 1961 s
    PASS  drc          3 of 3 items passed, 2288 s
    SIGNOFF PASS kribi: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

4 Project checks
================

Every project check of ``make signoff`` passed. The results are listed
below, each from C6's log and ``build/measure``.

==========================================  ====================================
check                                       result
==========================================  ====================================
flat timing, func, SS setup / hold          +25.2 ps / +21.9 ps
flat timing, func, FF setup / hold          +233.9 ps / +12.0 ps
flat timing, shift, SS setup / FF hold      +231.9 ps / +12.0 ps
latency table, SS                           insertion 458.2 ps, hierarchy skew
                                            52.8 ps, engine skew 36.8 ps, pins
                                            within 1.4 ps, top registers pins
                                            plus 178.2 to 199.6 ps
SLVT share, engine / top                    24.3% / 14.3% against 28%
hold buffers, engine / top                  5.05% / 5.32% of cell area against 7%
starting utilization, engine                62.1% against 62 +/- 1%
channels                                    11.88 and 10.08 um against 12 um
IR shares, engine / top / both (VDD)        0.296% / 1.936% / 2.232%
engine drive                                passed
pin check                                   same signal pin set as release 1.0
timing model against flat                   passed; largest differences +16.3
                                            ps (SS, setup of the configuration
                                            group) and -9.7 ps (FF)
scan shift, engine / top                    8 chains / 9 chains, SCAN PASS
``make equiv-engine``                       EQUIVALENT
``make equiv-engine-synth``                 EQUIVALENT
``make equiv-top``                          EQUIVALENT
four-state reset check                      passed
==========================================  ====================================

The engine's final netlist is proved against its RTL by the project's own
equivalence for the first time since release 1.1 (release 1.2's ECO
netlist ended INCONCLUSIVE). At SS the timing model of the engine reads the
setup of the configuration pins 16.3 ps better than flat timing, where C4
read at most 2.2 ps better; the check passes, and the top's paths from the
configuration registers have more than 100 ps of setup.

5 Release runs and hand-off
===========================

``signoff run --release`` then ran on C6's checkout at each level, each with
its own ``--out``, one after the other: the engine gave SIGNOFF PASS with 29
checks passed in 25 minutes, and the top SIGNOFF PASS with 30 passed in 38
minutes (``record`` is checked there against the figures that C6 wrote).
Each ended::

    SIGNOFF PASS kribi_engine: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS kribi: 30 passed; not applicable: frozen, antenna, rebuilt,
    faults

``make handoff ENGINE_RUN=C6 ENGINE_COMMIT=e78ffbc TOP_RUN=C6
TOP_COMMIT=e78ffbc`` on C6's build then wrote the 22 files of the hand-off
and its manifest, which notes the checkout's change that is not committed
there: the figures that C6's ``--record`` wrote into ``runs/signoff.csv``,
committed since. The hand-off files are not committed.

6 Not run
=========

The new case ``lambda_latch``, which catches the control mutant
``kribi_sm.sv:459`` of C6, was added after C6, so C6's mutant and coverage
figures do not include it. No 8-lane layout was made. The engine's own
corner timing reports (``make final-engine``) are not made by ``make
signoff``, which builds the engine through the top's targets, so the
engine's routed slack above is sign-off's.
