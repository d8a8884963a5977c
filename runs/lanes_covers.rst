.. ============================================================================
.. lanes_covers.rst : bench runs at 3, 4, 5, 8 and 10 lanes
.. ============================================================================

==================================
Bench runs at other sizes of LANES
==================================

The model takes ``LANES`` as a parameter, and ``gen_cases.py --lanes N``
writes three cases for the design built at N lanes into ``tests/lanes/LN``:
``idle_commit``, a commit at the 8th block with the lanes idle and all 16
subbands of every engine to rebase from a trained G while that block enters
in a burst, ``busy_commit``, a commit at a quiet block's start 25 cycles into
the lanes' run of the block before, and ``paced``, ten blocks at the pacing
limit with a commit at the second quiet block (Specification, section 10.1).
The 3-lane cases of ``tests/cases`` came out byte-identical when they were
written again. ``make bench-lanes`` builds the design with ``KRIBI_LANES`` at
3, 4, 5, 8 and 10, runs the three cases and, below 8 lanes, the ``pacing``
run, and compares every output vector and the final registers with the
model. Each case expects ``STATUS`` to read 0 at the end.

Release 1.0 fails ``idle_commit`` at 5 lanes. The run was made in a scratch
worktree of commit 29847e1 with ``LANES = 5`` in ``kribi_pkg.sv`` and this
bench and these cases copied in. The simulator ran as the ``sim_lanes``
macro of ``tools/sim.mk`` runs it, ``$(call
sim_lanes,5,idle_commit,tests/lanes/L5)``, without the define, which release
1.0 does not read. The first lines of its log are::

    case idle_commit: 19356 cycles, 5 writes, 10 output blocks, 22 final reads
    ERROR at 11713.059 ns, test idle_commit: cycle 15701: block 7 bin 640 out_data
      f31fac0e9095ed8100075eea, expected f30f820e707bed5102075eea
    ERROR at 11713.800 ns, test idle_commit: cycle 15702: block 7 bin 641 out_data
      f7f06efa503305cee3042071, expected f9807bfa203705cee3042071
    BENCH FAIL: 10 errors in test idle_commit

Output block 7 is the block whose start commits W, and its bins 640 on lie in
local subbands 10 to 15, which the lanes fetch before a single rebase way has
written them (Specification, section 5.6). With the bench's stop after ten
errors lifted in a copy, the run reports 1,588 wrong vectors (block 7 in
subbands 10 and 12 to 15, blocks 8 and 9 from subband 4 on, as the late
rebase writes meet the LMS write-backs) and the final read shows the late
subband::

    ERROR at 14538.413 ns, test idle_commit: final register: register 014 reads 00000002,
      expected 00000000
    BENCH FAIL: 1589 errors in test idle_commit

A probe in a scratch copy counted the cycles in which the G prefetch was
ready and held only by the rebase. On release 1.0 at 5 lanes it counted 382,
370, 352 and 336 in engines 0 to 3 before the bench stopped. On the merged RTL
it counted none in any case at any of the five sizes. The probe is not part
of the bench, which sees a wait only when it changes an output or sets
``STATUS.late``.

The results of ``make bench-lanes`` are listed below, first on commit e7a0419,
whose RTL is release 1.0 with the ``KRIBI_LANES`` define (b78cf9b), then on
commit ff5a7be, the same bench merged with main at bb842ed, which holds the
rebase ways of 85560b5 and 6c0eb50. Times are the wall seconds of one run,
build included, with other work on the machine.

===========  =====  ===========================  ===========================
case         LANES  e7a0419 (release 1.0 RTL)    ff5a7be (rebase ways)
===========  =====  ===========================  ===========================
idle_commit  3      pass, 4 s                    pass, 4 s
idle_commit  4      pass, 4 s                    pass, 3 s
idle_commit  5      FAIL, data from block 7      pass, 2 s
idle_commit  8      FAIL, data from block 7      pass, 3 s
idle_commit  10     FAIL, data from block 7      pass, 2 s
busy_commit  3      pass, 3 s                    pass, 2 s
busy_commit  4      pass, 3 s                    pass, 3 s
busy_commit  5      pass, 3 s                    pass, 3 s
busy_commit  8      pass, 3 s                    pass, 3 s
busy_commit  10     pass, 2 s                    pass, 2 s
paced        3      pass, 4 s                    pass, 2 s
paced        4      pass, 5 s                    pass, 2 s
paced        5      pass, 3 s                    pass, 3 s
paced        8      pass, 2 s                    pass, 3 s
paced        10     pass, 1 s                    pass, 2 s
pacing       3      pass, 3 s                    pass, 3 s
pacing       4      pass, 3 s                    pass, 3 s
pacing       5      pass, 3 s                    pass, 2 s
===========  =====  ===========================  ===========================

