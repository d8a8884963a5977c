.. ============================================================================
.. mutants.rst : mutant runs at both levels and their survivors
.. ============================================================================

==================================
Mutants, runs and survivors
==================================

1 Sign-off draw of release 1.3
==============================

The survivors below are those of the mutant check in run C6, ``make
signoff`` from a clean checkout of commit e78ffbc (release 1.3), 8 cores,
with the twelve bench runs of ``design.json``. The rebase unit was written
again in this release and the Sherman-Morrison unit now keeps m as m - 3, so
the draw differs from C4's (section 2). Each level also set aside 19 mutants
of the whole draw and 94 of the control draw by rule and drew others in
their place. The results are listed below.

============  ======  ===========================  =============================  =======
level         result  all                          control                        time
============  ======  ===========================  =============================  =======
kribi_engine  PASS    28 of 30 caught (93.3%), 1   20 of 20 caught (100%)         1,607 s
                      proved equivalent, 1 set
                      aside
kribi         PASS    26 of 30 caught (86.7%), 2   18 of 20 caught (90.0%), 1     1,961 s
                      proved equivalent, 1 set     set aside
                      aside
============  ======  ===========================  =============================  =======

Each survivor of C6 is listed below with its test, proof or reason (T top,
E engine). The mutated line is that of commit e78ffbc. Four of them lie in
the new rebase unit or in new code of the Sherman-Morrison unit, and each of
these was applied by hand to a copy of the RTL and run on the bench.

=========================================  ==============================================  =========
survivor (C6)                              test, proof or reason                           status
=========================================  ==============================================  =========
E ``kribi_sm_tail.sv:69``, condition of    none. As ``kribi_sm_tail.sv:72`` of C4, the     open
``acc[47] ? C_MIN : C_MAX`` inverted       saturated correction needs P to have lost
(lane 2, tail 0)                           definiteness (a correction of 2^37 or more),
                                           which no case reaches (section 3)
E ``kribi_rebase.sv:745``,                 none. The mutant loads ``row_index`` of the     survives,
``fill_count == 2'd0`` inverted in the     buffer being filled (and ``row_sub``, in the    redundant
load of ``row_index``                      copy by hand) at the grants of words 1 to 3
                                           instead of word 0, with the same value,
                                           since ``fill_sub`` and ``fill_row`` hold for
                                           the whole fill of a buffer. Both are read
                                           only while the buffer is full (compute) or
                                           done (write-back), which it reaches two
                                           cycles after the grant of word 3 at the
                                           earliest
T ``kribi_chol_mult.sv:63``,               proof ``kribi_rebase_booth`` on the new         survives,
``b_ext[17]`` stuck at 1 in                rebase unit. The mutant changes the product     proved
``~b_ext[2*j+1]`` (``u_engine0``,          only for b[17:15] = 100 (b below -98,304),
``u_mult_m`` of the rebase)                and no issued b of either multiplier has
                                           those bits
T ``kribi_outbuf.sv:143``, bit 0 of        none, as in section 2                           open
``done_pending + done_now`` stuck at 1
(``u_engine3``)
T ``kribi_sm_tail.sv:200``, bit 1 of       none. As ``kribi_sm_tail.sv:203`` of C4, it     open
``P_MIN`` inverted (tail 1,                changes only a P word of exactly -2^33 + 1,
``u_engine2``)                             which no case reaches
T ``kribi_divider.sv:103``, bit 1 of       none. The mutant inverts bit 1 of the input     survives,
``steps`` inverted after the reset         of ``steps`` in every cycle, not only in        redundant
multiplexer (``u_engine0``,                reset. ``steps`` is loaded in the prepare
``g_pair[0].u_div_re`` of the rebase)      step and read only by the step state, where
                                           it then runs 5, 6, 7, 4, 1, 2, 3, 0 in place
                                           of 7 down to 0. The step state still lasts
                                           eight cycles, so state, quotient and
                                           ``done`` are the same in every cycle under
                                           any input
T ``kribi_sm.sv:459``, ``accept``          case ``lambda_latch`` in the run                caught
(named ``u_chol.block_start``) stuck at    ``gload,saturation,lambda_latch``. The
1 in the load of ``lambda_code``           mutant's ``lambda_code`` follows ``LAMBDA``
(``u_engine0``, control)                   in every cycle, so a write while the unit
                                           updates P changes m within the quiet block,
                                           where Specification 4.4 latches it when the
                                           block completes
T ``kribi_lanes.sv:317``, ``stage_valid``  none. As ``kribi_lanes.sv:308`` of C4           open
lost from ``lanes_idle`` (``u_engine3``,   (section 2), the differing state never
control)                                   occurs
=========================================  ==============================================  =========

The case ``lambda_latch`` (Specification 10.1) sets m = 3 and sends one
quiet block with an interferer in every subband. ``LAMBDA`` is written as 10
at 1,000 cycles after the quiet block's bin 1023, while every engine still
updates P, and seven abandoned blocks then make block 8 the one that commits
the new W. The model takes m when the quiet block completes, so blocks 8 and
9 show the W of m = 3. The case runs in the run ``gload,saturation`` of both
sign-off configurations, which became ``gload,saturation,lambda_latch``. The
runs are listed below.

