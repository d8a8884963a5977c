.. ============================================================================
.. c1_make_signoff.rst : make signoff from a clean checkout, run C1
.. ============================================================================

======================================
C1: make signoff from a clean checkout
======================================

1 Run
=====

C1 is ``make signoff`` on a clean checkout of commit 3922e69 with an empty
``build/``, 8 threads and seed 1. It started at 17:34 and ended after 115
minutes with exit 2. It built both levels from the RTL to GDS, signed off
the engine and then the top, and ran the project's own checks with
``make -k``. The layouts it built equal R25 (engine) and R27 (top) in every
figure, so their sign-off runs are S9 and S10 on those layouts. The verdict
lines were these::

    SIGNOFF PASS kribi_engine: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS kribi: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a checkout outside the project's home, where
the locked limits are not found; the limits themselves are copied in
``signoff/``. The sign-off figures were written to ``runs/signoff.csv``.

2 Project checks
================

The project's checks of C1 are listed below. Two failed in the run. The
latency table found the engines' registers outside their window in flat
timing, which no pending row listed, and the engine's equivalence check ended
with no answer under its job of that commit. After commit 0c21e79 (the
pending row ``kribi_latency_inside``, with the equivalence job of commit
7c72672) both were run again on the same build, as listed.

========================  ======================================  ==========================
check                     C1 (3922e69)                            again at 0c21e79
========================  ======================================  ==========================
flat timing, 4 runs       pass: func SS +11.3 / FF +3.4 ps,       --
                          shift SS +99.4 / FF +3.4 ps
latency table SS          fail (``kribi_latency_inside``)         open, both rows listed
latency table FF          pass                                    pass
cell and IR shares        pass: 2.306% / 2.243% of 3%             --
timing model check        SS -12.2 ps, FF -8.9 ps largest         --
scan shift                pass, 8 and 9 chains                    --
equivalence, engine       no answer (exit 2)                      EQUIVALENT (exit 0)
equivalence, top          EQUIVALENT (exit 0)                     --
four-state reset check    pass                                    --
========================  ======================================  ==========================

The tables of the measurements are in ``runs/``: ``latency_table_ss.rst``,
``latency_table_ff.rst``, ``spine_hops_func_ff.rst``,
``port_budgets_func_ss.rst``, ``port_budgets_func_ff.rst``,
``model_timing_ss.rst`` and ``model_timing_ff.rst``, copied from C1's
``build/measure`` (their headers say "runs not named", since C1 set no run
name). The ten closest spine hops hold 19.0 to 33.5 ps of margin at FF.

3 Clock windows
===============

In flat timing at SS the engines' register groups sit 184.4 to 230.6 ps
after the engine pin, against the window of 200 to 260 ps. The
specification derived that window from the engine timed alone, where its
registers sat 205 to 244 ps after the pin with the constraints' driving cell
at the clock port. The top's trunk drives the pin with a sharper edge, which
shortens the engine's tree by about 20 ps. The top's registers sit 212.0 to
267.6 ps after the pins. Both misses are listed in ``signoff/pending``. The
window has to be derived again from flat arrivals and the top aimed at it,
which would move the top's registers toward the engines' by about 30 ps.

4 Hand-off views
================

``make handoff ENGINE_RUN=C1 ENGINE_COMMIT=3922e69 TOP_RUN=C1
TOP_COMMIT=3922e69`` on C1's build, with the scripts of commit 2883a0b, took
1 minute 39 seconds and wrote 22 files and their manifest to
``build/handoff``: the top's GDS with the four engines merged (213.8 MB), the
LEF of both levels, the engine's Liberty at SS, TT and FF, both final
netlists, the SPEF of both levels at each corner and the SDC of both levels
by mode, as written and as sign-off applied it. The three SPEF files of a
level are byte for byte the same, since sign-off extracts each level once
for all corners. The views are not committed.

5 Release bars
==============

``signoff run signoff/kribi_engine.toml --release`` on C1's engine, with the
checkout at commit 2883a0b, took 30 minutes and passed with the same
figures as S9::

    SIGNOFF PASS kribi_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The top's release run was not made. Its pending list still holds the two
clock window rows, so release 1.0 is not declared.
