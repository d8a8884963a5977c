.. ============================================================================
.. pmin.rst : P word at one above the floor of its format
.. ============================================================================

=====================================
P word at one above its 34-bit floor
=====================================

1 Survivor
==========

Survivor 16 of the top's mutant check inverts bit 1 of ``P_MIN`` in the
compare ``value < P_MIN`` of ``saturate`` in ``kribi_sm_tail.sv`` (line 200,
``u_engine2.u_sm.g_tail[1].u_tail``). A pre-saturation P word of exactly
-2^33 + 1 is then written as -2^33, and nothing else changes. Tail 1 writes
words 2, 3 and 10 to 15 (P22, P33 and elements 12, 13 and 23) of all 16 local
subbands of engine 2, which are global subbands 2, 6, 10 and so on to 62.

The diagonal words never exceed 2^33 - 1, because the ceiling rule keeps the
unscaled P when a scaled diagonal word would pass it (Kribi-IRC
Specification, section 4.5). For a definite P an off-diagonal element is
bounded by the root of the product of its two diagonal words, so a word of
-2^33 + 1 needs both at 2^33 - 1 and an exactly singular pair. The earlier
records (``mutants.rst``) found no case that comes near it.

2 Reaching the word
===================

The model was copied outside the repository, with a saturation that writes
-2^33 for a tail 1 word of exactly -2^33 + 1 in engine 2 only. One subband
was then driven through the model's own Sherman-Morrison steps, 16 updates a
quiet block, and searched on. The approaches and their closest
pre-saturation value of word 14 (element 23, real part) are listed below.

======================================================  =====================  =================
approach                                                closest above -2^33+1  P definite
======================================================  =====================  =================
streams 2 and 3 excited along (1, 1), m = 3, 40 blocks  319,763,311            yes
the same at m = 10, 80 blocks                           8,589,477,572          yes
collapse, then a walk along (1, 1) alone                39,106                 no
collapse, then a greedy walk with stream 0 as well      101                    no
collapse, then the walk of ``p_floor``                  0                      no
======================================================  =====================  =================

With P definite, the ceiling stops P22 and P33 wherever the last scaling
left them (8,270,171,690 at m = 3), and the eigenvalue along (1, 1) stays at
362 LSB or more, because the correction of step 6 rounds to zero below
that. The word therefore stays far above the floor.

P loses definiteness through the rounding of one large downdate. Blocks 0 to
4 send streams 0 and 1 in turn at full scale, so that streams 2 and 3 wind
up to the ceiling with element 23 at zero. One full-scale vector along
(1, 1) of streams 2 and 3 then removes that direction, and the rounding of
its correction of about 2^32 can leave a small negative eigenvalue. Of 20,000
random such vectors, 6 did, the least at -12,727 LSB, which ``p_floor``
uses. P then grows back to the ceiling with element 23 beyond -P22. From
there each update along (1, 1) moves P22, P33 and word 14 down by the same
amount, and at the end a vector on stream 0 alone moves them by any amount
up to about 2,000 LSB through the coupling that bin 9 leaves. The correction
holds at most 17 bits (q >>> 17 in step 6), so the last step must be small
and fine at once, which the greedy walks missed. A search that keeps a
margin for the fine steps reached -2^33 + 1 exactly in 20 of 20 tries from
the same start, after 7 to 9 updates, in 3.7 s or less each.

The distance of word 14 from -2^33 + 1 before saturation in each bin of the
last quiet block of ``p_floor`` is listed below.

=====  =========================  ===========
bin    word 14 above -2^33 + 1    ceiling set
=====  =========================  ===========
4      319,797,968                no
5      319,791,846                yes
7      224,364,614                yes
8      6,220,761                  yes
9      13,708                     yes
10     0                          yes
=====  =========================  ===========

3 Making the unit visible
=========================

At the refresh, W22 is at its clamp of 65,535 and W23 at -65,536, so the
unit in word 14 does not reach W by itself. Bin 11 takes a vector whose
normalised k differs between the two values of the word, and bin 12 moves
P on stream 0 until the refresh of engine 2's subbands gives word 7 and
word 9 (imaginary parts of W02 and W03) as 957, where the word written as
-2^33 gives 958. The final data block is the eighth after the last quiet
block, so it commits that W. In the model's copy with the mutant, 183 of the
1,024 output vectors of that block differ, all in engine 2's subbands, and
the final register reads are the same.

4 Case and bench runs
=====================

The case ``p_floor`` (``python3 model/gen_cases.py p_floor``) holds six
quiet blocks one after the other at m = 3 with the LMS off, the same 16
updates in every subband, then seven blocks abandoned at bin 60 and one data
block. It lasts 53,721 cycles to the final reads. Its check in the generator
stops without writing when word 14 does not reach -2^33 + 1 in bin 10 of the
last quiet block with the ceiling set, when a word of -2^33 there would leave
the same W, or when an engine commits another W. Both failures were seen,
with bin 10 one LSB off and with bin 12 left at zero. The model's ``check``
passes on all cases, and every other case is written again byte for byte.

The top bench runs are listed below, each with the simulator at 4 threads
and a fresh build. The mutant copies of ``rtl/`` stand outside the repository.

=========================================  ===================  ======================================  ======
run                                        RTL                  result                                  time
=========================================  ===================  ======================================  ======
``p_floor``                                as committed         BENCH PASS                              2.2 s
``gload,saturation,lambda_latch``          as committed         BENCH PASS                              1.7 s
``gload,saturation,lambda_latch,p_floor``  as committed         BENCH PASS                              3.0 s
``p_floor``                                mutant in engine 2,  BENCH FAIL, first at block 0 bin 35     2.1 s
                                           tail 1 only          (cycle 52,533)
``gload,saturation,lambda_latch,p_floor``  mutant in engine 2,  BENCH FAIL, 10 errors in ``p_floor``    2.4 s
                                           tail 1 only
``p_floor``                                mutant in every      BENCH FAIL, first at block 0 bin 2      2.6 s
                                           tail
=========================================  ===================  ======================================  ======

The failing outputs of the RTL with the mutant are those of the model's copy
(bins 35, 36, 38, 42 to 45 and 47 first). The simulator exits with status 0
on BENCH FAIL as well, so the verdict is the bench's last line.

5 Proposal and open points
==========================

The case would join the run ``+test=gload,saturation,lambda_latch`` of
``design.json`` and of ``designs/kribi_engine.json``, which becomes
``+test=gload,saturation,lambda_latch,p_floor``. That run is among the
shortest, and ``ceiling_pivot,definiteness``, the longest at up to 24.2 s
in the mutant check's build, is left as it is. The engine's configuration
runs the same top bench. A mutant of that line in the engine's own draw
acts in every engine. In tail 1 it is caught, as the run with the mutant in
every tail shows, while the words of tail 0 (0, 1 and 4 to 9) never meet
-2^33 + 1 in this case.

Neither configuration was changed, and the sign-off's mutant check,
coverage and the engine's bench check were not run with the case. The
Kribi-IRC Specification still needs a row for ``p_floor`` in section 10.1
and the longer run in section 10.4. Its section 4.5 says that P stays
positive definite under the ceiling rule. That holds for exact arithmetic,
but the collapse of bin 0 leaves P indefinite through rounding, which no
output flags (STATUS holds only the framing bit at the end).