===============================================  ==================================
run                                              result
===============================================  ==================================
mutant by hand in ``u_engine0`` only:            FAIL, 10 errors from bin 128 of
``lambda_latch``                                 the first output block
same mutant in all four engines:                 FAIL, the same first error
``gload,saturation,lambda_latch``
C6's mutant build, ``+signoff_mutant=90``:       FAIL, the same first error
``gload,saturation,lambda_latch``
C6's mutant build, no mutant                     PASS
clean RTL: ``gload,saturation,lambda_latch``     PASS
bench check, engine (``--only design,bench``)    PASS, 15 of 15 items in 56 s, the
                                                 run 1.4 s (0.9 s in C6)
bench check, top (``--only design,bench``)       PASS, 16 of 16 items in 50 s, the
                                                 run 1.2 s (0.6 s in C6)
===============================================  ==================================

The other three new survivors were applied by hand to every instance of
their module, which covers the single instance of the draw. With each, all
twelve bench runs of ``design.json`` and the six unit benches at 3 lanes
pass, and so do the two rebase unit benches at 8 lanes. C6's mutant builds
with mutants 1 and 26 at the top and 27 at the engine also pass
``gload,saturation,lambda_latch``. ``make proof-kribi_rebase_booth`` passes
in 9 s on the RTL of e78ffbc. Made to assert that bits 17 and 16 of b are
equal, it fails at step 21 in ``u_mult_m`` of the rebase with two divider
pairs, so the checker reaches the multipliers of the new unit.

CI trial 17 (commit 6fe1543, ``runs/ci_trials.rst``) ran the mutant check
again at both levels with the case in the bench runs. At the top it drew
the same mutants as C6, and at the engine all but one control mutant, caught
in both draws. Each result equals C6's but for mutant 90 of the top's
control draw, ``kribi_sm.sv:459``, which run ``gload,saturation,lambda_latch``
caught: engine 28 of 30 and 20 of 20 (PASS), top 26 of 30 and 19 of 20
(95%, PASS), with C6's other survivors unchanged.

The generator writes every committed case again byte for byte, at 3 lanes
and with ``--lanes`` 3, 4, 5, 8 and 10. ``make unit`` and ``make
rebase-margins`` pass. The G slot mutant ``kribi_coef.sv:585`` of C4 was not
drawn in C6, so its standing in section 2 is unchanged.

Coverage in C6 was 99.23% of lines (2,321 of 2,339) and 98.53% of branches
(1,139 of 1,156) at the engine and 99.19% (2,826 of 2,849) and 98.52%
(1,333 of 1,353) at the top, with no exclusion. The branches of lines 68 and
69 of ``kribi_sm_tail.sv``, the saturated path of the engine's first
survivor, stay uncovered. The mutant check and coverage were not run again
after the new case, so the tables above stand until the next release run.

2 Sign-off draw of release 1.2
==============================

The survivors below are those of the mutant check in run C4, ``make
signoff`` from a clean checkout of commit b4b385c (release 1.2), 8 cores,
with the twelve bench runs of ``design.json``, which now hold the six
``sm_late`` cases, ``gdata`` and ``rebase_pair``. The draw follows the RTL,
so it differs from C3's (section 3). The results are listed below.

============  ======  ===========================  =============================  =======
level         result  all                          control                        time
============  ======  ===========================  =============================  =======
kribi_engine  PASS    29 of 30 caught (96.7%)      20 of 20 caught (100%)         1,838 s
kribi         PASS    28 of 30 caught (93.3%)      18 of 20 caught (90.0%)        1,888 s
============  ======  ===========================  =============================  =======

Each survivor of C4 is listed below with its test, proof or reason (T top,
E engine). The mutated line is that of commit b4b385c.

=========================================  ==============================================  =========
survivor (C4)                              test, proof or reason                           status
=========================================  ==============================================  =========
E ``kribi_sm_tail.sv:72``, condition of    none. The saturated correction needs P to       open
``acc[47] ? C_MIN : C_MAX`` inverted       have lost definiteness (a correction of 2^37
(lane 2, tail 0)                           or more), which no case reaches (section 3)
T ``kribi_outbuf.sv:143``, bit 0 of        none. It adds ``sts_sub_done`` pulses of        open
``done_pending + done_now`` stuck at 1     engine 3, which only a late engine 3 shows,
(``u_engine3``)                            and ``late`` cannot occur under the pacing
                                           rule and is not specified once the rule is
                                           broken (section 3)
T ``kribi_sm_tail.sv:203``, bit 1 of       none. It changes only a P word of exactly       open
``P_MIN`` inverted (tail 1,                -2^33 + 1, which no case reaches
``u_engine2``)
T ``kribi_coef.sv:585``, ``update_we``     none. The proof ``kribi_lms_pair`` that it      open
stuck at 1 in the G slot write             rested on was false on the clock-gated RTL
(``u_engine1``, control)                   and was restated, and the restated property
                                           does not cover the mutant. By hand the
                                           mutant fails ``workload`` and ``gaps``, while
                                           sign-off's mutant build passes them; the
                                           difference was not examined (section 3)
