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

The cases ``gdata_edge`` (LMS off) and ``gdata_edge_lms`` (LMS on) send 43
data blocks as bursts with bin 1023 at the pacing limit, every 4th after a
gap so that the lanes are idle. Before each of blocks 1 to 40 one word of
column e of engine e's local subband 0 is written, the ``G_DATA`` write listed
1 to 95 cycles before the model's lane start. The last two blocks carry no
writes and show every word of the memory.

The top bench checks them as it checks every case, from ``expect.hex``,
``either.hex`` and ``final.hex``, since the bench is locked. The model takes
each transfer as ending at most ``WRITE_SPAN`` (85) cycles after its cycle and
compares that with its own lane start, which lies 6 cycles (engines 0 and 1)
or 8 cycles (2 and 3) before s at the engine pins. A write listed 86 to 95
cycles before the model's start therefore surely ends before s, and the block
must use the new word, with the LMS on its exact update. A write listed later
may end after s, and the block may use the old or the new word. With the LMS
on, stream e is zero in the LMS vectors of that subband, so the memory after
the block holds the old or the new word, the next block may use either too,
and the word is written again after that block's write-back.

The probe in ``tb/kribi_tb_probe.sv``, used by ``make gdata-edge`` and not by
sign-off, lists each write with its transfer and the cycle in which the G port
took it, both against s, the row that the case gives it and the word that each
block showed. It takes s as the cycle after the lanes' first issue and checks
it against Interface Specification section 5.3 (the cycle of the engine's
last vector plus 30 or 32, or ``BLOCK_CYCLES`` after the previous start). All
172 lane starts of each case matched, at 3 and at 10 lanes.

3 Results
=========

The runs of ``make gdata-edge`` (simulator at 4 threads, 15.5 s for the four
runs on the RTL of gfix, 14.1 s on the released RTL) are listed below. The
released RTL is the two files of commit 30b02b2 in a scratch copy of
``rtl/``. The rows give the writes held to the new word and those with
either word. The errors are those of the bench, and each time is that of
one run of the design.json entry without the probe, build included.

=======  ================  =====  ==========  ======  ======  ======
RTL      case              LANES  new word,   errors  bench   time
                                  either
=======  ================  =====  ==========  ======  ======  ======
30b02b2  gdata_edge        3      22, 18      0       PASS    3.2 s
30b02b2  gdata_edge_lms    3      18, 22      0       PASS
30b02b2  gdata_edge        10     22, 18      0       PASS    2.4 s
30b02b2  gdata_edge_lms    10     18, 22      0       PASS
cd5206f  gdata_edge        3      22, 18      0       PASS    3.7 s
cd5206f  gdata_edge_lms    3      18, 22      0       PASS
cd5206f  gdata_edge        10     22, 18      0       PASS    2.3 s
cd5206f  gdata_edge_lms    10     18, 22      0       PASS
=======  ================  =====  ==========  ======  ======  ======

The times at 3 lanes are those of the whole entry ``+test=lane_wait,gdata,
sm_late_gdata,gdata_edge,gdata_edge_lms``, and at 10 lanes those of both
cases in one run. The released RTL passes. At 3 lanes the writes held to the
new word were taken by the G port 75 to 86 cycles before s, before the
prefetch of subband 0 (reads from 67 to 52 cycles before s), on both RTLs.
The previous block's write-back of its subband 14 took the port from 113 to
98 cycles before s (engine 0, block 1, a trace that was not kept), so a write
that waits for it still goes before the prefetch. A write performed after the
prefetch is listed at most 82 cycles before s, and the 85-cycle bound holds
it to either word. The released RTL showed the old word in 11 such blocks
with the LMS on and 10 with it off, which the case allows, and the RTL of gfix
showed the new word in all of them. One write on the released RTL and on
the RTL of gfix follows, the transfer ending 4 cycles before s::

  write   53 engine 0 word 004: listed  -38, bus  -31 to   -4, performed  -21, s 38067: either, block 14 old, block 15 old
  write   53 engine 0 word 004: listed  -38, bus  -31 to   -4, performed  -21, s 38067: either, block 14 new, block 15 new

``make bench-lanes-10`` (six runs) passed in 15.6 s on the RTL of gfix.

4 Limits
========

The locked bench cannot show the fault with the model's bound of 85 cycles.
In a scratch copy of the model with ``WRITE_SPAN`` at 72 cycles (18 wait
states, the bench's own limit, plus three ``hclk`` cycles), a write listed 82
cycles before s was held to the new word, taken by the G port 51 cycles
before s after the prefetch, ended 33 cycles before s, and the released RTL
failed::

  write    3 engine 0 word 004: listed  -82, bus  -77 to  -33, performed  -51, s 3821: new word, block 1 other (10 vectors)  MISSED
  BENCH FAIL: 10 errors in test gdata_edge_lms

That bound was not taken into the model, which keeps the 22 wait states of
Interface Specification section 5.2. The fault stays covered by the engine's
rebase bench (sections 5 and 6). With the lanes idle, and at 10 lanes, the
prefetch starts about 20 cycles before s, so no write held to the new word
can fall after it. With the LMS off no write-back stands before the prefetch
at any size.

Sign-off's lock, design and bench checks passed with these cases and the RTL of gfix (89 s for the
bench at ``-j 3``). The model reproduces every other case byte for byte.
Not run: ``make bench-lanes`` at the other sizes, mutants and the bench on
netlists.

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
