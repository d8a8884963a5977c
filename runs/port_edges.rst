.. ============================================================================
.. port_edges.rst : delays from the ports and registers to the engines
.. ============================================================================

=========================================
Delays from the ports to the engines
=========================================

1 Bench
=======

``tb/unit/kribi_port_edges_tb.sv`` drives the top ``kribi`` through its input
stream and, with the bus tasks of ``tb/kribi_tb_ahb.sv``, through its AHB
port, and measures the figures of Interface Specification sections 4.3, 5.2
and 5.3 at the engine pins. A vector is counted from the ``clk`` cycle in
which it is driven on ``in_*``, and a register write from its access cycle P,
the cycle in which ``kribi_regs`` has ``perform`` high. The bench predicts P
from the ``hclk`` edge at which it launches a write (``acc_req`` rises two
``hclk`` edges later, and P begins at the third ``clk`` edge after that) and
places the vector of interest against it. Every offset in the tables below
is taken from the measured P, not the predicted one.

Whether a write applies is read from the value that the engine registers:
``take_mu``, ``take_qam`` and ``take_lms_en`` one cycle after ``data_take``,
``lambda_code`` of ``u_sm`` one cycle after its ``accept``, the pin register
``in_data_q`` for ``GAIN_s``, and for ``QUIET`` and ``CTRL.seq_en`` the
sequencer's active values and ``phase_pending`` one cycle after the block
start. The lane start s is the cycle after the lanes issue group 0 of a
block. Each engine's data at its ``in_*`` pins is compared with the vector
sent, and every ``G_DATA`` write is followed to its G port command and to
the memory word two cycles after ``gwr_go``.

