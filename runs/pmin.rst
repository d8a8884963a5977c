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
``u_engine2.u_sm.g_tail[1].u_tail``). ``saturate`` is called twice, once
for ``s3_pp`` and once for ``s3_ps``, and in the flattened netlist of the
sign-off's mutant check the mutated compare is that of the call for
``s3_ps`` (the 40-bit register ``_22392_``). ``wr_data`` takes that call
when the ceiling flag is clear. A word of exactly -2^33 + 1 after the
forgetting step is then written as -2^33, and nothing else changes. Tail 1
writes words 2, 3 and 10 to 15 (P22, P33 and elements 12, 13 and 23) of all
16 local subbands of engine 2, which are global subbands 2, 6, 10 and so on
to 62.

The diagonal words never exceed 2^33 - 1, because the ceiling rule keeps the
unscaled P when a scaled diagonal word would pass it (Kribi-IRC
Specification, section 4.5). For a definite P an off-diagonal element is
bounded by the root of the product of its two diagonal words, so a word of
-2^33 + 1 needs both at 2^33 - 1 and an exactly singular pair. The earlier
records (``mutants.rst``) found no case that comes near it.

2 Reaching the word
===================

At m = 3 the forgetting step maps exactly one value onto -2^33 + 1, which
is -7,530,901,559. The ceiling flag is clear only while every diagonal word
before the forgetting step stays below 7,530,901,560, the threshold of the
ceiling test. Element 23 must therefore reach minus the threshold less one
while P22 and P33 stay below it, so P must be indefinite along (1, 1) of
streams 2 and 3 at that update. This holds at every m from 3 to 10, where
the preimage is always the threshold less one.

The first version of the case hit the word on the other path. The model was
copied outside the repository, with a saturation that writes -2^33 for a
tail 1 word of exactly -2^33 + 1 in engine 2 only, and one subband was
driven through the model's own Sherman-Morrison steps, 16 updates a quiet
block. The approaches and their closest pre-saturation value of word 14
(element 23, real part) are listed below.

======================================================  =====================  =================
approach                                                closest above -2^33+1  P definite
======================================================  =====================  =================
streams 2 and 3 excited along (1, 1), m = 3, 40 blocks  319,763,311            yes
the same at m = 10, 80 blocks                           8,589,477,572          yes
collapse, then a walk along (1, 1) alone                39,106                 no
collapse, then a greedy walk with stream 0 as well      101                    no
collapse, then the first walk of ``p_floor``            0 (ceiling set)        no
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
uses. P then grows back by 73/64 in each update with the ceiling clear, and
element 23 stays beyond -P22 by the negative eigenvalue, scaled with it.

The first walk of ``p_floor`` (commit 583822f) let P reach the ceiling
first and lowered word 14 there, so the word was written through
``s3_pp``, and the sign-off's mutant build passed it. The present walk
hits the preimage while P still grows. Growth alone steps over it: after
bin 3 word 14 lies 1,339,403,853 above -2^33 + 1, and one more plain update
takes it past the preimage. At that point a full-scale vector along (1, 1)
moves word 14 by only 4,631 LSB, because the eigenvalue is only -18,886 LSB,
while (1, -1) and (-1, 1) on streams 2 and 3 lift it by 212,175,744 LSB.
A single lift from the state after four growth updates was tried first.
Near the target its results lie 40,000 to 330,000 LSB apart, because the
correction keeps 17 bits, and a search over 326,236 choices of streams 2
and 3, each with stream 0 set by bisection, found no exact landing.

The walk therefore takes two steps. Bin 4 sends (-2, 2) on streams 2 and
3, real and exactly opposite, so that element 23 stays real and P22 and P33
stay within 15,832 LSB of each other. Streams 0 and 1 set the denominator
of the correction in fine steps, and the search kept the vectors that leave
word 14 above the preimage, within reach of a fine step, after the
forgetting step. Bin 4 lifts word 14 by 648,096,633 LSB, and after its
forgetting step the word lies 158 LSB above the preimage. Bin 5 then lowers
it along (1, 1) by exactly those 158 LSB (P22 by 597 and P33 by 42), and
its forgetting step writes -2^33 + 1 with the ceiling clear. Bin 6 sends nothing, so the ceiling rule
writes the same word once more without scaling, and the hit on the
``s3_pp`` path of the first walk is kept at no cost.

Word 14 in each bin of the last quiet block of ``p_floor`` is listed below,
before the forgetting step against its preimage and as written against
-2^33 + 1.

=====  ====================================  =================  =====================  ===========
bin    vector (streams 0 to 3)               before forgetting  written, above         ceiling set
                                             above preimage     -2^33 + 1
=====  ====================================  =================  =====================  ===========
3      (0, 2047, 0, 0)                       1,174,271,871      1,339,403,853          no
4      (1386, -275+1112j, -2, 2)             928,467,454        1,059,033,190          no
5      (0, 0, 944+552j, 944+552j)            0                  0                      no
6      (0, 0, 0, 0)                          -1,059,033,032     0                      yes
7      (-1965-1092j, 0, -2+3j, 3+3j)         364,676,829        415,959,509            no
8      (-17+821j, 0, 0, 0)                   -631,462,321       427,570,711            yes
=====  ====================================  =================  =====================  ===========

