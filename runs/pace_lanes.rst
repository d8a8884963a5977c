.. ============================================================================
.. pace_lanes.rst : pacing unit benches at 3, 4, 5, 8 and 10 lanes
.. ============================================================================

==================================
Pacing unit benches at other sizes
==================================

1 Benches and figures
=====================

``kribi_pace_tb`` drives the top with two data blocks whose bins 1023 are a
set spacing apart and checks ``STATUS.pace``, ``STATUS.skip`` and the rise of
``out_start`` for each block. ``kribi_engine_pace_tb`` drives one engine as
engine 0 of the block, spaces its data blocks' bins 1023 by ``BLOCK_CYCLES``
and checks the lanes' start of each block, its subband writes, its last
write-back and the ``MU`` that it takes (Specification, section 2.2). Both
now take ``LANES`` alone from the design and derive ``SUB_CYCLES``,
``BLOCK_CYCLES``, ``MERGE_OFFSET`` and ``LANE_HOLD`` from it by the
definitions of Specification section 1.

The top bench's spacings come from the rule of Specification section 5.2:
``BLOCK_CYCLES`` and one less for ``pace``, ``MERGE_OFFSET`` - 14 and - 15
for ``skip``, and ``BLOCK_CYCLES`` and one less with a quiet block between.
The specification gives the skip threshold in general terms, but it does not
say which of these spacings the input can reach at other sizes. A block is
1,024 bins (section 2.1), so two data blocks' bins 1023 are at least 1,024
cycles apart, and 2,048 with a quiet block between. The section 5.2 remark
that the rule holds by itself from 8 lanes on follows from the same fact. A
spacing under that least value is therefore run at the least value, with
the blocks back to back, and the bits are expected by the rule at the
spacing run. The spacings run are listed below.

=====  ============  ============  ==================  ==================
LANES  pace cases    skip cases    quiet between        bits that can set
=====  ============  ============  ==================  ==================
3      2,560, 2,559  1,651, 1,650  2,560, 2,559        pace, skip
4      1,920, 1,919  1,024         2,048               pace
5      1,536, 1,535  1,024         2,048               pace
8      1,024         1,024         2,048               none
10     1,024         1,024         2,048               none
=====  ============  ============  ==================  ==================

At 3 lanes no spacing changes. The simulator's trace of ``in_valid``,
``in_start``, ``out_valid``, ``out_start`` and ``rst_n`` in every cycle was
the same before and after the change (40,985 cycles, equal MD5 sums), and
the bench prints the same case lines with one more line giving the figures.

The engine bench gained one check. Each ``MU`` write that the bench makes in
a block's wait must come before the lanes start that block, or the check of
the ``MU`` taken would pass without a wait. The waits measured 206 to 2,279
cycles at the five sizes against the write 100 cycles after the 256th
vector.

2 Results
=========

``make pace-lanes`` on commit 4ad30fb (RTL of main at 9071c00) gave the
lines below. Each run took about one second.

=====  ====================  ===========================================
LANES  ``kribi_pace_tb``     ``kribi_engine_pace_tb``
=====  ====================  ===========================================
3      pass                  pass
4      pass                  pass
5      pass                  pass
8      pass                  FAIL, blocks 1 to 4 started 15 cycles late
10     pass                  FAIL, blocks 1 to 4 started 12 cycles late
=====  ====================  ===========================================

Before the change the top bench failed at 4, 5, 8 and 10 lanes (7, 7, 11
and 11 faults) on spacings that the input cannot produce, and the engine
bench failed as above.

3 Engine miss at 8 and 10 lanes
===============================

Specification section 2.2 starts the lanes on a block 24 cycles after its
256th vector or ``BLOCK_CYCLES`` cycles after their previous start,
whichever is later. At 8 and 10 lanes a block that waits for the lanes
starts ``BLOCK_CYCLES`` + P cycles after the previous start (975 and 780
cycles), one group period late. The log at 8 lanes reads::

    block 0: 256th vector 1267, lanes start 1291 (+24), write-back end +998, MU 6
    block 1: 256th vector 1572, lanes start 2266 (+694), write-back end +998, MU 5
    FAIL cycle 6516: block 1 started 15 cycles late

A probe in a scratch copy of the bench at 8 lanes showed the cause. The
previous block's last group issues at the boundary of cycle 2235 and the
lanes accept the waiting block (``blk_go``) in 2232. The next block's first
group is staged by 2244, but the W slot of its subband 0 is filled only
after ``blk_go``, since the block takes its bank snapshot at its start, and
becomes valid in 2251. The boundary of 2250 finds it one cycle short, so the
group issues at the next boundary, P cycles on. The slot becomes valid 31
cycles after the boundary that issues the previous block's second-last
group, and the next block's first group is due two periods after that
boundary, so a block that waits starts on time only with a period of 16
cycles or more (18 at 7 lanes, 15 at 8). A run of the original bench at 9
lanes missed by 14 cycles, and runs at 6 and 7 lanes passed.

The miss cannot be reached from the top's input. From 8 lanes on,
``BLOCK_CYCLES`` + P is under the 1,024 cycles that separate two blocks'
256th vectors at an engine, so the lanes never wait there. A scratch copy of
the engine bench that spread eight blocks over 976 cycles each, with bins
1023 1,025 cycles apart, saw every block start exactly 24 cycles after its
256th vector at 8, 9 and 10 lanes. The miss stays in ``make pace-lanes``.
The RTL was not changed.

4 Not checked
=============

* ``STATUS.skip`` is provoked only at 3 lanes, and ``STATUS.pace`` only
  below 8 lanes, where the design has the pacing check.
* The write of 1 that clears both bits follows a run that set them only at
  3 lanes. The testbench's ``pacing`` run checks it at 4 and 5 lanes.
* Sizes 6, 7 and 9 are not in the target. The original engine bench ran at
  them once, for the diagnosis above.
* The engine bench checks only an upper bound on each block's start. In a
  scratch run at 10 lanes with the ``MU`` write moved 250 cycles after the
  256th vector, one block started 23 cycles after its 256th vector, and the
  next one 14 cycles after its 24-cycle figure, in the same previous-block
  finish. Neither was examined further.