A ``G_DATA`` write cut short by ``hresetn`` is written to engine 0 or 3.
``hresetn`` is driven low in ``hclk`` cycle d after the access cycle (d = 1
is the first ``hclk`` cycle that begins after P ends) and held for 8 edges,
the minimum of Kribi-IRC Specification section 6. The first access after it
is a read of ``G_ADDR`` in the first ``hclk`` cycle of the release. The
cases run with the G port idle (d = 1 to 5), with the lanes running a data
block with the LMS on (d = 1 and 2), and during a rebase after a commit at
the 8th block, with the lanes running beside it (d = 1 to 3). With the lanes
or a rebase, the bench aims the write's arrival at the engine at the first
cycles of a stretch in which the port is taken, where those stretches recur
at a fixed interval. Each case must show one G port write with the written
word, ``gwr_go`` within 44 cycles of P at engine 0 and 46 at engine 3
(section 5.3's delay to ``cfg_g_wr``, one pin register cycle and section
5.2's wait of 40 cycles), and the first access after the reset performed
after the engine's acknowledgement reached the register file. Each engine
must have at least one case in which the release comes before ``gwr_go``.

2 Runs
======

The runs are listed below. All were made at commit 7bdfba9 with the
simulator at 4 threads. Each command ran both sizes in 3.0 s, builds
included, and one run alone took 1.5 s at 3 lanes and 1.3 s at 10.

===================================================  =====  ==========  =========
command                                              LANES  result      make exit
===================================================  =====  ==========  =========
``make port-edges``                                  3      UNIT PASS   0
``make port-edges``                                  10     UNIT PASS   0
``make port-edges PORT_EDGES_ARGS=...`` (section 4)  3      162 faults  2
``make port-edges PORT_EDGES_ARGS=...`` (section 4)  10     158 faults  2
===================================================  =====  ==========  =========

The failing-input runs ended at 35.0 us of simulated time at 3 lanes and
22.7 us at 10 (about 47,000 and 31,000 ``clk`` cycles), and the passing runs
follow the same sequence. The simulator's ``clk`` period is 740 ps, since the
bench's half period of 0.37035 ns rounds to 370 ps at its 1 ps precision, as
in the other top benches, and ``hclk`` is 2.5 ns.

3 Results
=========

The figures measured at both sizes are listed below against the stated ones,
for engines 0 to 3 in order. t is the cycle in which the engine's last vector
of a block (bin 975 + 16e) is driven, and for ``QUIET`` and ``CTRL.seq_en``
the cycle of bin 0. A figure "last access" is the latest access cycle after t
that applied at that block. Every row matched, with one value across all
samples, at 3 and at 10 lanes.

===========================================================  ==================  ==================  ==================
figure (``clk`` cycles)                                      stated              3 lanes             10 lanes
===========================================================  ==================  ==================  ==================
``in_*`` to the engine's ``in_*`` pins                       6, 6, 8, 8          6, 6, 8, 8          6, 6, 8, 8
``CTRL`` write to the ``cfg_`` pins                          2, 2, 4, 4          2, 2, 4, 4          2, 2, 4, 4
``MU`` write to the ``cfg_`` pins                            2, 2, 4, 4          2, 2, 4, 4          2, 2, 4, 4
``LAMBDA`` write to the ``cfg_`` pins                        2, 2, 4, 4          2, 2, 4, 4          2, 2, 4, 4
``G_ADDR`` write to the ``cfg_`` pins                        2, 2, 4, 4          2, 2, 4, 4          2, 2, 4, 4
``G_DATA`` write to the ``cfg_`` pins                        2, 2, 4, 4          2, 2, 4, 4          2, 2, 4, 4
``G_DATA`` write to ``cfg_g_wr``                             3, 3, 5, 5          3, 3, 5, 5          3, 3, 5, 5
``GAIN_0`` to ``GAIN_3``, first vector after P               P + 1               P + 1               P + 1
``CTRL.lms_en`` and ``qam``, last access                     t + 4               t + 4               t + 4
``MU``, last access                                          t + 4               t + 4               t + 4
``LAMBDA``, last access                                      t + 6               t + 6               t + 6
lane start s, lanes free                                     t + 30, 30, 32, 32  t + 30, 30, 32, 32  t + 30, 30, 32, 32
``QUIET``, last access (top)                                 t                   t                   t
``CTRL.seq_en``, last access (top)                           t                   t                   t
``G_DATA`` cut short, ``gwr_go`` at most at engines 0 and 3  P + 44, 46          P + 44, 46          P + 44, 46
===========================================================  ==================  ==================  ==================

Each ``GAIN_s`` figure comes from two writes, from the unit gain to gQ = 1024
and back, with every vector from P - 8 to P + 8 seen at all four engines.
Each boundary comes from two data blocks (two quiet blocks for ``LAMBDA``),
with the writes at t + 4 and t + 5 (t + 6 and t + 7) alternating between
engines, and from four cases each for ``QUIET`` and ``CTRL.seq_en`` at t and
t + 1. The lane start was taken in each of the four data blocks with the
lanes free.

The ``G_DATA`` cases at 3 lanes are listed below as the log gives them. The
columns ``assert`` and ``release`` are the ``clk`` cycles, from P, in which
the ``hresetn`` port falls and rises. ``wait`` is ``gwr_go`` less the
write's arrival at the engine (P plus the measured ``cfg_g_wr`` delay plus
one), ``g_ack`` is the cycle in which the acknowledgement reaches the
register file, and ``next acc`` the access cycle of the read after the
reset::

  engine  d   port  assert  release  gwr_go   wait  go-assert  go-release  g_ack  next acc  transfer
       0  1   idle       4       31       4      0          0         -27      9        40   aborted
       3  1   idle       1       28       6      0          5         -22     11        38   aborted
       0  2   idle       7       34       4      0         -3         -30      9        44   aborted
       3  2   idle       4       31       6      0          2         -25     11        41   aborted
       0  3   idle      10       38       4      0         -6         -34      9        47   aborted
       3  3   idle       8       35       6      0         -2         -29     11        44   aborted
       0  4   idle      14       41       4      0        -10         -37      9        50   aborted
       3  4   idle      11       38       6      0         -5         -32     11        48   aborted
       0  5   idle      17       44       4      0        -13         -40      9        54   aborted
       3  5   idle      17       44       6      0        -11         -38     11        54   aborted
       0  1  lanes       4       31      18     14         14         -13     23        40   aborted
       3  1  lanes       4       31      22     16         18          -9     27        41   aborted
       0  2  lanes       4       31      20     16         16         -11     25        41   aborted
       3  2  lanes       7       34      20     14         13         -14     25        44   aborted
       0  1 rebase       1       28      44     40         43          16     49        50   aborted
       3  1 rebase       3       30      46     40         43          16     51        52   aborted
       0  2 rebase       7       34      44     40         37          10     49        50   aborted
       3  2 rebase       4       31      46     40         42          15     51        52   aborted
       0  3 rebase      11       38      44     40         33           6     49        50   aborted
       3  3 rebase       8       35      46     40         38          11     51        52   aborted

The cases at 10 lanes are listed below. The idle and lanes rows differ from
those at 3 lanes only in the phase of ``hclk``. During the rebase the port
is taken in long irregular stretches, so the bench could not aim the writes,
and the waits are spread from 8 to 40::

  engine  d   port  assert  release  gwr_go   wait  go-assert  go-release  g_ack  next acc  transfer
       0  1   idle       4       31       4      0          0         -27      9        40   aborted
       3  1   idle       4       31       6      0          2         -25     11        40   aborted
       0  2   idle       4       31       4      0          0         -27      9        41   aborted
       3  2   idle       7       34       6      0         -1         -28     11        44   aborted
       0  3   idle      11       38       4      0         -7         -34      9        47   aborted
       3  3   idle       8       35       6      0         -2         -29     11        44   aborted
       0  4   idle      14       41       4      0        -10         -37      9        51   aborted
       3  4   idle      11       38       6      0         -5         -32     11        48   aborted
       0  5   idle      17       44       4      0        -13         -40      9        54   aborted
       3  5   idle      17       44       6      0        -11         -38     11        54   aborted
       0  1  lanes       1       28      18     14         17         -10     23        37   aborted
       3  1  lanes       4       31      22     16         18          -9     27        41   aborted
       0  2  lanes       7       34      20     16         13         -14     25        44   aborted
       3  2  lanes       4       31      21     15         17         -10     26        41   aborted
       0  1 rebase       4       31      32     28         28           1     37        40   aborted
       3  1 rebase       3       30      46     40         43          16     51        52   aborted
       0  2 rebase       4       31      12      8          8         -19     17        41   aborted
       3  2 rebase       7       34      38     32         31           4     43        44   aborted
       0  3 rebase       8       35      44     40         36           9     49        50   aborted
       3  3 rebase       8       35      18     12         10         -17     23        44   aborted

