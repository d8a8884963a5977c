.. ============================================================================
.. gdata_edge.rst : G_DATA writes that end about the lane start
.. ============================================================================

=======================================
G_DATA writes about the lane start
=======================================

1 Cause
=======

Interface Specification section 5.2 gives a block the new G word when the
``G_DATA`` transfer ends before the block's lane start s, and with the LMS on
leaves the block's update of that word in memory. In the released RTL
(commit 30b02b2) the coefficient cache starts the G prefetch of the block's
subband 0 at ``blk_go``, which comes up to 2P - 10 cycles before s (about 70
at 3 lanes with the lanes busy, about 20 with the lanes idle), and a
``G_DATA`` write goes to the memory only. A write performed after the
prefetch has read its word and before s is therefore missed by the block,
and with the LMS on the block's write-back then puts the old word back. The
repair on branch gfix (commit 76b0592) copies such a write into the fetched
slot as well, between ``blk_go`` and the first issue.

2 Test
======

The new cases ``gdata_edge`` (LMS off) and ``gdata_edge_lms`` (LMS on) send
43 data blocks as bursts with bin 1023 at the pacing limit, every 4th after a
gap so that the lanes are idle. Before each of blocks 1 to 40 one word of
column e of engine e's local subband 0 is written, the ``G_DATA`` write listed
1 to 110 cycles before the model's lane start. The model gives the block the
new word and, where the testbench finds that the transfer did not end before
s, also the old one (``gates.hex``). With the LMS on, stream e is zero in
the LMS vectors of that subband, so the memory after the block holds either
the new or the old word and nothing else, the next block shows which, and
the word is written again after that block's write-back. The last two blocks
carry no writes and show every word of the memory.

The testbench records the case cycle in which each transfer ends and takes
s as the model's lane start plus the input pipeline to the engine pins (5
cycles for engines 0 and 1, 7 for engines 2 and 3). A transfer that ends by
s - 2 is held to the first row of the table, one that ends at s + 1 or later
to the other rows, and one in between to the other rows too. A block that
shows the old word after a transfer held to the first row counts as a missed
write. The probe in ``tb/kribi_tb_probe.sv`` reports each engine's first
issue of each block, and the bench fails where that differs from its s. It
differed in none of the 160 lane starts below. Without the probe, as in
sign-off, the bench says that the starts were not checked.

3 Results
=========

The runs of ``make gdata-edge`` (simulator at 4 threads, 14 s for the four
runs) are listed below, on the released RTL and on the RTL of gfix with the
same bench and cases. The counts give the transfers that ended before s,
within a cycle of it and after it. Each time is that of one run of the same
command with the probe, build included.

=======  ================  ========  ===========  ======  ======  ========
RTL      case              LANES     before, at,  missed  bench   time
                                     after s
=======  ================  ========  ===========  ======  ======  ========
30b02b2  gdata_edge        3         21, 1, 18    12      FAIL    3.7 s
30b02b2  gdata_edge_lms    3         21, 1, 18    10      FAIL    2.9 s
30b02b2  gdata_edge        10        21, 0, 19    0       PASS    2.4 s
30b02b2  gdata_edge_lms    10        21, 0, 19    0       PASS    2.1 s
76b0592  gdata_edge        3         21, 1, 18    0       PASS    3.2 s
76b0592  gdata_edge_lms    3         21, 1, 18    0       PASS    2.6 s
76b0592  gdata_edge        10        21, 0, 19    0       PASS    2.1 s
76b0592  gdata_edge_lms    10        21, 0, 19    0       PASS    2.1 s
=======  ================  ========  ===========  ======  ======  ========

Two lines of the released RTL's logs follow, with the LMS off and on. In the
second the next block reads the old word back from the memory.

::

  write    3 engine 0 word  12: cycles 3777 to 3804, s 3820, end -16: before s, new word, block 1 old  MISSED
  write    3 engine 0 word   4: cycles 3767 to 3794, s 3820, end -26: before s, new word, block 1 old, block 2 old  MISSED
  ERROR at 85194.944 ns, test gdata_edge: 12 of 21 G_DATA writes that ended before the lane start were missed

