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