T ``kribi_lanes.sv:308``, ``stage_valid``  none. Redundant, as ``kribi_lanes.sv:307``      open
lost from ``lanes_idle`` (``u_engine3``,   of an earlier draw: the differing state never
control)                                   occurs
=========================================  ==============================================  =========

``kribi_chol_mult.sv:81``, a survivor of C3, is caught in C4 by
``rebase_pair``. Coverage in C4 was 99.21% of lines and 98.30% of branches at
the engine and 99.18% and 98.32% at the top, with no exclusion.

3 Sign-off draw of release 1.1
==============================

The survivors below are those of the mutant check in run C3, ``make
signoff`` from a clean checkout of commit 68ad5d7 (release 1.1), 8 cores,
with the twelve bench runs of ``design.json`` (among them
``gload,saturation``, ``ceiling_pivot,definiteness`` and
``rebase,rebase_swing``). The draw follows the RTL, so it differs from the
draws further down. The results are listed below.

============  ======  ===========================  =============================  =======
level         result  all                          control                        time
============  ======  ===========================  =============================  =======
kribi_engine  PASS    29 of 30 caught (96.7%), 1   20 of 20 caught (100%), 1      1,744 s
                      proved equivalent, 1 set     proved equivalent
                      aside
kribi         PASS    27 of 30 caught (90.0%), 2   18 of 20 caught (90.0%), 1     2,009 s
                      proved equivalent, 1 set     set aside
                      aside
============  ======  ===========================  =============================  =======

Each survivor of C3 is listed below with its test, proof or reason (T top,
E engine). The mutated line is that of commit 68ad5d7.

=========================================  ==============================================  =========
survivor (C3)                              test, proof or reason                           status
=========================================  ==============================================  =========
E ``kribi_sm_tail.sv:72``, condition of    none. The saturated correction needs P to       open
``acc[47] ? C_MIN : C_MAX`` inverted       have lost definiteness (a correction of 2^37
(lane 2, tail 0)                           or more); over the 35,840 updates of
                                           ``definiteness`` the model's largest is
                                           132,698 and lines 71 and 72 stay uncovered
T ``kribi_outbuf.sv:143``, bit 0 of        none. It adds ``sts_sub_done`` pulses, which    open
``done_pending + done_now`` stuck at 1     can only hide a late subband, and
(``u_engine3``)                            ``STATUS.late`` cannot be set by paced input
                                           (Specification 9.2)
T ``kribi_sm_tail.sv:203``, bit 1 of       none. It changes only a P word of exactly       open
``P_MIN`` inverted (tail 1,                -2^33 + 1, which no case reaches
``u_engine2``)
T ``kribi_chol_mult.sv:81``, bit 13 of     none yet. The term feeds the carry of rows 6    open, no
row 8 stuck at 0 in ``x & z`` of the       and 8 at bit 29, and row 8 (the top Booth       test
first carry-save level (``u_mult_m`` of    digit) is non-zero only for a multiplier b
the rebase, ``u_engine3``)                 of magnitude 32,768 or more. In the M stage
                                           b is a word of the new W, so only an
                                           off-diagonal W word at half scale or more
                                           at a rebase can show it, and no case has one
T ``kribi_coef.sv:585``, ``update_we``     proof ``kribi_lms_pair``, which has not         open
stuck at 1 in the G slot write             elaborated since the LMS was clock gated
(``u_engine1``, control)                   (section 4)
T ``kribi_lanes.sv:308``, ``stage_valid``  none. Redundant, as ``kribi_lanes.sv:307``      open
lost from ``lanes_idle`` (``u_engine3``,   below: the differing state never occurs
control)
=========================================  ==============================================  =========

Three survivors of the earlier draw on 530f899 are caught in C3: E
``kribi_lane.sv:189`` by ``gload,saturation``, E ``kribi_coef.sv:150`` by
``rebase,rebase_swing`` and T ``g_k[7].part[6]`` by
``ceiling_pivot,definiteness`` (section 4). The top's ``kribi_chol_mult.sv:63``
of that draw is proved redundant by ``kribi_rebase_booth``, which passes on
68ad5d7 (``make proof-kribi_rebase_booth``, 4 s). The new survivor
``kribi_chol_mult.sv:81`` of the rebase's M multiplier has no test, and a case
with a W factor of off-diagonal words at half scale or more would be needed.

Coverage in C3 was 98.95% of lines and 98.03% of branches at the engine and
98.96% and 98.10% at the top, with no exclusion.

Tests and proofs after the draw
-------------------------------

The survivors above were taken up on the RTL of 68ad5d7, which has not
changed since. The mutant check and coverage were not run again, so the
table above stands until the next release run. What was run is given below.

The four proofs of ``make proofs`` elaborate again. Each reads the clock
gate's wrapper and the cell model of ``tb/cells``, and each gated register is
taken as a register on ``clk`` with the gate's latched enable. The results
are listed below.

==================  ======  =====  ============================================
proof               result  time   seen to fail
==================  ======  =====  ============================================
kribi_lms_pair      PASS    1 s    at step 15 on a copy of the RTL whose update
                                   gate closes one cycle early
kribi_sm_reset      PASS    5 s    at step 258 without the accept guard (16 s)
kribi_sm_state      PASS    4 s    not repeated
kribi_rebase_booth  PASS    5 s    not repeated
==================  ======  =====  ============================================

