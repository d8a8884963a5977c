.. ============================================================================
.. ci_trials.rst : CI trials from a clean clone
.. ============================================================================

=======================
CI trials, clean clone
=======================

``.ci/run`` was tried from a fresh clone with an empty environment (only PATH,
HOME and CI set) before landing. Each failed trial and its fix are listed
below.

=====  ==========================================  ==============================================
trial  failure                                     fix
=====  ==========================================  ==============================================
1      the engine's placement stopped: "No rule    the stock flow runs with make -j 1 inside the
       to make target 2_1_floorplan.sdc" under     parallel CI make (tools/flow.mk)
       ``make -j 2 ci``
2      synthesis stopped: "can't read              FLOW_HOME is exported by tools/flow.mk
       ::env(FLOW_HOME)"
3      the top's mutant run failed inside the      none in the project: a signoff process left
       sign-off tool (a missing proof log)         over from trial 1 wrote into the new clone
                                                   by absolute path; trial 4 ran on a quiet
                                                   machine
4      none: exit 0 in about 18 minutes            --
5      none: exit 0 in about 16 minutes, after     --
       the reshape to 4:1 (commit 081d51e)
=====  ==========================================  ==============================================

In trial 3 the engine's part ran to the end: lock, design, bench and mutants
passed (264 s), the placed engine passed the floorplan check and the early
sign-off, and the routed engine gave -0.2 ps setup and -9.3 ps hold, the same
as R1, with an empty router DRC report. Both slacks are listed in
signoff/pending.

Trial 4 (commit eac7212) passed every step: mutants at the engine (254 s) and
the top (678 s), the four-state reset check, the engine's placement, floorplan
check, early sign-off and routing (empty DRC report, pending slacks as in R1),
and the top placed on the routed engine's views at +13.5 ps setup and +3.4 ps
hold (run P6), with its floorplan check and early sign-off.