Every missed write was in a block at the pacing limit and ended 2 to 29
cycles before s. The design.json run ``+test=gdata_edge,gdata_edge_lms``
without the probe took 3.4 s on the released RTL and failed with 12 of 21 and
9 of 20 missed (the second case starts at another phase of the two clocks),
and 3.8 s on gfix, where it passed. A probe bound into gfix's coefficient
cache for one run of each case at 3 lanes, and not kept, counted 45 writes
copied into a slot: 31 into a complete slot and 14 at the fill's last word.

4 Limits
========

With the lanes idle, at 3 lanes and at 10, ``blk_go`` came 20 cycles and
the prefetch's read of word 0 18 cycles before s (a probe that was not
kept), and the one write traced took 17 cycles from the G port to the end of
its transfer. A write that ends by s - 2 is then
performed before the prefetch reads any word, so these blocks cannot show
the fault, and the runs at 10 lanes and the idle blocks at 3 lanes pass on
both RTLs. They hold the writes to the rows all the same. The prefetch of
subband 1, which also starts before s when the lanes are idle, was not
reached by a write that ends before s. At the other sizes the cases were not
made.

The other twelve entries of design.json were run with the new bench on the
released RTL without the probe, and all passed, and so did ``make
bench-lanes-10`` (six runs in 17 s). Not run: ``make bench-lanes`` at the
other sizes, sign-off, mutants and the bench on netlists. The model's
``WRITE_SPAN`` of 85 cycles counts 22 wait states, while Interface
Specification section 5.2 allows 25 at other sizes than 3 lanes, which
these runs did not come near (12 at most).

5 Engine bench
==============

On gfix ``make rebase-margins`` failed at 5 to 8 lanes in the ``G_DATA``
cases, because the shadow of the engine's rebase bench still held every
filled G slot to the words that its prefetch read::

  L5 FAIL gdata, late start, cycle 119318: G slot 0 (subband 0) word 5 holds 377ebcc6, bc3c3e28 was read

The shadow now follows Specification section 2.3. A ``G_DATA`` write granted
after the prefetch read its word and before the lane start s of the block
that began the fill must be in the slot from two cycles after its grant, and
every valid slot is compared in every cycle, so a write at or after s that
reaches a slot fails as well. The bench takes s from the engine as the cycle
after the one in which ``u_lanes`` issues group 0 of a block (``boundary``,
``issue`` and ``stage_group`` 0, the ``blk_start`` of gfix), and the block as
that of the latest ``blk_go`` of ``u_coef`` before the fill started. Every
other check of the shadow is unchanged.

The new cases ``window`` (LMS on) and ``window_lms_off`` repeat the 8th-block
case, paced by a hole before bin 1023 below 8 lanes so that the lanes are busy
at each ``blk_go``, and add 40 data blocks, every 4th after a gap with the
lanes idle. One write is placed against each block's ``blk_go``. For a busy
block the offsets step from the prefetch of subband 0 to two cycles after s,
and for an idle block they fall before, in and after the prefetches of
subbands 0 and 1. A write granted in cycle s - 1 was copied and writes
granted in s, s + 1 and s + 2 were not (a trace at 3 and 5 lanes that was not
kept). For the block that commits, one write to word 0 is raised 42 cycles
before the last read of its subband 0 prefetch, or with the lanes idle before
the second read of subband 1, so that it waits behind the write-back, the
rebase and the prefetch and goes ahead inside it. A second write follows one
cycle after its acknowledgement. The cases fail with fewer than 20 writes in
the window.

From 8 lanes a block's 1,024 input cycles outlast ``BLOCK_CYCLES``, so every
block finds the lanes idle. Its s then comes 21 cycles after ``blk_go``,
subband 0 is read in cycles 2 to 17 after it and subband 1 from cycle 19, and
a write that does not go ahead reaches a fetched slot before s only in cycle
18. Below 8 lanes s came 2P - 11 cycles after ``blk_go`` in a busy block, 69
at 3 lanes and 25 at 7.