``kribi_lms_pair`` no longer proves what ``kribi_coef.sv:585`` rested on. Its
old property, that a nonzero G write pair comes only with ``update_we``,
fails at step 3. The select and round stages of the LMS update are clock
gated and have no reset, so the write pair keeps its power-up value until
the first update and pair 7 after each one. The mutant (``update_we`` stuck
at 1 in the G slot write) therefore writes words 14 and 15 of the last
updated slot again with that update's values once the slot is fetched for
another subband. Applied by hand to ``u_engine1`` in a copy of the RTL, it
fails ``workload`` and ``gaps`` from bin 144 of the first output block
(stream 3), both in the project's simulator and in a two-state build with
the same cell model. The sign-off's own mutant build of C3 passes both runs
with it (``+signoff_mutant=99``). The cause of that difference was not
examined. The proof now checks that a G write carries the pair read two
cycles before.

The case ``rebase_pair`` (Specification 10.1) answers
``kribi_chol_mult.sv:81``. Its last commit rebases G onto a W whose largest
off-diagonal word is 33,951 or more in every subband of every engine (46,397
at most), and the model counts 16 products of engine 3's M multiplier that
the mutant changes. The case runs in the rebase run of both sign-off
configurations. The runs are listed below.

=============================================  ================================
run                                            result
=============================================  ================================
mutant by hand in ``u_engine3``, ``g_way[0]``  FAIL, 10 errors from bin 48 of
``u_mult_m`` only: ``rebase_pair``             the first output block
same mutant: ``rebase,rebase_swing``           PASS
C3's mutant build, ``+signoff_mutant=26``:     FAIL, the same first error
``rebase_pair``
C3's mutant build, no mutant: ``rebase_pair``  PASS, 3.1 s
bench check, top (``--only design,bench``)     PASS, the rebase run 3.6 s
                                               (1.9 s in C3), all twelve runs
                                               25.1 s (24.9 s in C3)
bench check, engine                            PASS, the rebase run 3.8 s
=============================================  ================================

``kribi_outbuf.sv:143`` keeps its reason. The mutant only adds
``sts_sub_done`` pulses of engine 3, so a run must make engine 3 alone late.
Under the pacing rule no engine can be late (Specification 9.2). A run that
breaks the rule sets ``pace``, and from then on the output and its timing
are not specified and ``late`` is not required (Specification 5.2). The
``pacing`` run shows that ``late`` is set all the same. With a probe in a
copy of the merge, its hole runs of 900, 908 and 909 cycles set ``late``
from engine 3 alone (``STATUS`` reads 00000042), and the 910-cycle run sets
``skip`` instead (000000c0). The bench checks ``pace`` and ``skip`` there
and not ``late``, which the specification leaves open, so no run within the
specification can catch the mutant.

4 Earlier draws
===============

The first mutant run of the top failed before any mutant: with no mutant on,
the workload run of the RTL as the sign-off tool's front end reads it put out
zero vectors. The lanes wrote their z buffer from 16 processes with a
variable parity index, and that front end took each process as a driver of
the whole buffer and kept one. With one process per parity and constant
indices (commit e367756) both readings agree.

The second pair of runs, on commit 7ba81b0 at 4 cores, passed at both levels.
The table below gives the figures.

=============  ========  ==========  ========
level          result    survivors   time
=============  ========  ==========  ========
kribi          PASS      7           855 s
kribi_engine   PASS      2           278 s
=============  ========  ==========  ========

The survivors of that draw were taken up again at commit 283374e with 3
cores (``--only bench,coverage,mutants``). The draw was the same, and one new
check in the ``resets`` run catches one of them: the core reset is asserted at
five phases of an ``hclk`` cycle and an AHB write starts one, two or three
``hclk`` edges later. Each write must end in ERROR and write nothing, and the
one at the third edge must get the two-cycle ERROR with no wait state, since
the slave sees ``rst_n`` through two ``hclk`` stages (Specification 7.4,
Interface description 4.1). The run went from 0.86 s to 0.96 s.

The table below gives each survivor, what it changes and why no short test
from the specification reaches it (T top, E engine).

=====================================  ======  =============================================
mutant                                 caught  reason
=====================================  ======  =============================================
T ``kribi_sync.sv:13``, the slave's    yes     new check in the ``resets`` run
core-reset synchronizer stuck at 1
T ``kribi_outbuf.sv:123`` and          no      change only ``sts_sub_done``, which feeds
E ``kribi_engine.sv:253``                      only STATUS.late, and late cannot occur at
                                               8 lanes (Specification 9.2)
T ``kribi_sm_tail.sv:181``, a bit of   no      changes only a P word of exactly -2^33+1;
P_MIN inverted                                 the model's worst wind-up reached -2^33
                                               about 7,000 times and nothing in
                                               (-2^33, -2^33+2^20)
T ``g_k[7].part[6]`` stuck at 0        no      10 or more bits below the top of kn; in the
                                               model, 7,200 subbands after one quiet block
                                               differed in P in 8 and in W in none
T ``kribi_coef.sv:511``                no      redundant: the pair pointer is 2 only while
                                               an update runs (0 other cycles counted)