Trial 5 (commit 081d51e, the 4:1 outline) passed too: the engine placed at
+12.9 ps setup, routed with an empty DRC report at +3.0 ps setup and -22.0 ps
hold (listed), the top placed at +18.8 ps setup and +5.1 ps hold, and the
mutants passed at both levels (the top's in 650 s). The engine's figures equal
R2's, but the top's differ from P7's (+14.5 ps and +2.9 ps) although both were
placed from the same commit at 8 threads; why the top's placement did not
repeat is not known yet.

Trial 6 (commit d655ae6) ran ``.ci/run`` from a clean clone with an empty
environment in 31 minutes and passed every step: sign-off's source checks
with coverage and mutants at both levels, the four-state reset check, both
levels placed, checked and routed with empty router DRC reports, sign-off's
layout checks (placement, macros, grid, routing) at both levels, the
equivalence check and the scan shift simulation at both levels. The engine
routed at +0.3 ps setup and -10.0 ps hold (listed), as R6, and the top at
+5.9 ps setup and +10.1 ps hold; the top's final DEF is byte for byte that of
R11, so both levels repeat from a clean checkout.

Trial 7 (commit 314917f, after release 1.0) ran ``.ci/run`` from a clean
clone with an empty environment in 29 minutes 36 seconds and exited 0. The
equivalence checks ran under their new targets ``equiv-engine`` and
``equiv-top`` (both equivalent, exit 0). Both levels' final DEF files are
byte for byte those of run C2 (R25 and R27); the flow's routed slacks were
+2.6 ps setup at SS and +3.4 ps hold at FF for the engine, and +18.8 ps setup
and +13.2 ps hold for the top. ``lock`` was not applicable in that clone,
which stands away from the locked limits.

Trial 8 (commit 34e19f3, after release 1.1) ran ``.ci/run`` from a clean
clone and failed at the routed engine's flow slack: ``flow/check_stage.tcl``
read -1.3 ps of setup at SS on ``cfg_lambda[2]`` to ``lambda_q[2]`` from
``flow/corner_timing.tcl``, where sign-off's extraction of the byte-equal
layout reads +2.9 ps on the same path (C3). The path is listed in
``signoff/pending`` (commit f44540a). Trial 9 was spoiled by the stopped jobs
of trial 8, which still wrote into the folder of the new clone, and was
stopped.

Trial 10 (commit f44540a) ran ``.ci/run`` from a clean clone with only
``PATH``, ``HOME`` and ``PYTHON_EXE`` set, and exited 0 in 2,467 s (41
minutes), with the engine's routed setup reported as open. Both levels'
final DEF files are byte for byte those of run C3. The trial is ten minutes
longer than trial 7: the bench now runs ``definiteness``, ``saturation`` and
``rebase_swing`` in the source checks and their mutant runs, and
``bench-lanes`` and ``rebase-margins`` were added.

Trial 11 (commit b4b385c, the commit of release 1.2) ran ``.ci/run`` from a
clean clone with only ``PATH``, ``HOME`` and ``PYTHON_EXE`` set, at the
lowest scheduling priority beside run C4, and failed after 44 minutes at the
top's layout checks: sign-off's top configuration names the ECO engine's
views, which the CI targets no longer wrote once the top was placed on
release 1.1's::

    ERROR placement    0 of 1 items passed, 0 s
            error run: macro kribi_engine: there is no file build/kribi_engine/abstract/kribi_engine.lef

The top's targets start only once the engine's layout target has passed
(the rebuilt start, the ECO with its router DRC, flow slack, layout and
``frozen`` checks), and the top's floorplan check, placement slack, early
sign-off and routed slack had passed before the failure. The trial's log
was overwritten by trial 12, so the source checks' results of trial 11 are
not recorded. The CI targets now write the ECO engine's views after the ECO
(commit 2772660).

Trial 12 (a clone of commit d388107, whose Makefile is that of 2772660)
ran ``.ci/run`` the same way, at the lowest priority beside C4's
measurements and both release runs, and exited 0 in 2,774 s (46 minutes,
17:39 to 18:26 UTC). The engine's flow slack read +2.8 ps setup at SS and
+12.8 ps hold at FF, the equivalence of the current synthesis ended
EQUIVALENT, and both levels' final DEF files are byte for byte those of C4.
On an idle machine it should take less; that was not measured.

Trial 13 (commit fd5f6a7, the first commit of release 1.3's recovered RTL
with the fresh engine flow) ran ``.ci/run`` from a clean clone with only
``PATH`` and ``HOME`` set, at the lowest priority beside run C5, and failed
after 1,608 s (27 minutes) at the engine's equivalence. The engine's layout
had passed its floorplan, router DRC, flow slack (+3.3 ps setup at SS, +12.3
ps hold at FF) and layout checks, and the source checks had passed, the
engine's mutants included. The equivalence target stopped before the
proof because the reference of the RTL held an open index (finding ``x
Index in kribi_engine``).

The index was the Cholesky refresh's read of word kj, whose W words had
become nets in commit 6d0ffdc; the read is now made by comparison (commit
e78ffbc), and the references of both levels hold no open value. Run C5 on
fd5f6a7 was stopped for the same reason before its top sign-off (section 1
of ``c6_release.rst``).

Trial 14 (commit e78ffbc, the commit of release 1.3) ran the same way
beside run C6 and failed after 3,018 s (50 minutes) at the top's placement
gate, where the source checks, the engine's layout with its checks, its
equivalence (EQUIVALENT) and scan shift had passed::

    tclsh flow/check_stage.tcl kribi place build/kribi/stages/3_6_place_repair_timing.timing.rpt
    FAIL kribi: setup slack -104.0 ps, not listed in signoff/pending

The placed top of C6 reads the same -104.0 ps, on the hops from the west
pair's ``out_data`` to the merge: before the tree the top's registers have
ideal clocks while the engine pins carry their latency, so those paths are
about 200 ps pessimistic there. After the tree the same layout reads +14.0
ps and routed +21.7 ps, and the top passes sign-off in C6. The row
``kribi_place_setup`` of ``signoff/pending`` (commit 0006726) lists the
placed miss with that reason, and the gate then reads it as open.

Trial 15 (commit 0006726) ran ``.ci/run`` from a clean clone with only
``PATH`` and ``HOME`` set, at the lowest priority beside C6's sign-off runs
and the engine's release run, and exited 0 in 1,914 s (32 minutes, 22:59
to 23:31 UTC). It lays out both levels afresh through detailed routing and
proves the final netlists of both against the RTL.

Trial 16 (commit 6893f38, with the case ``lambda_latch`` in the bench runs
and the records of C6) ran ``.ci/run`` the same way on an otherwise idle
machine and exited 0 in 1,502 s (25 minutes, 00:25 to 00:50 UTC). The
top's placement gate read the listed row (``OPEN kribi: setup slack -104.0
ps, listed as kribi_place_setup``), and both equivalences ended EQUIVALENT.