The writes that went to a fetched slot are listed below for each size, LMS
on and off. The window column counts the writes granted after the read of
their word and before s, split into copies at the fill's last word and into a
complete slot. The urgent column counts the copies at the fill's last word
that went ahead inside a prefetch after waiting 40 cycles. The last two columns give the slot faults on the released
RTL (the two files of commit 30b02b2 in a scratch copy of ``rtl/``) and on
gfix, both with the bench of commit 52a6149.

=====  ==========  ==========  ==========  ======  ===========  ==========  ======
LANES  in the      at the      complete    urgent  at or after  released    gfix
       window      fill's end  slot                s            faults      faults
=====  ==========  ==========  ==========  ======  ===========  ==========  ======
3      41, 41      14, 14      27, 27      0, 0    5, 5         41, 41      0, 0
4      41, 41      14, 14      27, 27      0, 0    5, 5         41, 41      0, 0
5      40, 38      18, 17      22, 21      1, 0    8, 8         39, 38      0, 0
6      39, 38      19, 18      20, 20      1, 0    9, 8         39, 38      0, 0
7      43, 41      23, 22      20, 19      1, 0    5, 5         42, 41      0, 0
8      25, 24      25, 24      0, 0        1, 0    23, 22       25, 24      0, 0
9      24, 24      24, 24      0, 0        0, 0    22, 22       24, 24      0, 0
10     24, 24      24, 24      0, 0        0, 0    22, 22       24, 24      0, 0
=====  ==========  ==========  ==========  ======  ===========  ==========  ======

The released RTL fails at every size, since it copies no write into a slot.
A slot reports its first wrong word only, so the urgent write and the second
write in one slot give one fault (5 to 7 lanes). Its ``G_DATA`` cases fail
as well, with one fault at 4 to 8 lanes, where the back-to-back writes put
one write in a window. Two lines of its logs, at 3 and 10 lanes::

  FAIL window, hole, cycle 229092: G slot 0 (subband 0) word 2 holds 00000000, 23943f5c expected (00000000 read, written in cycle 229090)
  FAIL window_lms_off, gapless, cycle 141647: G slot 0 (subband 0) word 2 holds 00000000, 22a00d8c expected (00000000 read, written in cycle 141645)

On gfix every case passes at every size, with the margins of the earlier
cases unchanged. ``make rebase-margins`` took 6.4 s for the eight sizes, two
at a time with 4 threads each. The released RTL ran with the same command for
each size, the RTL folder pointed at the scratch copy, in 6.5 s.

6 Engine bench limits
=====================

A write went ahead inside a prefetch before s only at 5 to 8 lanes with the
LMS on. At 3 and 4 lanes the rebase left the G port free in the cycles
before the prefetch, and at 9 and 10 lanes the previous block handed back
its subband 14 150 to 272 cycles before ``blk_go``, so no write-back stood
before the prefetch. The write then took the port before the prefetch. With
the LMS off no write-back stands before the prefetch at any size.

The second write, which must wait while a copy is held (``gwr_ready``),
reached the engine during the held copy only at 8 lanes, where the first went
ahead at the first read of subband 1. The port was busy with that prefetch
or the rebase in every cycle in which the second write waited while the copy
was held. At 5 to 7 lanes the first went ahead at the last read of subband
0, and the second came after the copy had been made. The held column of ``build/rebase_margins.rst`` is 0
at every size, and a scratch copy of gfix with ``gwr_ready`` equal to
``gwr_want`` passed the bench at 5 to 8 lanes, so the bench does not show that
wait to be needed. From the top the case cannot arise, because a write
reaches the engine at least 27 cycles after the one before was acknowledged,
and a copy is held at most until the fill's last word returns, within 18
cycles of its grant.

Not run for this section: the top bench, sign-off and mutants. The RTL was
not changed.