T ``kribi_lanes.sv:307``               no      redundant: the differing state never occurs,
                                               and would move only the refresh's end,
                                               which the specification leaves free
T ``kribi_chol.sv:254``, reset of      no      redundant: cleared when a quiet block is
``processed`` lost                             accepted, before anything reads it
E ``kribi_sm_tail.sv:73``, sign of a   no      needs P to have lost definiteness, 23 quiet
saturated correction                           blocks (about 165,000 cycles) at the
                                               model's fastest
=====================================  ======  =============================================

The figures before and after the new check are below.

=========================  ======================  ======================
figure                     top before              top after
=========================  ======================  ======================
lines covered              98.64% (2,328 / 2,360)  98.77% (2,331 / 2,360)
branches covered           97.66% (1,086 / 1,112)  97.75% (1,087 / 1,112)
mutants caught, all        26 / 30                 27 / 30
mutants caught, control    17 / 20                 17 / 20
=========================  ======================  ======================

The engine's run gave 28 of 30 and 20 of 20, with 98.67% of lines and
97.62% of branches, before and after. No exclusion is used. A few reachable
lines stay uncovered (``kribi_chol.sv:385``, ``kribi_divider.sv:126``, the
ceiling entries for m = 4 and 6 to 9, ``kribi_sm_recip.sv:92`` and
``kribi_sm_tail.sv`` lines 72 to 105, the last only reachable once P is no
longer positive definite), so a mutant there would survive today.

Survivors at commit de9ba87
---------------------------

The draw was run again at commit de9ba87 with 4 cores (``--only mutants``).
The engine passed with 28 of 30 and 20 of 20 in 301 s, and the top with 27
of 30 and 17 of 20 in 837 s. The two engine survivors and the six top
survivors are the same as above, except the synchronizer mutant that the
``resets`` run now catches. Each was then given a test, a proof or a reason
why neither reaches it.

The new ``definiteness`` run (Specification 10.1) sets m = 10 and sends 35
quiet blocks, each followed by one data block. In local subband 5 of every
engine, streams 0 and 1 alternate between two full-scale vectors, so the
rounding of the forgetting step (Specification 9.4) wears P down until it is
no longer definite. d then falls to its floor of 1, the corrections saturate,
and the saturated diagonal words decide whether the refresh after quiet block
35 succeeds. Streams 2 and 3 of that subband are not excited, so their pivots
stay positive. The other subbands get full-rank noise (sigma 1,400 LSB), which
keeps P small and W coarse, and the data block after each quiet block checks
the W of every refresh. The stimulus array of the testbench grew to 2^19
cycles for the case's 289,142 cycles. The run takes 10.8 s on the RTL and
7.5 to 8.5 s in the mutant check's build.

Two proofs were added (``make proofs``, abc pdr through SymbiYosys, files in
``tb/formal``). Each binds a checker into one RTL module, with the SRAM read
data left free. Each was seen to fail once with its guard removed, as the
table below records.

==================  ==========================================  =====  =============================
proof               property                                    time   with the guard removed
==================  ==========================================  =====  =============================
``kribi_lms_pair``  from the second edge after a reset, a       1 s    FAIL at step 2 when judged
                    nonzero G write pair comes only with               from the first edge
                    ``update_we``
``kribi_sm_reset``  until a quiet block is accepted after a     12 s   FAIL at frame 258 (an accept
                    reset, ``busy`` is low, ``wb_count`` is 0          after the 256-cycle
                    and the P port and both working sets               initialisation) without the
                    are idle                                           accept guard
==================  ==========================================  =====  =============================

The table below gives each survivor, its test or proof and the result (T top,
E engine).

======================================  ============================================  =========
survivor                                test or proof                                 result
======================================  ============================================  =========
E ``kribi_sm_tail.sv:73``, sign of a    ``definiteness`` run: the mutant's refresh    caught
saturated correction (tail 0)           of the worn subband succeeds where the
                                        design meets a pivot fault
T ``g_k[7].part[6]`` stuck at 0         ``definiteness`` run: with sh of 6 or less    caught
(``u_engine3``)                         in the noise subbands, the lost bit moves P
                                        by one unit now and then, and a coarse W
                                        passes it on
T ``kribi_coef.sv:511``, ``update_we``  proof ``kribi_lms_pair``. The pair registers  survives,
stuck at 1 for one pair of G slot 1     have no reset, so for two edges after a       proved
(``u_engine1``)                         reset the slot may be written, but
                                        ``g_valid`` is cleared and the slot is
                                        refetched after the 256 initialisation
                                        cycles, before any read
T ``kribi_chol.sv:254``, reset of       proof ``kribi_sm_reset``. The refresh stays   survives,
``processed`` lost (``u_engine2``)      in its idle state with a ready count of 0     proved
                                        and its ``all_done`` is read only while
                                        busy, until the accept that clears
                                        ``processed``
T ``kribi_lanes.sv:307``,               none. The last group of a block is staged 8   survives
``stage_valid`` lost from               cycles after the group before it issues,
``lanes_idle`` (``u_engine3``)          inside that group's z period of at least 12
                                        cycles, and its W stays valid until its own
                                        release, so the two idle tests never differ.
                                        abc pdr on ``kribi_lanes`` gave no answer
                                        after 7 minutes (over 120 frames) and was
                                        stopped
