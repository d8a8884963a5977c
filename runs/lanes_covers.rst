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
