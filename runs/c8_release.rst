.. ============================================================================
.. c8_release.rst : make signoff C7 and C8 of release 1.4
.. ============================================================================

==============================
C7 and C8: release 1.4
==============================

1 Runs
======

Release 1.4 is commit 43409c6. Run C8 is ``make signoff MEASURE_RUN=C8``
from a clean clone of that commit beside the locked limits, with an empty
``build/``, 8 threads, from 17:23 to 19:22 UTC (119 minutes, beside CI
trial 20 for its first 44), and exited 0, since the top's one miss is on
the pending list. It builds both levels from the RTL (the engine afresh, with its
timing ECO stage, then the top on the engine's views), runs sign-off on the
engine and then the top with ``--record``, and then the project's
measurements, the scan shift simulations, the three equivalence checks and
the four-state reset check.

Run C7, the same command on commit b4779bb from 15:26 to 17:18 UTC, ended
with two misses. The engine gave SIGNOFF PASS (28 passed). The top gave
SIGNOFF FAIL on its mutant draw over all modules alone, 25 of 30 caught
against 26, and the new scan enable check missed hold at FF::

    FAIL scan_en FF hold slack -3.4 ps at rst_west_n$_DFF_P_/SE, earliest
    arrival 49.8 ps after the port at u_regs/g_data[24]$_SDFFE_PP0P_/SE

The layout flow left the free ``scan_en`` without an input delay, so no
repair saw those short branches near the west port. Commit 267ece0 gives it
the shift mode's minimum input delay of 0 against both clocks once the
tree is built, which leaves synthesis, placement and the tree as they were.
The top made from that commit on C7's engine views (T5) read +20.0 ps of
``scan_en`` hold at FF. Three attempts at better tests for the top's five
survivors caught none (``runs/mutants.rst`` section 5): three change no
output in any reachable state, one shows only after a pacing break and one
needs a P word that no case reaches. Commit 43409c6 lists the item in
``signoff/pending``, which makes the top's verdict SIGNOFF OPEN. The engine
of C8 is C7's, byte for byte (its final DEF has the same SHA-256), and its
top is T5's.

2 Engine
========

The engine was synthesized, placed, clocked and routed afresh at 339.84 x
85.86 um (62.6% at the start). The layout steps gave the figures below, the
flow's own timing at SS and FF with both corners loaded, and then
sign-off's. C7 and C8 gave the same figures.

=================================  ===============================
stage                              figure
=================================  ===============================
placed, setup / hold               +7.5 ps / +1.5 ps (ideal clock)
global route, setup / overflow     -4.1 ps / 304 tracks
timing ECO stage                   13 Vt swaps in place, 12 input
                                   buffers and ``g_addr_q[5]``
router DRC                         0
sign-off setup SS / hold FF        +8.0 ps / +12.2 ps
power (workload)                   94.74 mW
drop VDD / VSS                     0.190% / 0.202%
clock skew, latency                42.5 ps, 212.9 ps
SLVT share, hold buffers           23.3%, 4.65% of cell area
placed cells, utilization          93,191, 71.7%
=================================  ===============================

The timing ECO stage read +3.3 ps at SS before and after its swaps, as the
flow times it. Its port target of 10 ps took the paths from the input ports
that the flow read under 10 ps, the worst of which sign-off read 6 to 8 ps
lower in layout G2. Sign-off's result (excerpt of C8's log)::

    PASS  slack        36 of 36 items passed, 364 s
    PASS  bench        15 of 15 items passed, 975 s
    PASS  mutants      2 of 2 items passed, 2155 s
    SIGNOFF PASS kribi_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The engine's mutant draw caught 27 of 30 and 20 of 20; its survivor 3
(``kribi_coef.sv:635``, in ``u_engine0``) is listed in ``runs/mutants.rst``
section 5.

3 Top
=====

The top was synthesized, placed with its units fenced at their ends,
clocked and routed at 749.808 x 184.68 um (4.06:1) on the engine's views,
as in release 1.3. Its placed stage read -92.2 ps of setup on the hops from
the west pair's ``out_data`` to the merge (row ``kribi_place_setup``); after
the tree it read +12.4 ps, at global route +7.1 ps with 29 tracks of
overflow, routed +12.3 ps, and sign-off +16.2 ps. C7's top, without the
hold budget of ``scan_en``, read +17.8 ps and +12.3 ps at sign-off.