T ``kribi_sm_tail.sv:181``, bit 1 of    none. It turns a word of exactly -2^33+1      survives
``P_MIN`` in the compare (tail 1,       before saturation into -2^33. In the
``u_engine2``)                          ``definiteness`` case none of the 71,680
                                        tail 1 words that engine 2 wrote fell below
                                        -2^33+2
E ``kribi_engine.sv:253``, reset value  none. Both only add ``sts_sub_done`` pulses,  survive
of ``sts_sub_done`` stuck at 1, and T   which can only hide a late subband, and
``kribi_outbuf.sv:123``, bit 0 of       ``STATUS.late`` cannot be set at 8 lanes
``done_pending`` stuck at 1             (Specification 9.2). Every run ends with a
(``u_engine3``)                         ``STATUS`` read whose late bit must be 0
======================================  ============================================  =========

The runs after the new tests were made on the same RTL (commit de9ba87) with
4 cores. Their figures are below.

=========================  ==========  ==========  ==========  ==========
figure                     engine      engine      top         top
                           before      after       before      after
=========================  ==========  ==========  ==========  ==========
mutants caught, all        28 / 30     29 / 30     27 / 30     28 / 30
mutants caught, control    20 / 20     20 / 20     17 / 20     17 / 20
check time, 4 cores        301 s       279 s       837 s       949 s
=========================  ==========  ==========  ==========  ==========

Two results rest on the present arithmetic. The worn subband loses
definiteness only through the downward rounding of the forgetting step, so
once that step rounds to nearest, the case must be written again and a mutant
run must show whether P still loses definiteness. If it no longer can, the
sign mutant of ``kribi_sm_tail.sv:73`` has no reachable state left. The catch
of ``g_k[7].part[6]`` rests on one-unit differences that reach W by chance:
with 13 seeds of the noise, the model's copy of the mutant changed the output
in 8. The case was later written again and run at 3 lanes (next section). The
late mutants become reachable if a block can come early at fewer lanes, and a
run with such a block right after ``rst_n`` would then catch both.

Coverage was not run again.

Runs on the 3-lane design
-------------------------

The branch was then rebased onto the 3-lane design, and the ``definiteness``
case was written again with the generator's pacing (290,678 cycles). The draw
was run again at both levels with 4 cores. Its figures are below.

=========================  ==========  ==========
figure                     engine      top
=========================  ==========  ==========
mutants caught, all        30 / 30     27 / 30
mutants caught, control    20 / 20     17 / 20
check time, 4 cores        318 s       952 s
bench runs, one pass       14.4 s      not taken
``definiteness`` run       8.6 s       not taken
=========================  ==========  ==========

At the engine, the ``definiteness`` run catches the sign mutant of
``kribi_sm_tail.sv:73`` again, and the reset mutant of ``sts_sub_done`` is no
longer drawn. At the top, the run catches ``g_k[7].part[6]`` again. The six
top survivors are the five earlier ones left without a catch
(``kribi_outbuf.sv:123``, ``kribi_sm_tail.sv:181``, ``kribi_coef.sv:511``,
``kribi_lanes.sv:307`` and ``kribi_chol.sv:254``) and one new one,
``kribi_sm.sv:526`` in ``u_engine2``. That mutant drops bit 2 of
``set_state`` from its compare with ``ST_LOAD``, so it differs only in the
unused codes 5 to 7. The proof ``kribi_sm_state`` shows in 8 s that a state
with bit 2 set is ``ST_WB``, so the mutant stays listed as proved. The
checker was seen to fail at frame 258 when made to assert that a set never
enters ``ST_LOAD``.

At 3 lanes ``STATUS.late`` again cannot be set by paced input
(Specification 9.2), so the late mutant of ``kribi_outbuf.sv:123`` keeps its
reason. A block that breaks the pacing rule sets ``STATUS.pace``, but the
specification does not state whether ``late`` follows, so no run is built on
it. The three proofs were run again on this RTL (``make proofs``, 18 s) and
passed. The model and the case still rest on the downward rounding of the
forgetting step, and the note above on rounding to nearest applies unchanged.

Saturation, epoch and rebase range
----------------------------------

The draw on the current RTL left survivors that the sections above do not
list, and the ``definiteness`` case stood outside the bench runs of both
sign-off configurations. The draw was run again at both levels with 6 cores
(``--only design,bench,mutants``), before and after the changes below. Line
numbers are those of the RTL at that time.

The bench allows twelve runs, so the testbench now takes a comma-separated
list of model cases in one run, each started from both resets. Three runs
became lists: ``gload,saturation``, ``ceiling_pivot,definiteness`` and
``rebase,rebase_swing``. No case was removed or changed, and the generator
writes every committed case again byte for byte. The two new cases are
listed below.

================  =========================================================
case              content
================  =========================================================
``saturation``    ``lms_en`` = 0, the G of local subband 2 of each engine
                  loaded as a diagonal of 8, -8, 8j and -8j, and inputs that
                  saturate y on both rails in both directions in every lane.
                  The four groups of the subband take the rail signs ++, --,
                  +- and -+, so each item of the lane schedule meets both
                  saturation values on both rails.