In bin 5 P22 and P33 end 22,298 and 5,911 LSB below the threshold before
the forgetting step.

3 Making the unit visible
=========================

At the refresh, W22 is at its clamp of 65,535 and W23 at -65,536, so the
unit in word 14 does not reach W by itself. Rows 2 and 3 of the whitened
vector also saturate at 16 bits for most data vectors. An earlier choice
of bins 7 and 8 changed only W33 and no output in the model with the
mutant.

Bin 7 takes a vector whose normalised k differs between the two values of
the word, so that P33 and words 6 to 10, 12 and 15 differ after it. Bin 8
moves P on stream 0 until the refresh gives word 10 (W12, real part) as
-2,082 and word 15 (W23, imaginary part) as 14, where the word written as
-2^33 gives -2,083 and 15. The final data block is the eighth after the last
quiet block, so it commits that W. In the model with the word written as
-2^33 on either path, 337 of the 1,024 output vectors of that block differ,
80 of them in engine 2's subbands, and the final register reads are the
same.

4 Case and bench runs
=====================

The case ``p_floor`` (``python3 model/gen_cases.py p_floor``) holds six
quiet blocks one after the other at m = 3 with the LMS off, the same 16
updates in every subband, then seven blocks abandoned at bin 60 and one data
block. It lasts 53,721 cycles to the final reads, as before. Its check in the
generator stops without writing when word 14 is not exactly -2^33 + 1 in
bin 5 of the last quiet block with the ceiling clear and in bin 6 with the
ceiling set, and nowhere else, when -2^33 written on either path leaves W or
the outputs of the final block as they are, or when an engine commits
another W. For the outputs it runs the whole case again in the model with
the word written as -2^33.

The check was seen to stop on the inputs listed below, in a copy of the
generator outside the repository.

==========================================  ===============================================
input                                       message
==========================================  ===============================================
the first walk                              word 14 reaches -2^33 + 1 at [(5, 10, True)]
bin 5 as (0, 0, 944+600j, 944+600j)         word 14 reaches -2^33 + 1 at []
bin 7 on stream 0 alone, bin 8 empty        -2^33 from the forgetting step leaves the
                                            outputs as they are
==========================================  ===============================================

The model's ``check`` passes on all 58 case folders, and every other case,
at 3 lanes and at every size, is written again byte for byte.

The bench runs used the sign-off's own builds of run C8 (release 1.4),
read only, with ``+verilator+seed+1 +verilator+rand+reset+1
+period_ns=0.7407`` and at most 4 threads. ``+signoff_mutant=150`` runs the
design without a mutant. They are listed below.

=========================================  ======  ======  ======================================  ======
run                                        build   mutant  result                                  time
=========================================  ======  ======  ======================================  ======
``p_floor``, first walk                    top     16      BENCH PASS                              7.8 s
``p_floor``, first walk                    top     150     BENCH PASS                              6.1 s
``p_floor``                                top     16      BENCH FAIL, 10 errors                   8.6 s
``p_floor``                                top     150     BENCH PASS                              8.2 s
``gload,saturation,lambda_latch,p_floor``  top     16      BENCH FAIL, 10 errors in ``p_floor``    12.7 s
``gload,saturation,lambda_latch,p_floor``  top     150     BENCH PASS                              10.3 s
``gload,saturation,lambda_latch,p_floor``  engine  150     BENCH PASS                              9.1 s
``gload,saturation,lambda_latch,p_floor``  engine  16      BENCH PASS                              12.0 s
=========================================  ======  ======  ======================================  ======

The first failing outputs are block 0 bins 32, 35, 43, 46 and 47 (cycle
52,530 first), as in the model's copy. The engine's mutant 16 is another
mutant (``take_qam`` in ``kribi_engine.sv``), and its draw holds no mutant
of ``P_MIN``. The simulator exits with status 0 on BENCH FAIL as well, so
the verdict is the bench's last line.

5 Proposal and open points
==========================

The case would join the run ``+test=gload,saturation,lambda_latch`` of
``design.json`` and of ``designs/kribi_engine.json``, which becomes
``+test=gload,saturation,lambda_latch,p_floor``. That run is among the
shortest, and ``ceiling_pivot,definiteness``, the longest at up to 24.2 s
in the mutant check's build, is left as it is. The engine's configuration
runs the same top bench. A mutant of that line in the engine's own draw
would act in every engine. The case hits tail 1 in all of them, while the
words of tail 0 (0, 1 and 4 to 9) never meet -2^33 + 1.

Neither configuration was changed. Of the sign-off, only the bench runs of
section 4 were made with the case, and its mutant check as a whole,
coverage and the engine's bench check were not run. The mutant copies of
``rtl/`` used for the first walk were not run with the present one, and no
RTL mutant of the ``s3_pp`` call was simulated, so the hit in bin 6 rests on
the model alone. The
Kribi-IRC Specification still needs a row for ``p_floor`` in section 10.1
and the longer run in section 10.4. Its section 4.5 says that P stays
positive definite under the ceiling rule. That holds for exact arithmetic,
but the collapse of bin 0 leaves P indefinite through rounding, which no
output flags (STATUS holds only the framing bit at the end).
