.. ============================================================================
.. lane_late.rst : lane starts held by refresh write bursts
.. ============================================================================

=======================================
Lane starts behind refresh write bursts
=======================================

1 Cause
=======

The W memory port of an engine serves the lanes' prefetch, the refresh and
the rebase. A refresh reads its 16 factor words in free cycles and then
writes them in one burst of 16 cycles. In ``kribi_coef.sv`` the burst starts
(``rmw_write_start``) only when no prefetch runs or wants the port
(``w_fetch_want``) and the lanes allow it (``burst_ok`` of
``kribi_lanes.sv``, set with the lanes idle or while three or more groups of
the block remain). A burst holds off any prefetch until its last write.

``blk_go`` loads the prefetch count at the clock edge that ends its cycle,
so in that cycle ``w_fetch_want`` is still low. With the lanes idle
``burst_ok`` is high, and a burst that is ready then starts. The W prefetch
of subband 0, due in the next cycle, waits for its 15 further writes. From
the cycle after ``blk_go`` the prefetch wants the port and no burst can
start, so one burst at most meets the block. This is the case that
Specification section 5.3 means to exclude when it holds the write while the
lanes finish a block.

Without a burst the W slot of subband 0 is valid 19 cycles after ``blk_go``
and the G slot 20 cycles after it, and the first group issues at 20, which
gives the 3 + 21 cycles of Specification section 2.2. With the prefetch held
h cycles the W slot is valid at 19 + h, so the lanes start h - 1 cycles late.
The hold is at most 15 cycles (burst start in the cycle of ``blk_go``), so
the lateness is at most 14 cycles at every size. The G port is not used by
the refresh.

With the lanes busy no burst meets the start. ``blk_go`` then comes once the
previous block has staged its last group, when ``burst_ok`` is low (no group
left to stage and the lanes not idle), and the slot of subband 0 was handed
back two group periods before, so the prefetch takes the port in the next
cycle. A burst that started while three groups remained ended before
``blk_go``, which comes at least two group periods later, longer than the 16
cycles of a burst at every size.

Below 8 lanes a data block at the pacing limit waits for the lanes and
starts ``BLOCK_CYCLES`` after the one before, so a late start carries to
every later block while the input stays at the limit. It cannot grow,
because a waiting block meets no burst and a block that finds the lanes idle
starts on its own 256th vector. From 8 lanes on the input cannot make a
block wait, and the next block starts on time.

2 Bench
=======

The late start was first seen at 3 lanes in a scratch case of the record of
``G_DATA`` writes about the lane start (its section 9).
``kribi_lane_late_tb`` drives the top with a quiet block (block 0, sequencer
phase 0), a gap, data block 1 gapless, and later data blocks sent at once
with bin 1023 held to the pacing limit of Specification section 5.2, so that
below 8 lanes they wait for the lanes. Every run starts from ``rst_n`` with
the same data. The bench probes every engine and the merge, and checks the
following in every run:

* each lane start against the rule of Specification section 2.2, counted
  from the 256th vector at the engine pins and from the engine's own
  previous start, with at most 14 cycles late allowed (``+allowed_late``),
* each subband's report at the merge's late check against the merge's read
  of that subband (margin in cycles, 0 being on time), every subband of every
  engine,
* the sticky bits of ``STATUS`` (all zero), ``out_start`` at
  ``MERGE_OFFSET`` after each bin 1023, and every output vector against the
  reference run.

The reference run places block 1 7,600 cycles after the quiet block, after
its last refresh, and lists the 16 bursts. At engine 0 they came in pairs
166 cycles apart, a pair every 812 cycles, from 999 cycles after the quiet
block's bin 1023 (1,165, 1,811, 1,977 and so on). The sweep then moves block
1's gap cycle by cycle so that its ``blk_go`` passes from 20 cycles before
the first burst that it can reach with 20 cycles to spare (1,165) to 20
cycles before the second burst after it (1,977), one period of the pairs in
812 gaps. One more data block at the limit follows, whose ``blk_go`` passes
later bursts. The gap of the largest lateness is run again with six data
blocks at the limit after block 1. The bench fails if no idle start came in a
burst's first cycle or, where blocks wait, if no waiting start met a burst
ready or running.

``make lane-late`` runs it at 3 to 10 lanes, one size at a time with 4
threads. The figures below are from that target on commit caea533 (RTL of
main at 7ce8b7a, unchanged), 7 minutes 50 seconds in all.

=====  =====  =====  =====  =====  =====  =====  =====
LANES  3      4      5      6      7      8      9      10
=====  =====  =====  =====  =====  =====  =====  =====
time   54 s   100 s  50 s   52 s   51 s   44 s   37 s   81 s
=====  =====  =====  =====  =====  =====  =====  =====

3 Lateness
==========