The whole target took 32.9 s of wall time before the merge (exit 2) and
29.4 s after it (exit 0), with two sizes at a time and 4 threads each, while
the machine's load average stood near 40.

The ``pacing`` run failed at 5, 6 and 7 lanes before the bench was changed.
Each of its steps after the first ran the block after ``rst_n`` with the LMS
on, so the next step started from an updated G. At 3 lanes the first block
of a step is never compared, because the rule is broken before its output
starts, but from 4 lanes on it is. That block now runs with the LMS off. From
4 lanes on every hole of the run gives a spacing of 1,024 cycles, above the
``skip`` threshold of ``MERGE_OFFSET`` - 15, so ``skip`` is checked only to
stay clear there.

Not run: the cases at 6, 7 and 9 lanes, the 3-lane cases of ``tests/cases``
at other sizes, ``definiteness`` and the reset runs at other sizes, and a
netlist at any size other than 3. The twelve sign-off runs at 3 lanes pass
on ff5a7be with the changed bench in the simulator, and ``signoff run
--only bench`` passed 16 of 16 items on e7a0419 and on ff5a7be.

Rebase margins at the engine
============================

After a commit the rebase of each subband must end before the lanes'
prefetch of that subband for the next block (Specification, sections 5.4 and
5.6). The engine bench ``tb/unit/kribi_engine_rebase_tb.sv`` drives one
engine as engine 0 at the fastest legal input with the LMS on. From reset it
sends two data blocks, a quiet block whose refresh makes all 16 subbands
pending and seven data blocks. The commit then comes at the 8th block with
the lanes idle (``idle``), at the start of a quiet block that follows at once
(``quiet``), or at the 8th block, a data block at the pacing limit, with the
previous block still in the lanes (``eighth``, design review W1). Below 8
lanes the last two cases run twice, with the data blocks paced by a late
block start and by a hole before bin 1023. For each subband the bench takes
the cycle in which its rebase hold clears and the first cycle in which the
next block's prefetch could start it but for the rebase. It fails on a
prefetch held by the rebase, on a negative margin and on a subband written
more than (j + 1) x ``SUB_CYCLES`` + 30 cycles after its block's lane start
(Specification, section 9.2). It also fails when the commit does not come
where the case puts it, does not take all 16 subbands or finds the lanes in
another state. The output buffer is never popped, so lane writes never wait
for the merge. ``make unit`` runs the bench at 3 lanes in 0.7 s.

``make rebase-margins`` runs it and the rebase unit bench on the design built
at each size from 3 to 10 lanes, two sizes at a time with 4 threads each. On
commit c182be4 the target passed in 2.9 s of wall time (4.1 s in an earlier
run), both benches passing at every size, and wrote the table below to
``build/rebase_margins.rst``. Each cell is
the least margin in cycles with its subband in parentheses, and from 8 lanes
the input is gapless, so those sizes have no hole column.

=====  ==========  ====  ========  ==========  ===========  ========  ============
LANES  SUB_CYCLES  ways  idle      quiet       quiet, hole  eighth    eighth, hole
=====  ==========  ====  ========  ==========  ===========  ========  ============
3      160         1     535 (1)   2,020 (13)  2,018 (13)   601 (1)   2,041 (14)
4      120         2     673 (0)   1,581 (1)   1,581 (1)    664 (2)   1,493 (15)
5      96          2     666 (2)   1,635 (1)   1,635 (1)    640 (6)   1,129 (2)
6      80          2     517 (14)  1,650 (1)   1,650 (1)    590 (8)   917 (2)
7      72          2     388 (14)  1,436 (14)  1,436 (14)   399 (14)  479 (14)
8      60          3     577 (15)  1,562 (8)                457 (15)
9      56          3     528 (15)  1,528 (8)                416 (15)
10     48          3     383 (15)  1,365 (15)               143 (15)
=====  ==========  ====  ========  ==========  ===========  ========  ============