CI on the landing of commit 6fe1543 failed with exit 2 after 63 s. The
machine's disk was full: the engine's global placement could not write its
database, and the engine's mutant build stopped in the C++ compiler at the
same time::

    [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)
    ERROR mutants      0 of 1 items passed, 61 s

The build folders of earlier runs on the machine held about 118 GB. They
were removed, and ``.ci/run`` now reads the free space of ``build/`` first
and fails with the figure below 12 GB.

Trial 17 (commit 6fe1543) ran ``.ci/run`` from a clean clone with only
``PATH`` and ``HOME`` set, at priority 10 beside top layout T4, and exited 0
in 1,419 s (24 minutes, 00:57 to 01:21 UTC). The top's placement gate read
the listed row (``OPEN kribi: setup slack -104.0 ps, listed as
kribi_place_setup``), both equivalences ended EQUIVALENT, and the mutant
checks passed at both levels (``runs/mutants.rst``, section 1). Its
``build/`` held 8.3 GB at the end.

Trial 18 (commit 33aa037, with the pacing benches, the Sherman-Morrison
simulation and the two-step ECO equivalence) ran ``.ci/run`` the same way at
normal priority and exited 0 in 1,395 s (23 minutes, 03:03 to 03:26 UTC).
It read 65 GB free for ``build/``, the top's placement gate read the listed
row, both equivalences ended EQUIVALENT and the mutant checks passed with
trial 17's results (engine 28 of 30 and 20 of 20, top 26 of 30 and 19
of 20). Its ``build/`` held 8.3 GB at the end.

Trial 19 (commit a9b8660, with the cases at 6, 7 and 9 lanes, the G port
shadow of the rebase bench and the top's ``hreadyout`` bench in ``make
unit``) ran ``.ci/run`` the same way and exited 0 in 1,365 s (23 minutes,
03:34 to 03:57 UTC). ``make bench-lanes`` printed 37 pass lines at every
size from 3 to 10, the top's placement gate read the listed row and both
equivalences ended EQUIVALENT. Its ``build/`` held 8.3 GB at the end.

Trial 20 (commit 43409c6, release 1.4: the G copy, the ``gdata_edge``
cases in the top's bench runs, the window cases of the rebase bench, the
scan enable timing and the listed mutant row of the top) ran ``.ci/run``
the same way at priority 10 beside run C8 and exited 0 in 2,629 s (44
minutes, 17:23 to 18:07 UTC). It read 93 GB free for ``build/``. ``make
bench-lanes`` printed 39 pass lines at every size from 3 to 10, the top's
placement gate read the listed row (``OPEN kribi: setup slack -92.2 ps,
listed as kribi_place_setup``) and both equivalences ended EQUIVALENT. The
engine's mutant check passed; the top's read ``OPEN  mutants 1 of 2 items
passed`` with the row ``kribi:mutants:all`` (25 of 30). Its ``build/`` held
8.4 GB at the end.

Trial 21 (commit 90a2c10, with the port, register and engine port benches,
``make port-check`` in CI and the case ``p_floor`` before it joined the
bench runs) ran ``.ci/run`` the same way at priority 10 beside other simulations
and exited 0 in about 38 minutes (22:47 to 23:25 UTC). It read 88 GB free
for ``build/``. ``make port-check`` passed its six runs, the top's
placement gate read the listed row and both equivalences ended EQUIVALENT.
The engine's mutant check passed; the top's read ``OPEN  mutants 1 of 2
items passed`` with the row ``kribi:mutants:all`` (25 of 30).

Trial 22 (commit 076dd52, with ``p_floor`` in the bench runs of both levels,
the top's mutant row taken out and the lane-late bench in ``make unit``) ran
``.ci/run`` the same way at priority 10 beside run C9 and exited 0 in about
45 minutes (23:29 to 00:14 UTC). It read 79 GB free for ``build/``. Both
mutant checks passed (``PASS  mutants 2 of 2 items passed``, the top's in
1,324 s), the top's placement gate read the listed row (``OPEN kribi:
setup slack -92.2 ps, listed as kribi_place_setup``), both equivalences
ended EQUIVALENT and the scan shift simulations passed at both levels. Its
``build/`` held 8.4 GB at the end.