The lateness of the lane starts by size is listed below, the largest over
all four engines and 814 runs. The bound column gives the start against
bin 1023 as Specification section 9.2 counts it (16e - 24 cycles after bin
1023, with engine e's bus delay), taken in the paced run. The last two
columns count the starts that met a burst.

=====  ==  ===========  ===========  ======  ========  =============  =============
LANES  P   late, lanes  late, lanes  past    prefetch  idle starts    busy starts
           idle         busy         9.2     held      in a burst's   with a burst
                                                       first cycle    ready
=====  ==  ===========  ===========  ======  ========  =============  =============
3      40  14           0            14      15        12             828
4      30  14           0            14      15        12             624
5      24  14           0            14      15        12             504
6      20  14           0            14      15        12             424
7      18  14           0            14      15        12             388
8      15  14           none         14      15        20             none
9      14  14           none         14      15        20             none
10     12  14           none         14      15        20             none
=====  ==  ===========  ===========  ======  ========  =============  =============

At every size the lateness is the hold less one cycle (15 to 14, 2 to 1, 1
to 0), as section 1 derives, and all four engines are late alike, since
their bursts and ``blk_go`` keep the same alignment. The first worst gap is
180 cycles at every size, which puts ``blk_go`` of engine 0 in the cycle of
the burst at 1,165. From 8 lanes on every ``blk_go`` found the lanes idle,
so no start was busy. At 3 to 7 lanes blocks 2 to 7 of the paced run all
stood 14 cycles past the bound of section 9.2, and at 8 to 10 lanes block 2
was back on time. Two lines of the paced run at 3 lanes, engine 3::

  paced gap 180 engine 3 block 1: lanes idle, last burst 0 cycles before blk_go, one ready, fetch held 15, late 14, 14 past the bound, least margin 25
  paced gap 180 engine 3 block 2: lanes busy, last burst 290 cycles before blk_go, one ready, fetch held 0, late 0, 14 past the bound, least margin 25

4 Merge margin
==============

The least margin of a subband's report against the merge's read is listed
below, over every subband of every engine, for the runs without a held
prefetch and for those with one.

=====  ================  =======================  =================  =======================
LANES  least margin      subband                  least margin       subband
       without a hold                             with a hold
=====  ================  =======================  =================  =======================
3      38                engine 0, subband 15     25                 engine 2, subband 15
4      39                engine 0, subband 15     33                 engine 2, subband 15
5      39                engine 0, subband 15     33                 engine 2, subband 15
6      39                engine 0, subband 15     37                 engine 2, subband 15
7      39                engine 0, subband 15     37                 engine 0, subband 15
8      58                engine 2, subband 0      38                 engine 0, subband 1
9      62                engine 2, subband 0      40                 engine 2, subband 1
10     69                engine 2, subband 0      55                 engine 2, subband 0
=====  ================  =======================  =================  =======================

No size loses its margin. ``STATUS`` read 0 after every run, no subband was
reported after its read, every output block started ``MERGE_OFFSET`` after
its bin 1023, and every output vector matched the reference run. At 3 to 7
lanes the paced run kept the least margin of block 1 through block 7.

The margin does not follow the lateness cycle for cycle, because the output
queue holds a lane write while the merge pops the same slot. A scratch probe
of engine 0's queue (not kept) counted the cycles in which a write waited
behind the pops. At 4 lanes the writes of subband 15 waited 24 cycles with
the lanes on time and 6 with them 14 cycles late, and engine 0's least margin
fell by 5 cycles (39 to 34). At 8 lanes the writes of subband 1 waited 6
cycles with the start 14 cycles late and none on time, so subband 1 took the
least margin.

5 Results
=========

The lateness is bounded by 14 cycles at every size from 3 to 10 lanes. It
arises only when a refresh burst starts in the cycle of ``blk_go`` with the
lanes idle, and at 3 to 7 lanes it carries to every later data block while
the input stays at the pacing limit. Specification section 2.2 (the 3 + 21
cycles and the rule) and the bound of section 9.2 are therefore exceeded by
up to 14 cycles. The conclusions of section 9.2 still hold in these runs, with
a least margin of 25 cycles at 3 lanes and no overflow. The RTL was not
changed. Either the burst must not start in the cycle of ``blk_go`` (for
example ``burst_ok`` low in that cycle), or the specification must allow the
14 cycles in both places.

The bench was seen to fail on a bad input. With ``+allowed_late=0`` at 3
lanes (``make lane-late LANE_LATE_SIZES=3 LANE_LATE_ARGS=+allowed_late=0``,
82 s) it ended with 116 faults, the 4 engines of the 29 runs with a late
start, and the target exited 2::

  FAIL: sweep gap 180 engine 0 block 1: lanes started 14 cycles late, 0 allowed
  ERROR: tb/unit/kribi_lane_late_tb.sv:574: UNIT FAIL, 116 faults

At 8 lanes 56 starts of block 2 came one cycle early (23 cycles after the
256th vector), with the lanes idle. That was not examined further.

6 Not checked
=============

* Block 1's ``blk_go`` was swept over one period of the refresh pairs. The
  other bursts were met only by block 2's ``blk_go`` or not at all, among
  them the first (999 cycles), which block 1 meets with a gap of 14 cycles,
  and the last pair, which comes 599 cycles after the pair before it.
* Only one data block at the limit follows block 1 in the sweep. Longer
  sequences ran at the worst gap only, with six blocks and without a quiet
  block between.
* ``G_DATA`` writes, commits and rebases were not combined with a held
  prefetch. The bench sends no G write and ends before the 8th block.
* The LMS was on and the slicer at QPSK in every run. Other configurations, the
  top bench with its cases and the design's netlists were not run.
* The one-cycle early start at 8 lanes (section 5).