No prefetch was held in any case, and every subband was written within
(j + 1) x ``SUB_CYCLES`` + 30 cycles. The least margin is 143 cycles, in
subband 15 of the ``eighth`` case at 10 lanes. The ``idle`` figures are those
of the review's scratch bench at every size, and so are the ``eighth`` figures
at 5 and 7 to 10 lanes. At 3, 4 and 6 lanes the late-start ``eighth`` case
gives 601, 664 and 590 cycles against the scratch bench's 607, 673 and 674,
and at 10 lanes the ``quiet`` case gives 1,365 against 1,367. The scratch
bench spaced bins 1023 by ``BLOCK_CYCLES`` + 1 and left an idle cycle after
each block, where this bench keeps to the exact limit, which moves the commit
against the old block's G write-backs.

The bench was seen to fail on the RTL of commit 6c0eb50 (two ways, the lower
way first on the ports), copied outside the repository and run by ``make
rebase-margins`` in a scratch copy of the checkout. The target exits 2. Only
the ``eighth`` case at 10 lanes fails, with subband 15 held one cycle as
design review W1 found::

    L10 FAIL eighth, gapless, cycle 46002: margin -1 at subband 15
    L10 FAIL eighth, gapless, cycle 46002: prefetch held 1 cycles by the rebase
    L10 case eighth, gapless: least margin -1 at subband 15, rebase done +1705,
      1 cycles held, previous block 27 cycles into the lanes, 2 faults

On that RTL the ``idle`` margins are 535, 658, 658, 658, 544, 328, 248 and 95
cycles at 3 to 10 lanes and the ``eighth`` margins 208 and 23 at 8 and 9
lanes, the review's figures. The lane schedule check was seen to fail on the
one-way rebase of b78cf9b at 5 lanes, run with a copy of the bench that
prints no ``REBASE_WAYS``, which that package lacks. Its ``idle`` case holds
the prefetch 844 cycles (margin -154 at subband 11) and writes subbands 10 to
15 of block 9 up to 1,976 cycles after their lane start.

The rebase unit bench now checks each subband's end in its free-port round,
counted from the commit as it counts its rounds, against 149 + 155 (j + 1)
cycles for one way, 304 + 170 floor(j / 2) + 16 (j mod 2) for two ways and
304 + 186 floor(j / 3) + 16 (j mod 3) for three (design review W3). All 16
ends match at every size from 3 to 10 lanes. With the two-way figures of the
specification's table it fails at 4 lanes on 15 of the 16 subbands, the first
with ``subband 1 ends at 320, not 336``. On the RTL of 6c0eb50 it fails from
4 lanes on, since that RTL grants the ports to the lower way and ends
subbands 1 and 2 at 336 and 459.

The case ``eighth_commit`` covers W1 in the top testbench. Quiet block 0
refreshes every subband, blocks 1 to 7 train G at the pacing limit, and the
sequencer is switched off in a hole before bin 512 of block 7. The write
then takes effect at block 8, which is data, and its start commits all 16
subbands of every engine 25 cycles into block 7's lanes at engine 0. An
earlier write is refused by the model at every size, because one of blocks
4 to 7 starts 5,500 to 7,100 cycles after the quiet block's last bin, where
the design may or may not find the quiet slot free. The model accepts the case at every size, and the 3-lane
cases of ``tests/cases`` and the other cases of ``tests/lanes`` came out
byte-identical when written again. ``make bench-lanes`` passed all 23 runs in
22.8 s of wall time on the tree of commit f480aac, with the results below.

=====  ===========  ===========================  ======================  ====
LANES  cycles       engine 0 and 3 at the        result                  time
                    commit, into block 7's
                    lanes
=====  ===========  ===========================  ======================  ====
3      28,423       25 and 97 cycles             pass, STATUS 0          1 s
4      22,023       25 and 67 cycles             pass, STATUS 0          1 s
5      18,183       25 and 49 cycles             pass, STATUS 0          1 s
8      13,223       25 and 25 cycles             pass, STATUS 0          1 s
10     13,223       25 and 25 cycles             pass, STATUS 0          1 s
=====  ===========  ===========================  ======================  ====

Every output vector matched the model, and no engine's prefetch waited for
the rebase. On the RTL of 6c0eb50 at 10 lanes the case fails only on that
wait, with each engine held one cycle (``engine 0 prefetch waited 1 cycles
for the rebase``), and its data still match.

Not run: the engine bench with ``G_DATA`` writes during the rebase, which
stalled the lanes in the review when two requests came 17 cycles apart, and
with the merge popping the output buffer, ``eighth_commit`` at 6, 7 and 9
lanes, and any netlist. Sections 2.2 and 5.6 of the specification still
describe one or two ways and give the two-way ends that W3 found wrong, so
the three ways of the RTL and the free-port ends above are given only here.