In all 40 cases the engine wrote the word once, the memory held it two
cycles later, and the read after the reset returned ``G_ADDR`` with OKAY. The
longest time to ``gwr_go`` was P + 44 at engine 0 and P + 46 at engine 3,
the stated bound, reached by every aimed write during the rebase at 3 lanes
and by two writes at 10 lanes. Those writes waited the full 40 cycles and
went ahead. Where the release came before ``gwr_go`` (all six rebase cases
at 3 lanes, four at 10), the read after the reset was performed one to three
cycles after the acknowledgement reached the register file.

4 Failing input
===============

Each check was run once with wrong stated figures, through plusargs that the
bench reads: ``+stated_shift=1`` adds one to every stated figure, the
expected number of G port writes of a cut-short write and the least cycles
from the acknowledgement to the next access, ``+bound_shift=-10`` lowers the
``gwr_go`` bound to 34 and 36, and ``+word_xor=1`` changes the word expected
at the G port command, in the memory and in each case. Both runs failed, with
every row of the table of section 3 marked FAIL, every case reporting one G
port write against two expected and the wrong word, and the order of the
next access failing where it came one cycle after the acknowledgement (six
cases at 3 lanes, two at 10), for example::

  FAIL: in_* to the engine's in_* pins, engine 0: measured 6, stated 7
  FAIL: G_DATA under hresetn, gwr_go after P, at most, engine 0: measured 44, stated 34
  FAIL: engine 0, d 1: first access after hresetn in cycle 36646, the engine's ack in 36645
  FAIL: engine 0: G word 03 holds 01230000 after the G write of 01230000
  ERROR: tb/unit/kribi_port_edges_tb.sv:1457: UNIT FAIL, 162 faults

The checks of the bench's own bookkeeping were not made to fail on a wrong
figure: ``in_start``, ``in_quiet`` and the data at the engine pins, a sample
or lane start missing after a block, a ``GAIN_s`` value other than the old
and new one, a sequencer value not active after the next start, the read of
``G_ADDR`` after the reset, and the count of G port writes against the
``G_DATA`` writes performed. Several of them failed on faults of the bench's
early stimulus while it was written (a vector planned in the past, data at
the pins against the wrong bin, a write started on an ``hclk`` edge and
refused), but those logs were not kept.

5 Against the specification
===========================

No measured figure differs from the Interface Specification. Three points of
its text at commit 2dc2675, which the bench was written against, did not
match what the runs needed or showed. Commit 3553c60 then stated the
boundary of the second point in section 5.3 and the ``G_DATA`` write cut
short by ``hresetn`` of the third in sections 4.4, 5.1 and 5.2, with the
figures that the bench measures. The first point is an upper bound, which
stands.

* Section 5.2 says that the lanes' prefetch and write-back keep the G port
  busy for at most 32 cycles in a row. With data blocks alone they came as
  two 16-cycle runs with one free cycle between, which a waiting write takes,
  so a write waited at most 16 cycles at 3 and at 10 lanes. With ``hresetn``
  held for its minimum of 27 ``clk`` cycles, the release then always came
  after ``gwr_go``. The release came first only during a rebase beside the
  lanes, where the port stayed taken for 40 cycles and more.
* Section 5.1 leaves a ``QUIET`` or ``CTRL.seq_en`` write "in the cycle of a
  block start" order free, without saying which access cycle that is. The
  RTL applied every write with its access cycle at t or earlier at that
  start, and one at t + 1 at the next start. The bench holds it to that
  figure, which the specification could state as it does for the
  configuration pins in section 5.3.
* Section 4.4 says that an access in flight when ``hresetn`` is asserted is
  either completed before the reset or not performed at all. In every case
  above the write had been performed before the assertion and its transfer
  then ended without ``hreadyout``, which section 4.1 describes as a
  ``G_DATA`` write cut short. Section 4.4 reads consistently only if
  "completed" means performed in the ``clk`` domain.

6 Not checked
=============

The ``hresetn`` cases ran at engines 0 and 3 alone, with two-stage
synchronizers and one pair of clock periods, and none during the memory
initialisation. The lane start was checked only with the lanes free, not
``BLOCK_CYCLES`` after a previous start. Each boundary rests on one sample
at each side for each engine. Sizes 4 to 9 were not run. At 10 lanes no
rebase case was aimed, and the bench would fail if no case there put the
release before ``gwr_go``.
