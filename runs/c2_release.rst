.. ============================================================================
.. c2_release.rst : clock windows, make signoff C2 and the release runs
.. ============================================================================

============================================
C2: clock windows, make signoff and release
============================================

1 Clock windows
===============

Run C1 left two clock window items open: in flat timing the engines'
registers sat 184.4 to 230.6 ps after their clock pin against 200 to 260 ps,
and the top's registers 212.0 to 267.6 ps after the pins against the same
window. The window had been derived from the engine timed alone, whose
constraints drive the clock port with a BUFx4. The new measurement
``make engine-drive`` times the signed-off engine alone with three drives at
its clock port. On C1's database, and again in C2, it gave the arrivals
below (``runs/engine_drive_ss.rst``), early and late averaged, at SS.

==========================================  ===========  =====  ========
drive at the engine's clock port            least        mean   greatest
==========================================  ===========  =====  ========
ideal edge, as the timing model is written  182.4        193.1  228.5
BUFx16f, the trunk's cell                   186.1        196.8  232.2
BUFx4 of the engine's constraints           194.5        205.3  240.7
the top's trunk, flat (latency table)       184.4        --     230.6
==========================================  ===========  =====  ========

Diagnosis: the engine's tree is about 10 ps longer behind a BUFx4 than behind
the trunk, so a window taken from the engine alone sits late for the engine
as the top clocks it. Fix (Specification 7.2, commit 29847e1): the engine's
window is set at the trunk's edge, 180 to 240 ps, still 60 ps wide. The top's
registers get a window of their own, 150 to 270 ps after the pins: the
hierarchy's 120 ps of skew less the engine's 60 ps, split before and after
the engine's window. The spine hops, for which the shared window had stood
in, are timed flat in all four placements. The table below gives the
latency table's window rows before and after.

========================  ======================  ======================  ======================
row                       C1 (window of 3922e69)  C2 (window of 29847e1)  measured at SS, flat
========================  ======================  ======================  ======================
``kribi_latency_inside``  200 to 260 ps, missed   180 to 240 ps, met      184.4 to 230.6 ps
``kribi_latency_top``     200 to 260 ps, missed   150 to 270 ps, met      212.0 to 267.6 ps
========================  ======================  ======================  ======================

The top's registers end 2.4 ps inside their window. The spine hops meet flat
with at least 15.3 ps of setup at SS (configuration group of ``u_engine2``,
``runs/port_budgets_func_ss.rst``) and 19.0 ps of hold at FF (output stream
of ``u_engine1``, ``runs/spine_hops_func_ff.rst``). Both pending rows were
removed with ``signoff/pending``, which is now empty and not present.

2 make signoff
==============

C2 is ``make signoff MEASURE_RUN=C2`` on a clean checkout of commit 29847e1
with an empty ``build/``, 8 threads and seed 1, in a checkout beside the
locked limits, so that ``lock`` was judged. It started at 21:27 UTC and ended
at 23:08 UTC (101 minutes) with exit 0. The layouts it built are byte for
byte those of C1 (R25 and R27: ``final.def`` of both levels equal). The
verdict lines were these::

    SIGNOFF PASS kribi_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS kribi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` equal C1's. The main ones are
listed below.

==========================  ==========================  ==========================
figure                      engine                      top
==========================  ==========================  ==========================
setup slack, SS             +4.6 ps                     +18.2 ps
hold slack, FF              +3.3 ps                     +12.6 ps
power (workload)            104.38 mW                   435.77 mW
static drop VDD / VSS       0.303% / 0.260%             2.003% / 1.983%
synthesized cells           89,787                      18,448
die area                    31,289 um2                  147,787 um2
==========================  ==========================  ==========================

The project's checks that ``make signoff`` runs after the two sign-offs are
listed below with their results in C2.

==========================  ==================================================
check                       C2 result
==========================  ==================================================
flat timing, 4 runs         pass: func SS setup +11.3, FF hold +3.4 ps;
                            shift SS setup +99.4, FF hold +3.4 ps
latency table SS            pass, every window and limit met; insertion
                            517.0 ps, hierarchy skew 84.1 ps, engine skew
                            46.2 ps
latency table FF            pass
engine drive                pass (table of section 1)
cell shares                 pass, both levels
IR shares                   pass: 2.306% VDD, 2.243% VSS of 3%
timing model check          largest difference -12.2 ps (SS), -8.9 ps (FF)
scan shift, engine          pass, 8 chains
scan shift, top             pass, 9 chains
equivalence, engine         equivalent, exit 0
equivalence, top            equivalent, exit 0
four-state reset check      pass
==========================  ==================================================

The tables in ``runs/`` named in the README were copied from C2's
``build/measure`` and name C2 in their headers.

3 Release bars
==============

With both levels passing in C2, ``signoff run --release`` was run on each
level in the same checkout (commit 29847e1), one after the other, each with
its own ``--out`` folder (``build/signoff/release-kribi`` and
``build/signoff/release-kribi_engine``), so that C2's folders stayed as they
were. The top's run took 56 minutes (23:09 to 00:05 UTC), the engine's 32
minutes (00:05 to 00:37 UTC). Both exited 0 with these verdict lines::

    SIGNOFF PASS kribi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kribi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Against C2's whole runs, ``record`` passes in both (the figures equal
``runs/signoff.csv``), and at the top ``levels`` passes on C2's engine run.
Commit 29847e1 is release 1.0.

4 Hand-off views
================

``make handoff ENGINE_RUN=C2 ENGINE_COMMIT=29847e1 TOP_RUN=C2
TOP_COMMIT=29847e1`` on C2's build took 1 minute 38 seconds and wrote the 22
files of the hand-off and their manifest to ``build/handoff``; none is
committed. The manifest names commit 29847e1 for every file. Its first lines
are these::

    gds/kribi.gds               213,780,964  a98710eeef2564eac14981db6355275f97780de8055dd5ff7b5f03c1dd859c27  C2 with C2
    lef/kribi.lef                 8,360,610  408c19d1bfb984267b14d238b908a36653c9c5cfb0ac6323d1cf84a3ca1ba44a  C2
    lef/kribi_engine.lef             43,554  27c56ccbe47f2b715c17950a4f404dc7eb2fd454730b5159cd2b3ed9b90e2e53  C2
    lib/kribi_engine_SS.lib         763,933  f0033aff65f57217142ecd58adcf7ebf558fc4638b2a45ce1498a6963bd6f0ed  C2

As in C1, the three SPEF files of each level are byte for byte the same,
since sign-off extracts each level once for all corners with one set of RC
rules.
