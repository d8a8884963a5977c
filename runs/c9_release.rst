.. ============================================================================
.. c9_release.rst : make signoff C9 of release 1.5
.. ============================================================================

==============================
C9: release 1.5
==============================

1 Runs
======

Release 1.5 is commit 1a675ac. Its RTL, constraints and layout scripts are
those of release 1.4 (commit 43409c6). It adds the case ``p_floor`` to the
bench runs of both levels, takes the top's mutant row out of
``signoff/pending``, and brings the documents and project checks of design
review section 10. Run C9 is ``make signoff MEASURE_RUN=C9`` from a clean
clone of that commit beside the locked limits, with an empty ``build/``, 8
threads, from 23:01 to 01:22 UTC (141 minutes, beside CI trial 22 for its first
73 minutes), and exited 0. It builds both levels from the RTL, runs
sign-off on the engine and then the top with ``--record``, and then the
project's measurements, the scan shift simulations, the three equivalence
checks and the four-state reset check.

Both final DEFs have the SHA-256 of C8's, so every layout figure of C8
stands, and sign-off read the same figures at both levels.

2 Sign-off
==========

Sign-off's results are listed below (excerpts of C9's log).

::

    PASS  slack        36 of 36 items passed, 519 s
    PASS  bench        15 of 15 items passed, 1754 s
    PASS  mutants      2 of 2 items passed, 2632 s
    SIGNOFF PASS kribi_engine: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed, 106 s
    PASS  bench        16 of 16 items passed, 494 s
    PASS  lvs          7 of 7 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 2943 s
    PASS  drc          3 of 3 items passed, 3612 s
    SIGNOFF PASS kribi: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

The top's draw over all modules is C8's and now catches 26 of 30 (86.7%),
with one more proved equivalent and one set aside. Survivor 16 fails the
run ``gload,saturation,lambda_latch,p_floor``; survivors 1, 9, 10 and 26
remain (``runs/mutants.rst`` section 6). The control draw caught 17 of 20.

The figures are those of C8, listed below.

====================================  ===============================  ===============================
figure                                engine                           top
====================================  ===============================  ===============================
sign-off setup SS / hold FF           +8.0 ps / +12.2 ps               +16.2 ps / +12.6 ps
power (workload)                      94.74 mW                         396.27 mW (block)
synthesized cells (sign-off's count)  78,477                           18,541
wire length                           687,604 um                       321,347 um
====================================  ===============================  ===============================

3 Project checks
================

Every project check of ``make signoff`` passed. Each measurement table
that ``flow/measure`` wrote in C9 equals C8's but for the run's name
(``build/measure``, compared with ``diff`` after the name), so the tables
committed from C8 stand. The checks are listed below (C9's log).

==========================================  ====================================
check                                       result
==========================================  ====================================
flat timing, latency table, SLVT and        passed, as C8 (insertion 457.0 ps
hold-buffer shares, channels, IR shares     at SS, hierarchy skew 46.9 ps, IR
                                            1.934% / 1.883% at the top)
``scan_en``, SS setup / FF hold             +4,225.9 ps / +20.0 ps, every SE pin
                                            of 69,527 flip-flops and 500 gates
engine drive, timing model against flat     passed
scan shift, engine / top                    8 chains / 9 chains, SCAN PASS
``make equiv-engine``                       EQUIVALENT
``make equiv-engine-synth``                 EQUIVALENT
``make equiv-top``                          EQUIVALENT
four-state reset check                      passed
==========================================  ====================================

4 Release bars
==============

The release bars were run on C9's checkout and build, each with its own
output folder, one after the other::

   signoff run signoff/kribi_engine.toml --release -j 6 --out build/signoff/release-engine
   signoff run signoff/kribi.toml --release -j 8 --out build/signoff/release-top

The engine's ran from 00:15 to 01:18 UTC beside C9's top sign-off and
measurements, and passed, with the recorded figures of ``runs/signoff.csv``
(C8's, which C9 read again)::

   PASS  drc          3 of 3 items passed, 2985 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kribi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ran from 01:22 to 02:18 UTC after the engine's and passed as
well, its mutant draw counted on the bench runs of ``design.json`` alone::

   PASS  mutants      2 of 2 items passed, 2770 s
   PASS  drc          3 of 3 items passed, 3396 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kribi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Neither run changed ``runs/signoff.csv`` in the checkout.

5 Not run
=========

No 8-lane layout was made. ``make handoff`` was run on C8's build
(``c8_release.rst`` section 5), whose layouts are C9's byte for byte, and
not on C9's.
