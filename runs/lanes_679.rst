.. ============================================================================
.. lanes_679.rst : top bench at 6, 7 and 9 lanes
.. ============================================================================

=============================
Top bench at 6, 7 and 9 lanes
=============================

1 Cases
=======

The four cases of ``make bench-lanes`` (``idle_commit``, ``busy_commit``,
``paced`` and ``eighth_commit``, Specification section 10.1) were written at
6, 7 and 9 lanes by ``python3 model/gen_cases.py --lanes N`` into
``tests/cases/L6``, ``L7`` and ``L9`` (commit aefb5c5). Before that, the
generator wrote ``L4``, ``L8`` and ``L10`` again with no change to any file,
and each new size written twice gave the same SHA-256 sum for every file.
The model accepts every new case (``kribi_model.py check``). The cases are
listed below, with the state of the lanes at engines 0 and 3 when the commit
comes, as the generator's ``info.txt`` gives it.

=====  =============  ======  ======  =========================================
LANES  case           cycles  output  lanes at the commit, engines 0 and 3
                              blocks
=====  =============  ======  ======  =========================================
6      idle_commit    16,796  10      idle, next start 999 cycles later
6      busy_commit    17,818  3       25 and 25 cycles into the block before
6      paced          18,445  8       25 and 25 cycles into the block before
6      eighth_commit  15,623  10      25 and 37 cycles into the block before
7      idle_commit    15,516  10      idle, next start 999 cycles later
7      busy_commit    17,818  3       25 and 25 cycles into the block before
7      paced          17,677  8       25 and 25 cycles into the block before
7      eighth_commit  14,375  10      25 and 31 cycles into the block before
9      idle_commit    14,108  10      idle, next start 999 cycles later
9      busy_commit    17,818  3       25 and 25 cycles into the block before
9      paced          16,909  8       25 and 25 cycles into the block before
9      eighth_commit  13,223  10      25 and 25 cycles into the block before
=====  =============  ======  ======  =========================================

From 8 lanes on the input is gapless and ``MERGE_OFFSET`` is 129, so at 9
lanes ``busy_commit``, ``paced`` and ``eighth_commit`` have the same stimulus,
expected output and final reads as at 8 and 10 lanes. ``idle_commit`` differs
only in the start of block 8, which follows ``LANE_HOLD``, and its output
words are the same. The 9-lane runs therefore differ from the 8- and 10-lane
runs in the size of the design alone.

2 Results
=========

Each size was run as ``make bench-lanes-N`` on commit aefb5c5, whose RTL and
model are those of main at 4cd7c5c, one size at a time with 4 threads. The
target's lines are listed below. Each time is the target's whole seconds for
one run, build included, and each run's log ends with ``BENCH PASS``.

=====  =============  ==========================================  ==========
LANES  run            line printed by the target                  size, wall
=====  =============  ==========================================  ==========
6      idle_commit    ``bench-lanes L6 idle_commit pass 1 s``     6.84 s
6      busy_commit    ``bench-lanes L6 busy_commit pass 1 s``
6      paced          ``bench-lanes L6 paced pass 2 s``
6      eighth_commit  ``bench-lanes L6 eighth_commit pass 1 s``
6      pacing         ``bench-lanes L6 pacing pass 1 s``
7      idle_commit    ``bench-lanes L7 idle_commit pass 1 s``     6.61 s
7      busy_commit    ``bench-lanes L7 busy_commit pass 1 s``
7      paced          ``bench-lanes L7 paced pass 1 s``
7      eighth_commit  ``bench-lanes L7 eighth_commit pass 1 s``
7      pacing         ``bench-lanes L7 pacing pass 1 s``
9      idle_commit    ``bench-lanes L9 idle_commit pass 1 s``     6.40 s
9      busy_commit    ``bench-lanes L9 busy_commit pass 1 s``
9      paced          ``bench-lanes L9 paced pass 2 s``
9      eighth_commit  ``bench-lanes L9 eighth_commit pass 1 s``
=====  =============  ==========================================  ==========

Every output vector matched the model, and every case ended with ``STATUS``
clear. The bench printed the merge offsets of Specification section 5.2 (385,
257 and 129 cycles). At 6 and 7 lanes the ``pacing`` run read ``STATUS`` as
below (``pace``, then ``pace`` and ``late``), the holes of 908 to 910 cycles
as that of 900, with ``skip`` clear throughout::

    bin 1023 one cycle early: STATUS 00000040
    hole of 900 cycles before bin 1023, spacing 1024: STATUS 00000042

3 Run time and the target
=========================

On commit 39eb4fa, all eight sizes run one after another by ``make -k
bench-lanes-3`` to ``bench-lanes-10`` gave the 37 pass lines and exit 0 in
50.2 s of wall time. The five earlier sizes took 36.1 s one at a time and
the three new ones 19.9 s. That is far under the 3 minutes that would call for a separate
target, so ``LANES_SIZES`` now lists every size from 3 to 10, and CI runs
them in ``make bench-lanes``. ``LANES_PACED`` already held 6 and 7, so the
``pacing`` run now also runs there. The target itself, two sizes at a time
with 4 threads each, was not timed here.

The simulator exits 0 on a run that prints ``BENCH FAIL``. A copy of the
9-lane ``idle_commit`` with one expected word changed (block 4, bin 903) was
run by the ``sim_lanes`` macro: the simulator exited 0, the log read
``BENCH FAIL: 1 errors in test idle_commit``, and the target's test of the
pass line found none. The model's check of the case files also stops that
copy (``output differs``, exit 1), so the target would fail there first.

4 Engine pacing
===============

No size failed. The engine's pacing bench misses at 8 and 10 lanes, and by
14 cycles in a single run at 9 lanes, where a block that waits for the lanes
starts a group period late (``runs/pace_lanes.rst``). The top's input cannot
make the lanes wait at those sizes. At 9 lanes every case passed with
``STATUS.late`` clear, which agrees with that, but these cases do not show it
for every input.

5 Not run
=========

* ``make pace-lanes`` at 6, 7 and 9 lanes (its sizes are unchanged).
* The 3-lane cases of ``tests/cases``, ``definiteness`` and the reset runs at
  other sizes, and any netlist at a size other than 3.
* ``make bench-lanes`` as CI runs it, and CI itself.

Every simulator log holds two warnings, the same at every size and on
main: ``kribi_pkg has no time unit`` and ``k is used ahead of its
declaration`` at ``rtl/kribi_sm.sv`` line 882. They were left as they are.