``rebase_swing``  16-QAM with the LMS on, m = 3. A weak quiet block with a
                  common source on one pair of streams is followed by one at
                  full scale. Both commits meet the lanes holding the data
                  block before them, and the second returns the epoch of the
                  bank bits to 0 with an M of up to 44,480 (10.9) on the
                  diagonal and -37,934 to 37,886 off it.
================  =========================================================

Each new test was seen to catch its mutant on a copy of the RTL with the
mutant applied by hand to one instance at a time, and to pass on the
unchanged RTL. The results are listed below.

==============================  ===================  ===================================
mutant                          run                  result
==============================  ===================  ===================================
``kribi_lane.sv:189``, bit 0    ``saturation``       fails in all 24 (12 lanes, both
of the saturated ``res_y_re``                        values), e.g. bin 128 reads
                                                     ``...7fe...`` for ``...7ff...``;
                                                     ``gload`` alone passes
``kribi_coef.sv:150``,          ``rebase_swing``     fails in each of the 4 engines,
``fetch_epoch`` stuck at 0                           from local subband 7 of the block
                                                     that the second commit meets
``kribi_chol_mult.sv:63``,      ``rebase_swing``     passes in ``u_mult_m`` and
``b_ext[17]`` stuck at 1 in                          ``u_mult_g`` of engines 0 and 3
``~b_ext[2*j+1]``
==============================  ===================  ===================================

The multiplier mutant changes the product only for b below -98,304, and
both multipliers of the rebase take b as a 17-bit word or its negation, so
it is redundant. The proof ``kribi_rebase_booth`` (abc pdr, 3 s, all inputs
of ``kribi_rebase`` free) shows that no issued b of either multiplier has
bits 17 to 15 at 100. Made to assert that bits 17 and 16 of b are equal, it
fails at step 60 in ``u_mult_m``, for a W word of -65,536.

The figures before and after are below.

=========================  ==========  ==========  ==========  ==========
figure                     engine      engine      top         top
                           before      after       before      after
=========================  ==========  ==========  ==========  ==========
mutants caught, all        28 / 30     29 / 30     26 / 30     27 / 30
mutants caught, control    19 / 20     20 / 20     18 / 20     18 / 20
mutant check, 6 cores      365 s       357 s       915 s       867 s
bench check                48 s        61 s        51 s        60 s
longest bench run          2.5 s       13.6 s      4.1 s       13.3 s
=========================  ==========  ==========  ==========  ==========

The longest run is now ``ceiling_pivot,definiteness``. It took up to 24.2 s
in the mutant check's build, so the bench's budget (``seconds``) went from
10 to 30 at both levels. All twelve runs take 26.6 s together in the bench
check.

The table below gives each survivor of the runs after the change, its test,
proof or reason (T top, E engine).

======================================  ============================================  =========
survivor                                test, proof or reason                         result
======================================  ============================================  =========
E ``kribi_sm_tail.sv:72``, sign of a    none. The saturated path needs a correction   survives
saturated correction (tail 0)           of 2^37 or more, and for a positive definite
                                        P a correction is at most the word itself
                                        (2^33). Since step 8 rounds to nearest the
                                        ``definiteness`` case no longer wears P
                                        down: over its 35,840 updates the model's
                                        D never reaches its floor, no update has a
                                        shift t of 0 or more, and the largest
                                        correction is 132,698
T ``kribi_chol_mult.sv:63``,            proof ``kribi_rebase_booth``                  survives,
``b_ext[17]`` stuck at 1 in                                                           proved
``~b_ext[2*j+1]`` (``u_engine0``,
``u_mult_m``)
T ``kribi_outbuf.sv:141``, bit 0 of     none. Only adds ``sts_sub_done`` pulses,      survives
``done_pending`` stuck at 1             which can only hide a late subband, and
(``u_engine3``)                         ``STATUS.late`` cannot be set by paced
                                        input (Specification 9.2)
T ``kribi_sm_tail.sv:201``, bit 1 of    none, as at ``kribi_sm_tail.sv:181`` above    survives
``P_MIN`` (tail 1, ``u_engine2``)
T ``kribi_coef.sv:589``, ``update_we``  proof ``kribi_lms_pair``, as above            survives,
stuck at 1 (``u_engine1``)                                                            proved
T ``kribi_lanes.sv:308``,               none, as at ``kribi_lanes.sv:307`` above      survives
``stage_valid`` lost from
``lanes_idle`` (``u_engine3``)
======================================  ============================================  =========

Three survivors of the earlier draw are now caught: E ``kribi_lane.sv:189``
by ``gload,saturation``, E ``kribi_coef.sv:150`` by ``rebase,rebase_swing``
and T ``g_k[7].part[6]`` (``u_engine3``) by ``ceiling_pivot,definiteness``.

Three of the four proofs no longer run. ``kribi_lms_pair``,
``kribi_sm_reset`` and ``kribi_sm_state`` stop at elaboration with an unknown
module ``kribi_clock_gate``, because the units they read have been clock
gated since they were written. A trial with the clock gate and its cell
model under ``multiclock on`` proved ``kribi_sm_state`` in 0.1 s, but its
failing form did not fail within 15 minutes, so that result was not taken.
The proofs of ``kribi_coef.sv:589`` and ``kribi_sm.sv:526`` therefore rest
on the earlier runs until they are rebuilt.

