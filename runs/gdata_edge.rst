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
repair (commit 76b0592, with 19b9014) copies such a write into the fetched
slot as well, between ``blk_go`` and the first issue.

2 Test
======

The cases ``gdata_edge`` (LMS off) and ``gdata_edge_lms`` (LMS on) send 43
data blocks as bursts with bin 1023 at the pacing limit, every 4th after a
gap so that the lanes are idle. Before each of blocks 1 to 40 one word of
column e of engine e's local subband 0 is written, the ``G_DATA`` write listed
1 to 76 cycles before the model's lane start. The last two blocks carry no
writes and show every word of the memory.

The top bench checks them as it checks every case, from ``expect.hex``,
``either.hex`` and ``final.hex``, since the bench is locked. The bench fails
every ``G_DATA`` write with more than 18 wait states (``G_WAIT_LIMIT``), so
in a passing run every such transfer ends within 21 ``hclk`` cycles of its
listed cycle (first edge, address phase, 18 wait states and the last data
cycle), 52.5 ns or 70.9 cycles of ``clk``. The model takes this bound,
``BENCH_SPAN`` (71 cycles), for these two cases alone (``span.hex``), and
every other case keeps the 85 cycles of Interface Specification section 5.2.
It compares the bound with its own lane start, which lies 6 cycles (engines
0 and 1) or 8 cycles (2 and 3) before s at the engine pins. A write listed
72 to 76 cycles before the model's start therefore surely ends before s, and
the block must use the new word, with the LMS on its exact update. A write
listed later may end after s, and the block may use the old or the new word.
With the LMS on, stream e is zero in the LMS vectors of that subband, so the
memory after the block holds the old or the new word, the next block may use
either too, and the word is written again after that block's write-back.

At 3 lanes with the lanes busy the G port is free from 97 to 68 cycles before
s, ``blk_go`` comes 69 cycles before s and the prefetch of subband 0 reads
from 67 to 52 (engine 0, block 1, a trace that was not kept). A write to
engine 0 or 1 listed 78 to 82 cycles before s then reaches the engine as the
prefetch begins and is performed after it, so the released RTL misses it.

The probe in ``tb/kribi_tb_probe.sv``, used by ``make gdata-edge`` and not by
sign-off, lists each write with its transfer and the cycle in which the G port
took it, both against s, the row that the case gives it and the word that each
block showed. It takes s as the cycle after the lanes' first issue and checks
it against Interface Specification section 5.3 (the cycle of the engine's
last vector plus 30 or 32, or ``BLOCK_CYCLES`` after the previous start). All
172 lane starts of each case matched on the repaired RTL (19b9014), at 3 and at 10 lanes.

3 Results
=========

The runs are listed below. The released RTL is the two files of commit
30b02b2 in a scratch copy of ``rtl/``, and 19b9014 is the repaired RTL. The
rows give the writes held to the new word and those with either word. The
errors are those of the bench, which stops a run at the tenth. Each time is
that of one simulator run without the probe at 4 threads, build included.

=======  ================  =====  ==========  ======  ======  ======
RTL      case              LANES  new word,   errors  bench   time
                                  either
=======  ================  =====  ==========  ======  ======  ======
30b02b2  gdata_edge        3      22, 18      10      FAIL    2.7 s
30b02b2  gdata_edge_lms    3      18, 22      10      FAIL    0.7 s
30b02b2  gdata_edge        10     22, 18      0       PASS    2.8 s
30b02b2  gdata_edge_lms    10     18, 22      0       PASS
19b9014  gdata_edge        3      22, 18      0       PASS    4.7 s
19b9014  gdata_edge_lms    3      18, 22      0       PASS
19b9014  gdata_edge        10     22, 18      0       PASS    2.7 s
19b9014  gdata_edge_lms    10     18, 22      0       PASS
=======  ================  =====  ==========  ======  ======  ======

The times at 3 lanes are those of the design.json entry ``+test=lane_wait,
gdata,sm_late_gdata,gdata_edge,gdata_edge_lms``, and at 10 lanes those of
both cases in one run. On the released RTL the entry stops in ``gdata_edge``
after passing the three cases before it, so ``gdata_edge_lms`` was run on its
own. The released RTL fails both cases at 3 lanes in block 1, at the first
write, which is held to the new word and performed after the prefetch::

  ERROR at 42695.800 ns, test gdata_edge: cycle 5505: block 1 bin 1 out_data ef903afe2fe90dc0f4f2eeff, expected e7022dfe2fe90dc0f4f2eeff
  BENCH FAIL: 10 errors in test gdata_edge

