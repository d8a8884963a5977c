.. ============================================================================
.. gdata_rebase.rst : G_DATA writes during a rebase, data and wait states
.. ============================================================================

=================================
G_DATA writes during a rebase
=================================

1 Checks
========

A ``G_DATA`` write that reaches an engine while its rebase runs waits for the
G port as Interface Specification section 5.2 states, and its word is then
rebased, stands as written or is lost (Specification section 5.4). Until now
the engine's rebase bench checked only the timing of such writes, with the
LMS on, and the interface's ``hreadyout`` figures during a rebase were
derived from a table of parts. Two checks were added.

The engine's rebase bench (``kribi_engine_rebase_tb``) keeps a shadow of the
G memory. Each access of the G port is taken from the request that was
granted in the cycle before the memory acts: initialisation with the values
of Specification section 4.8, ``G_DATA`` with the bench's own address and
word, LMS write-back, rebase write, and the reads of prefetch and rebase.
Every read must return the shadow's word, every filled G slot must hold the
words read for it, the memory must equal the shadow at the end of each case,
and each ``G_DATA`` request must be granted exactly once before its ack. The
check runs in every case. The new case ``gdata_lms_off`` repeats ``gdata``
with the LMS off, so that no write-back replaces a written word. The timing
checks of every case are unchanged.

The new top bench ``kribi_gdata_wait_tb`` streams data blocks at the pacing
limit with every eighth block quiet, so that each quiet block's start commits
while the lanes hold the block before. From block 5 until every engine's last
rebase has ended, the host gives each engine in turn a ``G_ADDR`` write, two
``G_DATA`` writes back to back with it and one ``G_DATA`` write on its own.
A bus monitor counts the ``hclk`` cycles of each ``G_DATA`` data phase with
``hreadyout`` low. A write is counted as during a rebase when its engine's
rebase ran at any edge of that data phase. The bench fails over 21 cycles
during a rebase and over 18 outside one at 3 lanes (21 at other sizes), the
figures of Interface Specification section 5.2 with two-stage
synchronizers, and when fewer than 24 writes a quiet period meet a rebase.
``make unit`` runs it for one quiet period at 3 lanes, and ``make
gdata-wait`` for twelve at 3 and 8 lanes.

2 Engine bench at every size
============================

``make rebase-margins`` on commit e7ff017 (RTL of main at ef235c6) passed at
every size from 3 to 10 lanes. In every case and at every size the G reads
(3,328 a case), the filled G slots (192 a case) and the memory at the end
matched the shadow. The two ``G_DATA`` cases gave the figures below. The
margins are in cycles with the subband in parentheses, and the ``gdata``
column is unchanged from Specification section 5.6. The last column counts
the writes of the case with the LMS off that went to a word still to be
rebased, with how many of them were rebased and how many lost.

=====  =========  =========  =================  ===========
LANES  margin,    margin,    writes while the   to a word
       LMS on     LMS off    rebase ran, LMS    to rebase
                             on and off         (rebased,
                                                lost)
=====  =========  =========  =================  ===========
3      669 (1)    646 (1)    67, 68             35 (32, 3)
4      339 (15)   504 (15)   64, 67             36 (34, 2)
5      807 (2)    789 (1)    34, 42             24 (22, 2)
6      780 (1)    779 (1)    34, 35             18 (16, 2)
7      594 (15)   624 (15)   24, 38             21 (20, 1)
8      452 (15)   449 (15)   25, 35             18 (16, 2)
9      372 (15)   371 (15)   26, 31             17 (16, 1)
10     119 (15)   171 (15)   28, 37             18 (17, 1)
=====  =========  =========  =================  ===========

Each case sent 387 to 1,005 writes in all. The writes of the rebase's time
that did not go to a word still to be rebased went to a word that the rebase
had already written (0 to 3 a case) or to a subband whose rebase had ended.
Every lost word was written between the rebase's read and write of it, the
outcome that Specification section 5.4 allows. The shadow checks where the
written word lands, not the rebase's arithmetic, which the top bench checks
against the model.

3 Wait states at the top
========================

``make gdata-wait`` (twelve quiet periods) on commit e7ff017 gave the
figures below, in ``hclk`` cycles with ``hreadyout`` low. The port wait is
the engine's longest wait for the G port among the writes of the row, in
``clk`` cycles.

=====  ===============================  ======  =======  ======  =========
LANES  writes                           count   longest  median  port wait
=====  ===============================  ======  =======  ======  =========
3      during a rebase                  627     21       8       40
3      during, back to back             417     21       9       40
3      during, on its own               210     20       8       40
3      during, engines 0 and 1          311     20       8       40
3      during, engines 2 and 3          316     21       9       40
3      outside a rebase                 3,627   14       8       16
8      during a rebase                  298     20       11      40
8      during, engines 2 and 3          148     20       12      37
8      outside a rebase                 1,529   13       9       16
=====  ===============================  ======  =======  ======  =========

The longest stretch during a rebase is that of a write sent back to back to
engine 2 or 3 that waited the full 40 cycles for the port. All 15 such writes
at 3 lanes read 21. Across every write, the stretch less 0.296 times the
port wait (the ratio of the periods) came to at most 9.4 cycles for back to
back writes to engines 2 and 3 and 8.8 to engines 0 and 1. At the clock
phases seen, a wait of 40 cycles therefore gives at most 21 and a wait of 32
at most 18.

4 Against Interface Specification 5.2
=====================================

The measured figures are compared below with those that Interface
Specification section 5.2 gives for two-stage synchronizers, as in
simulation.

======================================  ==========  =========  ===========
case                                    document    measured   parts table
======================================  ==========  =========  ===========
3 lanes, during a rebase                21          21         22.3
3 lanes, outside a rebase               18          14         19.9
8 lanes, during a rebase                21          20         22.3
8 lanes, outside a rebase               21          13         22.3
======================================  ==========  =========  ===========

The stated bound during a rebase is met exactly at 3 lanes, with no cycle to
spare, and the typical write waits 8 cycles there (11 at 8 lanes). Outside
a rebase no write waited more than 16 cycles for the port in these runs,
where the section allows 32 at 3 lanes, so the 18-cycle figure was not
reached. The last column adds the section's own table of parts at its upper
ends, back to back, for engines 2 and 3, and exceeds every stated figure by
1.3 to 1.9 cycles. The table gives up to 3 cycles for the previous access's
acknowledgement to fall, while back-to-back writes measured about one cycle
longer than writes on their own. The stated figures agree with the
measurement, so no figure was changed, and the table of parts was left as it
is.

5 Not checked
=============

The figures of 22 and 25 cycles for synchronizers that take a third stage
cannot be reached in simulation and were not measured. The top bench ran at
3 and 8 lanes only. No gate-level simulation was run. Each new check was
seen to fail once on a bad input (``runs/checks.rst``).