Coverage was run at both levels before and after the change
(``--only coverage``, 6 cores). Its figures are below. Lines 71 and 72 of
``kribi_sm_tail.sv``, the saturated path of the survivor above, stay
uncovered.

=========================  ==========  ==========  ==========  ==========
figure                     engine      engine      top         top
                           before      after       before      after
=========================  ==========  ==========  ==========  ==========
lines covered              98.71%      98.90%      98.81%      98.96%
branches covered           98.00%      98.18%      98.07%      98.23%
coverage check             54 s        76 s        63 s        92 s
=========================  ==========  ==========  ==========  ==========

CI runs bench, mutants and coverage at both levels beside the engine's flow.
Summed over the six checks the change adds about 20 s (bench +22 s,
coverage +51 s, mutants -56 s). The mutant figure depends on the load of the
machine, and every survivor now pays the 13 to 24 s of the
``ceiling_pivot,definiteness`` run.

5 Run C7, new RTL
=================

Survivor 3 of the whole draw in run C7 lies in the early copy of the
repaired G slot logic. Its new cover is listed below in the form of section
1 (T top). It was applied by hand to a scratch copy of ``rtl/`` and run on
the top bench, and the mutant check itself was not run again.

=========================================  ==============================================  =========
survivor (C7)                              test, proof or reason                           status
=========================================  ==============================================  =========
T ``kribi_coef.sv:635``,                   ``gdata_edge``, blocks 41 to 56, which write    caught by
``g_sub[q] == g_addr[7:4]`` stuck at 1     subbands 2 to 12 between the prefetch of        hand
in ``early_hit`` (``u_lanes.u_coef``)      subband 0 and the lane start. The run
                                           ``lane_wait,gdata,sm_late_gdata,gdata_edge,
                                           gdata_edge_lms`` fails at 3 lanes from block
                                           41 (10 errors), and ``gdata_edge`` fails at 10
                                           lanes from block 42 (``gdata_edge.rst``,
                                           section 7)
=========================================  ==============================================  =========

C7, top
-------

Survivors 1 and 26 of the whole draw at the top lie in the rebase unit of
``u_engine0`` and are the mutants of C6 at the same lines. Neither can be
caught by a test, for the reasons below. The draw caught 25 of 30 (83.3%)
against the limit of 85%, so the top's mutant check still fails.

=========================================  ==============================================  =========
survivor (C7)                              test, proof or reason                           status
=========================================  ==============================================  =========
T ``kribi_chol_mult.sv:63``,               proof ``kribi_rebase_booth``. In the first      survives,
``b_ext[17]`` stuck at 1 in                term of ``two`` the mutant clears the top       proved
``~b_ext[2*j+1]`` (``u_mult_m`` of the     digit's double for b[17:15] = 100 only (b
rebase)                                    below -98,304), where the digit is -2. Both
                                           multipliers of the rebase take b as a signed
                                           17-bit W word or its negation (-65,536 to
                                           65,536), so that digit never occurs
T ``kribi_divider.sv:103``, bit 1 of the   none. Redundant as in section 1: ``steps``      survives,
reset multiplexer's output of ``steps``    is loaded with 7 in the prepare step and read   redundant
inverted (``g_pair[0].u_div_re`` of the    only in the step state, which with the mutant
rebase)                                    runs 5, 6, 7, 4, 1, 2, 3, 0 and so still lasts
                                           eight cycles. No other register reads
                                           ``steps``
=========================================  ==============================================  =========

Each reason was checked by the runs below, made on a scratch copy of
``rtl/`` outside the repository with the mutant applied by hand.

===============================================  ==================================
run                                              result
===============================================  ==================================
``make proof-kribi_rebase_booth``                PASS, 13 s
the same proof made to assert that bits 17 and   FAIL at step 21 in ``u_mult_m`` of
16 of b are equal                                the rebase with two divider pairs
multiplier and its mutant, every b with six      products differ for all 196,608
values of a                                      with b[17:15] = 100 and for no
                                                 other b
mutant in ``u_engine0`` only, the twelve bench   PASS, all twelve. Of the 25,536
runs of ``design.json``                          products of its ``u_mult_m`` none
                                                 has b below -65,536
divider and its mutant on the same free          PASS (abc pdr, under 1 s). State,
inputs, proved after reset                       ``busy`` and ``done`` are equal,
                                                 and in the step state the
                                                 mutant's ``steps`` is the
                                                 original's with bit 1 inverted
                                                 when bit 0 is set
the same with only the reset value of ``steps``  PASS (abc pdr, under 1 s)
inverted
===============================================  ==================================

The divider's proof leaves out the quotient, since the data registers
(``mag``, ``rem``, ``quo``, ``negative``, ``saturate`` and ``quotient``) are
loaded by ``state`` and the inputs alone. Proved with the quotient compared
after the first ``done``, it gave no answer in 10 minutes and was stopped.
The two divider proofs are not part of ``make proofs``.