The probe of ``make gdata-edge`` (13.1 s for the four runs, exit 1) shows
the write, and the same write on the repaired RTL (19b9014) (16.1 s, all four passing)::

  write    3 engine 0 word 00c: listed  -81, bus  -74 to  -33, performed  -51, s 3821: new word, block 1 other (10 vectors)  MISSED
  write    3 engine 0 word 00c: listed  -81, bus  -74 to  -33, performed  -51, s 3821: new word, block 1 new

On the repaired RTL at 3 lanes, 11 of the 22 writes held to the new word with
the LMS off and 5 of the 18 with it on were taken by the G port 51 cycles
before s, after the prefetch of subband 0, all to engines 0 and 1 in busy
blocks, listed 78 to 82 cycles before s. Every block showed the new word.
The other writes held to the new word were taken 61 to 67 cycles before s:
those to engines 2 and 3 (listed 80 to 84 cycles before s) and those in
blocks after a gap. The longest ``G_DATA`` wait in the bench was 12 states.

``make bench-lanes-10`` (six runs) passed in 16.7 s on the repaired RTL (19b9014).
Sign-off's lock, design and bench checks passed with these cases and the RTL
of the repaired RTL (77 s for the bench at ``-j 3``)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        16 of 16 items passed, 77 s

The generator reproduces every other case byte for byte, at 3 lanes and in
``tests/cases/L3`` to ``L10``, and ``kribi_model.py check`` passes on every
case.

4 Limits
========

The cases rest on the bench's limit of 18 wait states, which holds in
simulation, where each synchronizer takes exactly two stages. They say
nothing about a transfer of 22 wait states, which Interface Specification
section 5.2 allows with a third stage. The released RTL stops at the tenth
error in block 1, so the bench does not show how many later writes it
misses. At 10 lanes, in blocks after a gap and for engines 2 and 3, no write
held to the new word is performed after the prefetch, and the released RTL
passes at 10 lanes. Those cases stay covered by the engine's rebase bench
(sections 5 and 6).

Not run: ``make bench-lanes`` at the other sizes, mutants and the bench on
netlists.

5 Engine bench
==============

On the repaired RTL ``make rebase-margins`` failed at 5 to 8 lanes in the ``G_DATA``
cases, because the shadow of the engine's rebase bench still held every
filled G slot to the words that its prefetch read::

  L5 FAIL gdata, late start, cycle 119318: G slot 0 (subband 0) word 5 holds 377ebcc6, bc3c3e28 was read

The shadow now follows Specification section 2.3. A ``G_DATA`` write granted
after the prefetch read its word and before the lane start s of the block
that began the fill must be in the slot from two cycles after its grant, and
every valid slot is compared in every cycle, so a write at or after s that
reaches a slot fails as well. The bench takes s from the engine as the cycle
after the one in which ``u_lanes`` issues group 0 of a block (``boundary``,
``issue`` and ``stage_group`` 0, the ``blk_start`` of the repaired RTL), and the block as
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
the repaired RTL (19b9014), both with the bench of commit 52a6149.

=====  ==========  ==========  ==========  ======  ===========  ==========  ======
LANES  in the      at the      complete    urgent  at or after  released    repaired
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

On the repaired RTL every case passes at every size, with the margins of the earlier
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
at every size, and a scratch copy of the repaired RTL with ``gwr_ready`` equal to
``gwr_want`` passed the bench at 5 to 8 lanes, so the bench does not show that
wait to be needed. From the top the case cannot arise, because a write
reaches the engine at least 27 cycles after the one before was acknowledged,
and a copy is held at most until the fill's last word returns, within 18
cycles of its grant.

Not run for this section: the top bench, sign-off and mutants. The RTL was
not changed.

7 Subband compare of the early copy
===================================

Sign-off's mutant check in run C7 left ``kribi_coef.sv:635``,
``g_sub[q] == g_addr[7:4]`` stuck at 1 in ``early_hit`` of ``u_lanes.u_coef``.
With it every ``G_DATA`` write performed between the prefetch of subband 0
and s is copied into the fetched slot, whatever its subband, and replaces
word n of subband 0 (or of subband 1 once both are fetched). The cases
wrote subband 0 alone in that window, so no run saw the mutant.

