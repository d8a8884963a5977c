.. ============================================================================
.. e2_eco_trial.rst : trial functional ECO of release 1.3's engine
.. ============================================================================

========================================
Trial functional ECO of release 1.3 (E2)
========================================

1 Change and start
==================

The functional-ECO scripts were tried on the engine of release 1.3 (commit
e78ffbc, run C6's routed engine) with the change that trial F1 made on
release 1.2's RTL: the commit point one block earlier (``commit_count ==
3'd6`` in ``kribi_eng_ctrl``). Its settings named the five register groups of
release 1.2's ECO (``commit``, ``commit_armed``, ``commit_wait``,
``commit_count`` and ``sts_sm_late``). The patch and settings were kept out
of the repository, and the frozen engine was C6's build, 8 threads, seed 1.

2 Layout
========

``make eco-engine eco-abstract ECO=trial`` copied the checkout, applied the
patch, synthesized the copy and wrote the cones of 7 registers, and the stage
finished in about 3 minutes (01:25 to 01:28 UTC). The figures below are from
the stage's change list and the static timer.

==================================  ==========================================
figure                              value
==================================  ==========================================
cells added, removed                38, 27
nets rerouted                       59, router DRC empty
setup at SS, hold at FF             +5.1 ps, +12.7 ps
pin arcs against C6's views, SS     1,092 of 1,536 tables at other breakpoints;
                                    largest +1.32 ps setup and -1.11 ps hold
                                    (``cfg_g_data[26]``), clock-to-output
                                    +0.01 ps
pin arcs against C6's views, FF     +0.75 ps setup, -0.62 ps hold
                                    (``cfg_g_data[26]``)
==================================  ==========================================

``make eco-pin-arcs`` ran with ``pin_arcs.py`` reading the ECO's tables at
C6's breakpoints, which replaced F1's false change of 16.8 ps. ``make
eco-picture`` drew the ECO's cells over the whole engine.

3 Equivalence
=============

The first ``make eco-equiv`` proved the ECO's final netlist directly
against the patched RTL. It ended inconclusive, and so did three more
settings of the same proof, each with 4 threads, as listed below.

====================================  ========================================
setting                               verdict
====================================  ========================================
as the target (2 threads, 1,200 s)    INCONCLUSIVE after about 800 s: no
                                      relation between the registers was
                                      found; the diagnosis names registers of
                                      the rebase unit, which the ECO does not
                                      touch
reset ``rst_n`` = 0, 4 cycles         INCONCLUSIVE, budget used at 987 s
budget of 2,400 s                     INCONCLUSIVE, no relation found
hints from C6's frozen synthesis,     INCONCLUSIVE, no relation found
alone and with the patched one
====================================  ========================================

The final netlist keeps the frozen synthesis outside the changed cones,
whereas the proof's hints come from a synthesis of the patched sources,
which differs from the frozen one in places (``sel_a_i[39]`` kept in place
of ``sel_a_i[8]`` among equal registers of the LMS, for one). The target
now proves the netlist in two steps, which the checker relates at once:

=================================================  ===========================
step                                               verdict
=================================================  ===========================
patched synthesis against the patched RTL          EQUIVALENT
(``equiv-engine-synth`` in the copy)
ECO's final netlist against the patched synthesis  EQUIVALENT (about 30 s
                                                   alone)
C6's frozen final netlist against the patched      INCONCLUSIVE (exit 2) in
synthesis (bad input)                              about 3 minutes
=================================================  ===========================

``make eco-equiv ECO=trial`` with the two steps exited 0 in 20 minutes
beside other runs.

4 Sign-off
==========

``signoff run`` with a copy of ``signoff/kribi_engine-eco.toml`` that lists
the 27 removed cells under ``except`` took 2,634 s at 4 jobs and ended
SIGNOFF FAIL with 23 checks passed. The frozen engine's ports, pins, pin
order, outline and placement (``frozen``), sign-off's own equivalence of the
final netlist with the patched synthesis, timing at every corner (setup
+0.9 ps, hold +12.0 ps), DRC, LVS and routing passed. The bench failed in
three runs (``workload``, ``sm_late_reset,quiet_phase,sm_late_short`` and
``rebase,rebase_swing,rebase_pair,sm_late_lanes``) because the trial moves
the commit point without the model and cases, and coverage, mutants, gate
simulation, power and drop failed on the same ``workload`` run. The record
check failed since ``runs/signoff.csv`` has no row for the trial. A real ECO
brings its model and cases in its patch (``eco/README.rst``, section 3).