====================================  ===============================
figure                                C8
====================================  ===============================
sign-off setup SS / hold FF           +16.2 ps / +12.6 ps
flat timing func, SS setup / FF hold  +11.1 ps / +12.2 ps
power (workload), block               396.27 mW
drop VDD / VSS, top                   1.934% / 1.883%
drop VDD / VSS, both levels           2.125% / 2.085%
insertion, SS / FF                    457.0 ps / 327.4 ps
skew across the hierarchy, SS / FF    46.9 ps / 44.9 ps
top registers after the pins, SS      181.7 to 207.6 ps
SLVT share, hold buffers              12.4%, 5.53% of cell area
placed cells                          25,115 (25,009 in C7)
====================================  ===============================

Sign-off's result (excerpt of C8's log)::

    PASS  slack        36 of 36 items passed, 83 s
    PASS  lvs          7 of 7 items passed, 953 s
    OPEN  mutants      1 of 2 items passed, 2464 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
            proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 3071 s
    SIGNOFF OPEN kribi (not signed off): 28 passed; open: mutants; not
    applicable: frozen, antenna, rebuilt, faults, record

The draw of C8 is C7's. Its survivors and their reasons are in
``runs/mutants.rst`` section 5; the control draw caught 17 of 20.

4 Project checks
================

The project checks of ``make signoff`` are listed below, each from C8's log
and ``build/measure``.

==========================================  ====================================
check                                       result
==========================================  ====================================
flat timing, func, SS setup / hold          +11.1 ps / +22.0 ps
flat timing, func, FF setup / hold          +233.9 ps / +12.2 ps
flat timing, shift, SS setup / FF hold      +267.4 ps / +12.2 ps
``scan_en``, SS setup / FF hold             +4,225.9 ps / +20.0 ps, every SE pin
                                            of 69,527 flip-flops and 500 gates
``scan_en`` settling, SS                    2,630.0 ps after the port
latency table, SS                           insertion 457.0 ps, hierarchy skew
                                            46.9 ps, engine skew 44.4 ps, pins
                                            within 2.5 ps, top registers pins
                                            plus 181.7 to 207.6 ps
SLVT share, engine / top                    23.3% / 12.4% against 28%
hold buffers, engine / top                  4.65% / 5.53% of cell area against 7%
starting utilization, engine                62.6% against 62 +/- 1%
channels                                    11.88 and 10.08 um against 12 um
IR shares, engine / top / both (VDD)        0.190% / 1.934% / 2.125%
engine drive                                passed
pin check                                   same signal pin set as release 1.0
timing model against flat                   passed; largest difference -10.6
                                            ps (SS, setup of the input stream
                                            group of ``u_engine1``)
scan shift, engine / top                    8 chains / 9 chains, SCAN PASS
``make equiv-engine``                       EQUIVALENT
``make equiv-engine-synth``                 EQUIVALENT
``make equiv-top``                          EQUIVALENT
four-state reset check                      passed
==========================================  ====================================

5 Release bars and hand-off
===========================

After the release, a checkout of 43409c6 was linked to C8's build folder
and the commands below were run on it, each with its own output folder. The
top's release run was not made, since its mutant item is open.

::

   signoff run signoff/kribi_engine.toml --release -j 8 --out build/signoff/release-engine
   make handoff ENGINE_RUN=C8 ENGINE_COMMIT=43409c6 TOP_RUN=C8 TOP_COMMIT=43409c6

The engine's release run ended SIGNOFF FAIL on one item of ``record`` and
passed its 28 other checks with the figures of C8. Commit 43409c6 holds the
figures of C6 in ``runs/signoff.csv``, and the engine's wire length moved by
5.7% between the two layouts::

   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 6.876e+05, recorded as 6.5048e+05 (within 1.3e+04)
   SIGNOFF FAIL kribi_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Commit c0b90f5 put C8's recorded figures into ``runs/signoff.csv``, so the
release bar can pass only at a commit that holds them. ``make handoff``
wrote 22 files and its manifest (829 MB) from C8's build, each with run C8
and commit 43409c6.

6 Not run
=========

The engine's bench runs gained the
``gdata_edge`` cases after C8 (commit fd3f01d); the engine's mutant check
was run again with them (``--only lock,design,bench,mutants``: all passed,
survivor 3 unchanged), and the whole engine sign-off was not. No 8-lane
layout was made.