``gdata_edge`` now sends 16 more blocks (41 to 56) before its two closing
blocks. Before each one word of one of subbands 2 to 12 of one engine is
written, parity 0 and 1 alike, and subbands 0 and 1 of the block must keep
the memory's words. Subbands 13 to 15 are left out because the previous
block still reads them in the window. At 3 lanes with the lanes busy the
prefetch of subband 0 began about 67 cycles before s in engines 0 and 1 and
about 20 in engines 2 and 3, so the writes to engines 2 and 3 are listed
later. With the lanes idle the write reaches the engine during the prefetch
and takes the free cycle 3 cycles before s. A scratch probe bound to
``kribi_coef``, which was not kept, counted the writes performed in the
window to another subband than that of a fetched slot: 16 of 16 at 3 lanes
(3 to 41 cycles before s) and 15 of 16 at 10 lanes, where the write of block
41 was performed 22 cycles before s, before the prefetch began. All 16 are
``either`` rows at both sizes, since the transfer may end after the model's
start, and the G_DATA writes remain at least the bench's back-to-back
spacing apart (``G_ADDR`` 600 cycles before the start). ``gdata_edge_lms``
is unchanged, and the first 41 blocks of ``gdata_edge`` keep their writes.

The runs are listed below. The mutant is a scratch copy of ``rtl/`` with the
compare replaced by ``1'b1``, and the released RTL is that of section 3.
Each run is one simulator run without the probe at 4 threads, build
included, of the design.json entry ``+test=lane_wait,gdata,sm_late_gdata,
gdata_edge,gdata_edge_lms`` at 3 lanes and of both cases at 10 lanes.

=================  =====  =============  ======  ==========  ======
RTL                LANES  first error    errors  bench       time
=================  =====  =============  ======  ==========  ======
mutant             3      block 41       10      FAIL        3.1 s
mutant             10     block 42       10      FAIL        1.8 s
30b02b2            3      block 1        10      FAIL        2.1 s
30b02b2            10                    0       PASS        2.3 s
current (494a138)  3                     0       PASS        4.1 s
current (494a138)  10                    0       PASS        3.8 s
=================  =====  =============  ======  ==========  ======

The mutant's first error at 3 lanes::

  ERROR at 120951.495 ns, test gdata_edge: cycle 111156: block 41 bin 32 out_data f0d0880000000470d70f6f12, expected f0d08800000010b0a50f6f12
  BENCH FAIL: 10 errors in test gdata_edge

Sign-off's lock, design and bench checks passed with the new cases on the
current RTL (``--only lock,design,bench -j 3``, 79 s in all)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        16 of 16 items passed, 77 s

The generator writes every other case byte for byte, at 3 lanes and with
``--lanes`` 3 to 10, and ``kribi_model.py check`` passes on both cases at 3
and 10 lanes. The windows of the engine's rebase bench write subbands 0 and 1
only, and the mutant was not run there. Not run: the mutant check of
sign-off, ``make bench-lanes`` and the bench on netlists.

8 Copies into G slot 1
======================

Run C7 left three survivors in the copy of a write into a fetched slot:
``kribi_coef.sv:684`` with ``patch_word == 4'(n)`` inverted in slot 1
(survivor 103, which writes the copied word into the other 15 words of the
slot), and two at ``kribi_coef.sv:637`` that apply a copy at the fill's last
word only through ``g_valid`` (98, ``g_return_fetch[1] && (g_return_slot[1]
== 1'(q))`` stuck at 0) or take any fill's end for slot 0 (10,
``g_return_slot[1]`` stuck at 0). A copy into slot 1 needs a ``G_DATA`` write
to subband 1 that the G port takes after subband 1's prefetch has started
and before s.

No such write could be placed, so the cases were not changed. A scratch
trace of ``kribi_coef`` (not kept) on the current RTL showed that subband 1
is prefetched before s only with the lanes idle, in 60 of the 236 lane
starts of ``gdata_edge`` at 3 lanes and in all 236 at 10 lanes, and in each
of them the prefetch starts 3 cycles before s. That cycle is the one free
cycle of the G port between the two prefetches, and the write there reaches
the memory before subband 1 is read. In the next two cycles the port reads
subband 1, and only a write that has waited 40 cycles goes ahead of it. At 3
lanes outside a rebase no write waits that long (Interface Specification
section 5.2), at 10 lanes no write-back stands before the prefetch, and the
model leaves a write near a rebase open. None of the 56 writes of the case
was taken with slot 1 marked as fetched early, at either size.

Each mutant was applied to every engine in a scratch copy of ``rtl/`` (for
103 to slot 1 alone) and run as in section 7. The engine's rebase bench,
whose window cases at 8 lanes hold a write that waited 40 cycles and went
ahead at the first read of subband 1, was run with ``make
rebase-margins-8`` in the scratch copy.

=======  ============  ======  =============  ===================================
mutant   top, 3 lanes  time    top, 10 lanes  engine rebase bench, 8 lanes
=======  ============  ======  =============  ===================================
103      PASS          3.9 s   PASS           FAIL, 1 fault (``window``)
98       PASS          4.3 s   PASS           FAIL, 1, 25 and 24 faults
                                              (``gdata_lms_off``, ``window``,
                                              ``window_lms_off``)
10       PASS          3.6 s   PASS           FAIL, 1 fault (``window``)
current  PASS                  PASS           PASS, 0 faults
=======  ============  ======  =============  ===================================

The top runs ended with ``BENCH PASS`` and no error line, and the current RTL
passed ``make gdata-edge`` (16.9 s, both cases at 3 and 10 lanes).

The first fault of 103 at 8 lanes, where word 0 of the slot keeps the word
that was read while the other 15 take the copy::

  L8 FAIL window, gapless, cycle 88232: G slot 1 (subband 1) word 0 holds 0058134c, 80bc84ba expected (0058134c read, written in cycle 88214)

Survivors 98 and 10 move a copy by one cycle, to the cycle in which
``g_valid`` rises. The engine bench compares every valid slot in every
cycle and sees the old word there, but the lanes first read a G slot 3 or
more cycles after it is valid (Specification section 2.3), and the next
``G_DATA`` write, which waits one cycle longer behind the held copy, reaches
the engine at least 27 cycles after the acknowledgement. For slot 0,
survivor 10 may also apply the copy at the end of a slot 1 fill, but a slot
0 copy is held only while slot 0 fills, and the next fill starts only after
its last read. The top bench therefore cannot tell either from the RTL.

Survivor 103 stays uncaught at the top from defined stimulus at 3 and 10
lanes. A top case at 5 to 8 lanes with the LMS on, where a write-back stands
before the prefetch, might make a write wait 40 cycles outside a rebase, and
was not tried. Not run: the mutant check of sign-off, sign-off's lock,
design and bench checks (no case or RTL changed), ``make bench-lanes`` and
the bench on netlists.

9 Survivor 3 in engine 0 alone
==============================

The engine's mutant check builds ``u_engine0`` from a flattened netlist of
``kribi_engine``, in which each copy of a generate loop is logic of its own.
Mutant 3 of run C8's draw forces the compare of the copy for G slot 1 only.
In the check's netlist the forced compare is ANDed with bit 1 of
``g_early``, and the copy for slot 0 keeps its compare::

  assign _06057_ = _06055_ && _06531_[1];
  assign _06058_ = _06581_ == _06365_[7:4];
  assign _06063_ = _06057_ && _09594_;
  assign _09594_ = _06058_ | _09757_[3];

The draw's line names ``kribi_coef.sv:635`` and ``u_lanes.u_coef.early_hit``
without the bit. Sections 7 and 8 replaced the compare in both copies, so
their runs tested another mutant than the one that survives. With the real
mutant a write to another subband is copied into G slot 1 only, and only
while slot 1 is marked as fetched before s.

A scratch probe bound to ``kribi_coef`` (not kept) listed every write that
the G port took between ``blk_go`` and the first issue, with ``g_early``,
and counted the cycles in which slot 1 was marked before s. Its counts on
the current RTL are listed below. No write met slot 1 marked, in any engine,
so the mutant never copies a word and nothing is left to overwrite.

===============  =====  ==============  ==============  ===============  =========
case             LANES  writes in the   with slot 1     cycles slot 1    G port
                        window (engine  marked          marked, each     free in
                        0)                              engine           them
===============  =====  ==============  ==============  ===============  =========
gdata_edge       3      39 (12)         0               30               0
gdata_edge_lms   3      17 (7)          0               22               0
gdata_edge       10     20 (6)          0               118              0
gdata_edge_lms   10     7 (4)           0               86               0
===============  =====  ==============  ==============  ===============  =========

Engine 0's write to another subband in block 42 came with the lanes busy and
was taken 34 cycles before the first issue, while slot 1 still held the
previous block's subband 15. Those of blocks 48, 52 and 56 came with the
lanes idle and were taken 18 cycles after ``blk_go``, in the one free cycle
in which the prefetch of subband 1 starts and one cycle before slot 1 is
marked. Slot 1 is marked only with the lanes idle, from 19 cycles after
``blk_go`` to the first issue, and its own 16 reads keep the G port busy
through that time. Only a write that has waited 40 cycles goes ahead of them,
and at 3 lanes outside a rebase no write waits that long (Interface
Specification section 5.2), while the model stops on a G write during a
rebase. Sign-off's bench runs at 3 lanes, so no legal change to either case
can make the mutant act, and the cases were left unchanged. The engine's
rebase bench holds a write that waited 40 cycles and went ahead at the first
read of subband 1 at 8 lanes (section 8). Aimed at another subband it would
reach the mutant, but that bench is not part of sign-off and was not tried.

The runs are listed below. The scratch copy of ``rtl/`` replaces the compare
in the copies and engines given, and runs the design.json entry
``+test=lane_wait,gdata,sm_late_gdata,gdata_edge,gdata_edge_lms`` at 3 lanes
without the probe. The sign-off binaries are those of run C8 (release 1.4,
whose RTL is the current one), run with the cases of this branch.

================================  ==================================  ==========  =======
run                               mutant                              bench       time
================================  ==================================  ==========  =======
scratch copy                      none                                PASS        3.3 s
scratch copy                      slot 1, ``u_engine0``               PASS        3.5 s
scratch copy                      slot 1, every engine                PASS        4.9 s
scratch copy                      slot 0, ``u_engine0``               FAIL, 10    2.8 s
scratch copy                      both slots, ``u_engine0``           FAIL, 10    2.8 s
scratch copy                      both slots, every engine            FAIL, 10    3.0 s
engine check's binary             3                                   PASS        23.4 s
engine check's binary             150 (none)                          PASS        15.2 s
top check's binary                150 (none)                          PASS        26.2 s
================================  ==================================  ==========  =======

With slot 0 mutated in ``u_engine0`` alone the run fails at engine 0's block
42, and with both slots in every engine it fails as in section 7::

  ERROR at 122823.985 ns, test gdata_edge: cycle 113684: block 42 bin 0 out_data fa104cfa3fa911df63000000, expected fa104cf2ff4711df63000000
  ERROR at 120951.495 ns, test gdata_edge: cycle 111156: block 41 bin 32 out_data f0d0880000000470d70f6f12, expected f0d08800000010b0a50f6f12

The engine check's binary with mutant 3 ended as with no mutant::

  case gdata_edge done, 0 errors so far
  case gdata_edge_lms done, 0 errors so far
  BENCH PASS

``make gdata-edge`` passed on the current RTL in 11.7 s, both cases at 3 and
10 lanes, with 0 missed writes and 0 lane starts off the rule.

A longer window was sought with a scratch case (a quiet block, then one data
block after a gap of 180 cycles, not kept) that put engine 0's ``blk_go`` in
the cycle in which a refresh's W write burst starts. With the lanes idle the
burst may start (``burst_ok``), and it held off the W prefetch of subband 0
for 15 cycles. Slot 1 then stayed marked for 16 cycles, all of them taken by
its reads, so the window stays closed. The first issue came 34 cycles after
``blk_go`` instead of 20, and the lane start at every engine came 14 cycles
later than Kribi-IRC Specification section 2.2 gives (3 + 21 cycles after the
256th vector, lanes free), case cycle 2575 against 2561 at engine 0. The
bench passed on that case at 3 lanes. This lateness is against the
specification and is not addressed here.

Not run: sign-off's mutant check, the engine's rebase bench with a write to
another subband, the late lane start at other sizes (against
``MERGE_OFFSET``), and the bench on netlists. No case, RTL or test file was
changed.
