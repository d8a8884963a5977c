.. ============================================================================
.. design_review.rst : plan review findings and their cover
.. ============================================================================

==========================
Kribi-IRC design review
==========================

1 Scope
=======

The implementation plan was reviewed before design work, from the
requirements and the plan alone, by reviewers who took no part in the plan.
They worked concrete cases through it and reported only faults they could
show. A second set of cases against the plan followed later. The plan and the
specification were corrected for each finding. The table in section 2 gives
each finding with its severity, the fix and the test or run that covers it.

2 Findings
==========

The findings below are numbered R1 to R21. R17 to R20 came from the second set of cases and R21 from the reference model. A cover marked *planned* has not
run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With the merge started by the engines' completion reports, engine 3
       reads its last subband of block n while its lanes already write block
       n+2 into the same single-port output slot once the lanes use more than
       64 - r of their 64 cycles.
     - serious
     - The merge starts each block a fixed offset (MERGE_OFFSET, 129 cycles
       at LANES = 8 and 1,665 at LANES = 3) after the block's last bin.
       Every subband finishes within its lane allowance. Completion reports
       only set the sticky late bit.
     - Bench workload run: exact out_start timing against blocks.hex and
       STATUS.late read as 0. The engine shell's slot assertion.
   * - R2
     - With two working sets the write-back and next load of a subband pair
       cannot overlap its updates, which adds about 34 cycles a pair.
     - minor
     - The specification states about 6,500 cycles a quiet block and bounds
       the whole quiet block at 7,000 cycles, under the 7,168 cycles to the
       commit point.
     - Sherman-Morrison unit test (cycle count); workload run (W commit
       against the model).
   * - R3
     - A refresh that wrote G between the lanes' prefetch and the LMS
       write-back would be overwritten.
     - minor
     - The refresh writes only W. G is written by the LMS, the G_DATA
       register and the rebase at a commit, which follows the LMS
       write-back of every block that used the old W (R18).
     - Workload run across two quiet periods against the model.
   * - R4
     - With the register file on hclk, an hresetn pulse returned the
       configuration to reset values in mid-traffic.
     - serious
     - Configuration and status registers are on clk, reset by rst_n alone.
       The AHB slave passes each access by handshake.
     - Bench resets run: hresetn pulse in mid-traffic, output compared and
       configuration read back.
   * - R5
     - Behind a synchronizer, a write in the first cycle after hresetn was
       answered OKAY and dropped.
     - serious
     - hresetn is a synchronous input of the hclk domain, timed with the AHB
       budget, and the slave accepts a transfer in the first cycle after it.
     - Bench resets run: write and read in the first hclk cycle after
       hresetn.
   * - R6
     - After rst_n the block count restarted while the quiet phase kept its
       value, and a phase write while a quiet slot was held let a third slot
       be claimed.
     - serious
     - No block is quiet until the sequencer is enabled. A phase change
       applies at a block start with every quiet slot free. A quiet block
       that finds its slot held is dropped and counted.
     - Bench quiet_phase run: a phase write in each block of a quiet period
       and a drop.
   * - R7
     - A direction that quiet bins never excite grows by 1/lambda an update
       and wraps 34 bits within about 47 quiet blocks.
     - serious
     - P has a stated scaled format and lambda a stated range (m from 3 to
       10). An update whose scaled diagonal would pass the ceiling is applied
       without the 1/lambda factor. A refresh with a pivot that is not
       positive keeps the old W and sets STATUS.pivot.
     - Model run with a zero-power subband at m = 3; Sherman-Morrison unit
       test at the ceiling and with a negative pivot.
   * - R8
     - Below LANES = 8 the lanes have no spare cycles, and data is
       overwritten after about 80 blocks.
     - serious
     - Coefficient prefetch costs no lane cycle. Below 8 lanes the upstream
       paces blocks over 16 S_L cycles and the merge offset grows. A block
       start with no free slot sets STATUS.overflow.
     - Lanes unit test at LANES = 3, 8 and 10; synthesis note of the
       smallest and largest LANES used.
   * - R9
     - W did not start as the factor of the initial P.
     - minor
     - P starts as 1.0 times the identity and both halves of W as its
       factor, 1.0 times the identity.
     - Workload run: the first data blocks against the model.
   * - R10
     - With scan_en held at 1 in the flow's SDC, shift hold through a clock
       gate's test enable is not repaired.
     - minor
     - The flow's SDC leaves scan_en free. Only the sign-off modes hold it.
     - Sign-off shift mode hold slack; scan shift simulation (planned).
   * - R11
     - A write whose request stayed raised while the core was reset was
       performed after the reset.
     - minor
     - Each reset is synchronized into the other domain and clears that
       side of the handshake.
     - Bench resets run: each reset in each cycle of an AHB access. Bench
       reset_edges run: the same at the exact minimum lengths.
   * - R12
     - The top's IR-drop share could not be met with one source point a
       bump.
     - serious
     - The 3% budget is split 0.5% engine and 2.5% top. Bumps are modelled
       as their pad footprint on the M9 straps.
     - Sign-off ir at both levels (planned).
   * - R13
     - The unit estimates summed to 68,000 engine cells, 63.4% in the
       planned outline.
     - minor
     - Lane estimate 35,000, sum 65,000. The outline is set from the first
       synthesis for 62%.
     - First synthesis cell count and the floorplan check's utilization.
   * - R14
     - Interpolated from measured multiplier blocks, about 30% SLVT would
       be needed at 740.7 ps.
     - minor
     - Multipliers are pipelined so that LVT carries the design.
     - SLVT share on the placed and final netlists.
   * - R15
     - With a 45/55 port split the top's output hop (about 330 um) needed
       311 ps of its 333 ps.
     - minor
     - Every engine port is registered at its pin. The engine takes 25% of
       the period and the top 75%. The output bus runs on M6.
     - Engine port budgets in its own sign-off; flat timing of the spine
       hops (planned).
   * - R16
     - The spine carries at least 198 bits, about 230 with configuration,
       status, reset and scan, not 192.
     - minor
     - The plan states about 230 bits.
     - Global-route congestion over the spine (planned).
   * - R17
     - With the ceiling rule applied to the diagonal alone, P = [1, 0.99;
       0.99, 1] fed with x = (1, -1) keeps its diagonal and scales its
       off-diagonal to 1.0103, so P loses positive definiteness and every
       later refresh keeps the old W.
     - serious
     - An update whose scaled diagonal would pass the ceiling omits 1/lambda
       from all 16 words of that subband's P.
     - Model check of the case; Sherman-Morrison unit test at the ceiling.
   * - R18
     - A refresh changes W under an unchanged G. After a fourfold rise in
       interference power the equalizer sees half the level, and the LMS
       can lock to a wrong gain.
     - serious
     - At each commit the G of every committed subband becomes G M with
       M = W_old W_new^-1 (Specification 4.7), so that G W is unchanged.
       The rebase follows the LMS write-back of every block that took the
       old bank bits, and the lanes' prefetch of a rebased subband waits for
       it (Specification 5.4). A rebase unit with its own dividers and
       multipliers finishes 16 subbands in 2,629 cycles, which no prefetch
       waits for at 3 lanes (Specification 5.6).
     - Model check ``kribi_model.py rebase`` (16-QAM, fourfold rise after
       convergence): 33.5% of the decisions after the second commit wrong
       without the rebase, none with it. Rebase unit testbench against the
       model (``kribi_rebase_tb``). The top testbench passes the case
       ``rebase`` (``+test=rebase``) in the four-state simulator. It is not
       yet among the sign-off bench runs.
   * - R19
     - The equalizer starts at the identity and only the decision-directed
       LMS writes it, so a line-of-sight channel with equal-magnitude
       columns is never separated into its streams.
     - serious
     - G_ADDR and G_DATA write any G word through an indirect register
       path, and CTRL.lms_en holds the LMS off until the initial equalizer is
       loaded.
     - Bench gload run.
   * - R20
     - The stream port delays had no clock reference, and the planned clock
       latency makes the readings disagree by about 560 ps.
     - serious
     - Port budgets count from the mean clock arrival at the port
       registers. The interface specification states that the FFT and
       demapper registers are clocked at that arrival, with the window
       measured at sign-off.
     - Sign-off sdc and clocks checks; latency table (planned).
   * - R21
     - The reference model shows that the shifts of the 1/lambda scaling
       round toward minus infinity and wear down a strongly excited
       direction. With one direction near full scale, P stops being
       positive definite at quiet block 45 for m = 8 and block 30 for
       m = 10, and pivot faults start at block 15 for m = 5. Realistic
       interference plus noise shows neither at m = 5 or m = 10.
     - serious
     - Each shift of the scaling rounds to nearest, halves up
       (Specification 4.4, step 8), which removes the bias.
     - Model check ``kribi_model.py ceiling`` at m = 3, 5, 8 and 10 on
       (1, 1, 0, 0) at full scale: P stays definite for 200 quiet blocks,
       where the scaling that rounded down lost it at blocks 45 (m = 8) and
       29 (m = 10). Sherman-Morrison tail testbench (``kribi_sm_tail_tb``)
       on every P word of the case against the model.

3 Operating point at 3 lanes
============================

The first synthesis gave an engine of 99,114 cells at ``LANES`` = 8 against
the 65,000 planned. The lane unit (lanes, coefficient cache and LMS)
synthesized to 37,183 cells at 3 lanes, about 4,060 cells a lane. ``LANES``
was therefore set within its range of 3 to 10 to the value that comes nearest
the planned size, which is 3 and gives an engine of about 79,000 cells. The
block then accepts 0.4 vectors a cycle (Kribi-IRC Specification, section 5.2),
and the throughput target is 400 vectors a thousand cycles. Nothing was added
to the design or cut from its function to reach a size.

The 3-lane operating point was reviewed in the same way, from the
requirements, the specification and the interface description, and gave the
findings L1 to L4 below. The specification changes that followed were
reviewed once more and gave L5. A cover marked *planned* has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - The pacing rule spaced block starts, while the lanes and the merge
       count from bin 1023. A block whose bins 0 to 1022 arrive at once and
       whose bin 1023 follows a 900-cycle hole keeps engine 3's lanes 900
       cycles behind, so the merge reads the previous block's data and sets
       STATUS.late. With a hole of about 910 cycles the merge restarts its
       wait, block 0 is never output and every later block carries the data
       of the one before, with no status bit set.
     - serious
     - The rule spaces successive data blocks' bin 1023 by at least
       BLOCK_CYCLES (2,560 cycles), with in_valid otherwise free. Quiet and
       abandoned blocks are not counted, because they use neither the lanes
       nor the merge. A shortfall sets the sticky STATUS.pace at the input
       framing, and a restarted merge wait sets STATUS.skip. The output
       data are not specified after either until rst_n.
     - Top-level unit bench (``kribi_pace_tb``): spacings of 2,560 and
       2,559 cycles, with and without a quiet block between, expecting
       STATUS.pace and the outputs. Bench pacing run: bins 1023 one cycle
       too close, and holes of 900 to 910 cycles before bin 1023.
   * - L2
     - The model fixed LANES = 8 and a lane hold of 1,000 cycles, and every
       generated case was gapless, so at 3 lanes the workload's second
       block restarts the merge while the model accepts the stimulus.
     - serious
     - The model derives its sizes and the lanes' hold from LANES, starts
       the lanes of a waiting block when they are free, and stops with an
       error on a data block that breaks the pacing rule. The generator
       paces every data block at the highest legal rate.
     - Regenerated cases rerun by ``kribi_model.py check``; the model's
       pacing check; bench workload run measuring 400 vectors a thousand
       cycles or more.
   * - L3
     - A block that waits for the lanes after its 256th vector took MU,
       CTRL.qam and CTRL.lms_en at the lanes' start in the RTL but at the
       256th vector in the model, so a write in the wait made every later
       output of that engine mismatch.
     - serious (verification)
     - The engine latches the three values when it receives a data block's
       256th vector and keeps them with the waiting block. Under the pacing
       rule no commit of W falls inside the wait, so the block's copy of the
       bank bits also matches that point.
     - Engine unit bench (``kribi_engine_pace_tb``): MU written while two
       blocks wait, and the lanes' start, subband writes and last
       write-back against the specification. Bench lane_wait run: a MU
       write in the wait of engines 0 to 2, against the model.
   * - L4
     - The interface gave MERGE_OFFSET as 129, and the specification the
       latency, the lanes' start and the overflow argument at their 8-lane
       values. At 3 lanes out_start follows bin 1023 by 1,665 cycles.
     - minor
     - Each figure is given as a function of LANES with its 3-lane value,
       and the overflow argument is redone for any pacing that keeps the
       rule.
     - Bench check of out_start against blocks.hex in every case run.
   * - L5
     - The skip threshold was given as MERGE_OFFSET - 14 (1,651 cycles).
       At that spacing the second block's end reaches the merge in the
       cycle in which its wait for the first block expires, so the first
       block is read and both are output. A testbench written from the
       documents would expect STATUS.skip and a lost block.
     - minor
     - The merge sets STATUS.skip only for a block end that arrives while
       its wait count is not 0, which is a spacing of MERGE_OFFSET - 15
       (1,650 cycles) or less, and the documents give that figure.
     - Top-level unit bench (``kribi_pace_tb``) at spacings of 1,650 and
       1,651 cycles, expecting STATUS.skip and the output blocks. Bench
       pacing run at spacings of 1,652, 1,651 and 1,650 cycles.


4 Review of the rebase and the rounding
=======================================

The changes for R18 and R21 were reviewed from the requirements, the
specification and the reference model, and gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - The skip threshold of the merge was one cycle off.
     - minor
     - Listed and fixed as L5 above.
     - As L5.
   * - V2
     - With the LMS off and G loaded as the identity, truncated quotients
       of M lower G W by about 1.2e-4 a commit under steady interference,
       12% after 1,000 commits.
     - serious
     - Each quotient of M is rounded to nearest, halves away from zero
       (Specification 4.7).
     - Model check ``kribi_model.py drift``: largest change of G W 0.0069
       over 1,000 commits, against 0.1193 with truncation. Rebase unit
       testbench against the model.
   * - V3
     - The rebase schedule left the first subband's M out of the time to
       the end of the 16 subbands.
     - minor
     - Subband j ends 148 + 155 (j + 1) cycles after the commit, 2,629
       cycles for 16, as measured on the unit (Specification 5.6).
     - Rebase unit testbench: 2,629 cycles with free ports.
   * - V4
     - From 5 lanes on, a commit at the 8th block with the lanes idle lets
       a prefetch wait for the rebase, and the subband ends late.
     - serious above 4 lanes
     - The rebase has one to three ways by ``LANES`` (one at 3 lanes, two at
       4 to 7, three at 8 to 10), each with its own dividers and
       multipliers, and the ports go to the way with the lowest subband
       (Specification 5.6). Reviewed as W1 to W3 below.
     - ``idle_commit`` at 5 lanes fails on release 1.0's RTL (1,588 wrong
       vectors and ``STATUS.late``) and passes after the change, as do all
       cases of ``make bench-lanes`` at 3, 4, 5, 8 and 10 lanes and the
       engine rebase bench at 3 to 10 lanes (``runs/lanes_covers.rst``).
   * - V5
     - A G_DATA write that falls between the rebase's read and write of
       the same word is lost, an outcome the documents did not list.
     - minor
     - The outcome is listed in Specification 5.4 and the interface
       specification, section 5.
     - None: the model refuses G_DATA writes within 8,192 cycles of a
       commit, so no case reaches it.
   * - V6
     - The model and cases of the change were at 8 lanes and broke the
       3-lane pacing rule, and the copy of B had two definitions.
     - serious (verification)
     - The change is carried onto the 3-lane model, the cases are paced
       and regenerated, and the lanes take their copy of B when they start
       a block, as before.
     - ``kribi_model.py check`` and ``pacing`` on the regenerated cases.


5 Review of the rebase ways
===========================

The change that gives the rebase ``REBASE_WAYS`` ways was reviewed from the
requirements, the specification (sections 2.2, 4.7, 5.1 to 5.6, 9.2 and 9.3)
and its RTL, with cycle counts from simulations of one engine built at each
size from 3 to 10 lanes, and gave the findings below. The engine was driven as
engine 0 with the input at its fastest legal pacing and the LMS on, and every
count is taken from the commit at the coefficient memories, two cycles after
the block start at the engine pins. That bench is not in the repository. The
fixes and covers below were made after the review, and every cover has run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - W1
     - At 10 lanes the sequencer is turned off after a quiet block, so the
       8th block after it is a data block, and the previous data block is
       still in the lanes at that commit (its lanes started 28 cycles
       before it). That block's fetches and write-backs take 32 of every
       48 G port cycles, as does the new block from 976 cycles after the
       commit, which leaves the rebase 16. Subband 15's rebase ends 1,705
       cycles after the commit and its prefetch, ready at 1,704, is held
       one cycle. The least margin is 23 cycles at 9 lanes and 208 at 8.
       Section 5.6 takes the commit with the lanes idle as the tightest
       case, gives margins with free ports (338 and 234 cycles at 9 and 10
       lanes) and states that no prefetch waits at any size, on which the
       argument of section 9.2 rests. It also bounds each way's subband at
       155 cycles after its write-back or the way's previous subband,
       where 192 cycles were measured at 10 lanes after a commit at a
       quiet block's start. The lanes absorb the one-cycle hold, and no
       stall was found with ``G_DATA`` requests in the legal window at
       least 30 cycles apart, the least spacing measured through the AHB
       slave. Two requests 17 cycles apart at the engine pins (945 and 962
       cycles after the commit) stall the lanes 109 cycles. Subband 15 is
       then written 117 cycles later than the (j + 1) x ``SUB_CYCLES`` + 30
       of section 9.2, and its write-back ends 66 cycles after
       ``LANE_HOLD``.
     - serious at 10 lanes (no margin)
     - Three ways from 8 lanes, and each port goes to the way with the
       lowest subband (Specification 5.6), which names this case the
       tightest, counts the lanes' share of the G port and gives each
       size's margins. Arbitration alone made two ways worse, as the
       review found, but with three ways it takes the margin at 10 lanes
       from -1 to 143 cycles. The bound of 155 cycles a subband is
       restated as the way's interval plus its waits at the G port.
     - Engine rebase bench (``make rebase-margins``, in CI) at 3 to 10
       lanes with this case, failing on a held prefetch, a negative margin
       or a subband written after (j + 1) x ``SUB_CYCLES`` + 30: least
       margin 143 cycles at 10 lanes, and seen to fail at 10 lanes on the
       two ways of commit 6c0eb50 (margin -1). Top bench case
       ``eighth_commit`` at 3, 4, 5, 8 and 10 lanes (``make bench-lanes``),
       bit-exact with no status bit and no prefetch wait, seen to fail on
       6c0eb50 at 10 lanes.
   * - W2
     - Section 5.6 states that bench runs of the idle-lanes case at 3, 4,
       5, 8 and 10 lanes show no prefetch wait and refers to section 10.4.
       No such run exists. Every run of section 10.4 is built at 3 lanes,
       and the only bench built at other sizes is the rebase unit
       testbench, which has no lanes.
     - minor (verification)
     - The runs are added to section 10.4 and to make.
     - ``make bench-lanes`` runs ``idle_commit``, ``busy_commit``,
       ``eighth_commit`` and ``paced`` at 3, 4, 5, 8 and 10 lanes, and
       ``make rebase-margins`` the engine bench at 3 to 10 lanes. The top
       bench fails any run in which a prefetch waits for the rebase, seen
       on release 1.0's rebase built at 5 lanes.
   * - W3
     - The two-way column of the table in section 5.6 ends an odd subband
       j at 181 + 155 ((j - 1) / 2 + 1) cycles, which is 491 for subband 3
       and 1,421 for subband 15. The RTL ends them at 492 and 1,422, which
       is also the table's own figure for 16 subbands. Only subband 1 (336)
       fits. The same section says that the rebase after a commit at a
       quiet block's start runs up to about 2,600 cycles. At 3 lanes, with
       the previous block in the lanes, it runs 2,820.
     - minor
     - The ends are given by formula for one, two and three ways, as the
       unit measures them after the change to the lowest subband first
       (Specification 5.6), and the rebase after a quiet start is given as
       up to about 2,800 cycles at 3 lanes.
     - Rebase unit testbench: each subband's end against the formula, at
       every size in ``make rebase-margins``, seen to fail on a wrong
       formula.

The cases of the change were also worked without a fault, as listed below.

* A commit at the 8th block with the lanes idle and all 16 subbands pending
  holds at every size, with the least margin given in the table below. The
  lanes' G traffic from their start lowers it below the free-port figures of
  section 5.6 from 8 lanes on (95 cycles against 234 at 10 lanes).
* A commit at a quiet block's start with the previous data block in the
  lanes, with gapless input and below 8 lanes with bins 1023 paced
  ``BLOCK_CYCLES`` apart (by a late block start or by a hole before bin
  1023), leaves at least 1,152 cycles at every size.
* A ``G_DATA`` write to subband 2 (way 0) or 3 (way 1) in each cycle around
  the rebase's read and write of that word, at 3 and 10 lanes, gave the
  rebased written value before the read, the rebased old value from the read
  up to the write and the written value after it, with the rest of the row
  consistent, as section 5.4 states. The rebase has the lowest priority on the
  G port, so it cannot delay a ``G_DATA`` write, and no acknowledge took more
  than 20 cycles.
* In every run above, no rebase read G ahead of an old block's write-back of
  that subband, no new block fetched a subband still held, and no refresh
  burst wrote under a W hold. The refresh never met a hold in these runs,
  because the rebase reads W long before the first refresh.
* The G memory after the rebase is the same at 3, 4, 5, 8 and 10 lanes, and
  the rebase unit testbench passes at 4, 5, 8 and 10 lanes with stalled
  ports, so the two-cycle return and the way steering are exact.
* An engine reset during the rebase at 3 and 10 lanes leaves the ways idle
  and every hold clear, and the next commit gives the same timing as the
  first.
* At 3 lanes the engine gives the same G and W memory commands, lane output
  writes and subband reports in every cycle as release 1.0 in the three
  commit cases and with ``G_DATA`` writes during the rebase, and the rebase
  unit testbench gives the same cycle counts in all four rounds (2,629,
  2,758, 2,735 and 3,002).

The least margins below are in cycles, from the end of a subband's rebase to
the first cycle in which the next block's prefetch of that subband could
start, over the 16 subbands.

=====  ================  =====================  ======================
LANES  8th block, lanes  quiet block start,     8th block, previous
       idle              previous block in the  block in the lanes
                         lanes                  (W1)
=====  ================  =====================  ======================
3      535               2,018                  607
4      658               1,559                  673
5      658               1,619                  645
6      658               1,638                  674
7      544               1,486                  448
8      328               1,338                  208
9      248               1,195                  23
10     95                1,152                  -1
=====  ================  =====================  ======================

The synthesis size and timing of the two ways, the four-state reset check and
the top testbench at sizes other than 3 lanes were not run. At 3 lanes the
top testbench's ``rebase`` run passes.


6 Review of release 1.2, the commit at sm_late
==============================================

Release 1.2 changes the commit of W at a commit point that meets the
engine's held quiet slot (Specification 5.4) and gives the outcome of
``G_DATA`` writes during traffic (Interface Specification 5.2). The change
was reviewed from the requirements, the specification (sections 5.3 to 5.5,
9.1 to 9.3, 10.1 and 10.4), the interface specification (sections 4.3, 5 and
6.2 with the ``sts_sm_late`` port) and the RTL of ``kribi_eng_ctrl`` with
the units it drives or reads: the coefficient unit, the rebase, the
Sherman-Morrison unit, the refresh, the quiet-block sequencer, the register
file and the AHB slave. The cases were worked by reading and then run in the
top testbench at 3 lanes, on the RTL of this release and on the same RTL
with the engine control of release 1.1. Stimulus outside the cases of
Specification 10.1 was made with the project's model and case generator,
and the probes bound into the coefficient unit for these runs count G port
use and commits. Neither is in the repository.

The findings are listed below. B1 and B3 are the two open items of release
1.1 that the release closes, X1 to X5 are the findings of the review of the
plan for this release, and S1 to S3 were found in this review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - At a commit point reached while the quiet slot is held, the engine
       control of release 1.1 committed nothing and disarmed, so no subband
       committed until the 8th block after the next quiet block, where the
       specification of that release had every subband committed by that
       quiet block's start. The model left W unknown after ``sm_late``, so
       no bench run compared those outputs.
     - serious
     - One register, ``commit_wait``, keeps the control armed after
       ``sm_late`` and disables the 8th block's commit point, so the next
       quiet block start at the engine commits every pending subband
       (Specification 5.4). The model gives W bit for bit after
       ``sm_late``.
     - Bench runs ``quiet_phase,sm_late_short`` and
       ``rebase,rebase_swing,rebase_pair,sm_late_lanes``: pass. With the
       engine control of release 1.1 both cases fail in the first output
       block after the deferred commit (10 errors, where the bench stops).
   * - X1
     - Under the partial commit of release 1.1's specification, with blocks
       n+1 to n+7 abandoned short and quiet block n+8 dropped, block n+9 is
       the engine's 8th block and commits subbands 0 to 13 about 6,000
       cycles after the quiet block's last bin (engine 0, one rebase way).
       The quiet block start n+16, about 1,040 cycles later, commits the
       rest while the rebase is at subband 5. The one-bit epoch of the
       coefficient unit then marks block n+9 as old, and it fetches G of
       subbands 5 to 13 before their rebase. With block n+7 whole and n+9
       abandoned, the second commit returns the epoch to block n+7's value,
       its prefetch of subband 15 waits for a rebase that waits for its
       write-back, and the lanes stop until ``rst_n``.
     - serious
     - The partial commit is not kept. A commit point that meets a held
       slot commits nothing, every pending subband commits at the next
       quiet block start, and no other block start commits until then. No
       commit is made while a refresh runs, so one rebase runs at a time
       (Specification 5.4).
     - Cases ``sm_late_short`` and ``sm_late_lanes``, which are the two
       sequences, in the bench runs of B1: pass. A probe on each
       coefficient unit over every case of ``tests/cases`` and the
       review's cases of the table below found no commit of a pending
       subband while a rebase hold was set or a block from before the
       previous commit was still open.
   * - X2
     - A clean ``make signoff`` placed and repaired the top on the ECO
       engine's Liberty views. With views about 15 ps later the gain
       registers moved and the top's setup went from +18.8 to -121.8 ps
       (run L3).
     - serious
     - The top's synthesis reads only its own units, the packages and the
       engine's ports, and the top is placed, clocked and routed on the
       views of release 1.1's engine, written from the rebuilt start. It is
       signed off on the ECO engine's views.
     - The top's ``[frozen]`` check against release 1.1's top. Not run in
       this review. At this commit ``signoff/kribi.toml`` holds no
       ``[frozen]`` table. In run C4 (``make signoff`` on commit b4b385c)
       the top's ``[frozen]`` check passed with no change of logic,
       placement, pins or outline, and the top's final DEF is byte-equal to
       that of run C3.
   * - X3
     - The top closes at +5.7 ps with a frozen netlist, so a change in the
       engine's port arcs from the ECO's routing could fail the top with no
       mend allowed. Moving the west-end region was already tried (run L7,
       global route failed).
     - serious
     - The ECO touches no cell of a port path or of the clock tree beyond
       the change, each pin's setup, hold and clock-to-output in the new
       views is compared with release 1.1's, and the top's ``[frozen]``
       check holds logic, placement, pins and outline, so that a cell may
       be sized in place.
     - ``make pin-arcs`` and flat timing on the ECO engine. Not run in this
       review. In run C4 ``make pin-arcs`` found the largest changes on
       ``cfg_lambda[2]``, the pin whose input buffer the ECO swapped (setup
       -54.3 ps and hold +48.9 ps at SS), ``scan_out[4]`` next
       (clock-to-output +2.1 ps) and every other entry within 1 ps. Flat
       timing of the top on the ECO engine passed in both modes, with
       +5.6 ps of setup at SS and +7.8 ps of hold at FF in mode ``func``.
   * - X4
     - Upsizing a cell on ``cfg_lambda[2]`` to mend the flow's -1.3 ps
       moves it in detailed placement, which the engine's ``[frozen]``
       placement check fails.
     - minor
     - A swap to a faster cell of the same footprint, made by the ECO
       stage. SLVT is 20.3% of cells against 28%.
     - The engine's ``[frozen]`` check, listing no moved cell for it. Not
       run in this review. In run C4 the engine's ``[frozen]`` check passed
       with 0 cells moved: ``input219``, the input buffer of
       ``cfg_lambda[2]``, was resized in place from ``BUFx4_ASAP7_75t_R``
       to ``BUFx4_ASAP7_75t_SL``, and the engine's setup slack is +4.4 ps.
   * - X5
     - A refresh's last W write waits for the lanes' traffic, while the
       model ended every refresh at a fixed count, so under the partial
       commit a commit point one cycle either side of a subband's last
       write changed every later output.
     - minor
     - Under the rule of X1 a commit is made only with no refresh running.
       Where an outcome still depends on when a refresh ends (an 8th block
       that pulses ``sm_late`` or commits, a quiet block that the top drops
       or sends), Specification 5.4 gives the window, and the model refuses
       stimulus inside it, so no case lies there. See S2 for the model's
       window.
     - ``kribi_model.py window``: passes, on the model's own window. Every
       case of ``tests/cases`` rerun by the model with the refused range
       widened to the specification's windows: none refused. At the edge, with the W port
       free, the testbench gave ``sm_late`` for an 8th block 6,860 cycles
       after the engine's last vector and a commit at 6,861, and dropped a
       quiet block starting 6,872 cycles after bin 1023 and sent it at
       6,873, as Specification 5.3 and 5.4 give.
   * - B3
     - Release 1.1 called a ``G_DATA`` write while the lanes run undefined
       input, although the equalizer must be loaded during traffic and the
       interface specification must give the outcome wherever requests
       meet on one resource.
     - serious (interface)
     - Interface Specification 5.2 gives the word that each block uses and
       the word that remains, by the time of the transfer against the
       block's lane start and ``LANE_HOLD``, and the bound of the wait.
       Specification 9.3 no longer lists the write. The model places each
       write by that rule and refuses one that spans a lane start, meets a
       block with the LMS on or changes a subband twice in one block.
     - Bench run ``lane_wait,gdata`` (12 words written back to back in each
       of four paced blocks, LMS off): pass. With a probe on the G port a
       write waited at most 8 cycles at the engine, never took the path
       that goes ahead of a prefetch or write-back, and successive writes
       reached an engine at least 30 cycles apart. The same writes with the
       LMS on waited at most 14 cycles and left the output timing and
       ``STATUS`` unchanged (outputs of written subbands not compared).
   * - S1
     - The case generator does not run on the main line. The merge of the
       ``sm_late`` cases with the ``gdata`` and ``rebase_pair`` changes
       left ``model/gen_cases.py`` with a ``write_case`` header without a
       body (line 1095) and a second call of it in ``main``, so
       ``python3 model/gen_cases.py`` stops with an IndentationError and no
       case can be written. The merge also defines ``CASE_CHECKS`` twice,
       so the ``rebase_pair`` check, which refuses a case whose committed W
       has no off-diagonal word of 2^15 or more, is never called, and it
       takes ``(model)`` where the ``sm_late`` checks take
       ``(model, reads)``.
     - serious (verification)
     - Keep the one ``write_case(name, stim, text, purpose=None,
       checks=None)`` and its one call, join the two ``CASE_CHECKS``
       tables with ``rebase_pair_check(model, reads)``, and compile the
       model's files in CI. The model needs the change, not the RTL.
     - A copy with the three merge fragments removed wrote every case of
       ``tests/cases`` and ``tests/lanes`` as committed, byte for byte,
       except the four lines of ``rebase_pair/info.txt`` that the lost
       check writes. The repaired generator is not committed.
       Fixed in release 1.2: the generator is repaired, and every case of
       ``tests/cases`` and ``tests/lanes`` regenerates from it byte for
       byte. Bench of run C4 passed at both levels.
   * - S2
     - The model takes the quiet slot as released 7,000 cycles after the
       last vector and refuses a decision 6,700 to 7,099 cycles after it,
       at the engine and at the top alike. Specification 5.3 and 5.4 give
       6,521 to 7,091 cycles at the engine (both last refreshes ending in a
       pivot fault in their first row, or the last W write held by the
       lanes) and 6,533 to 7,103 at the top. An 8th block 6,521 to 6,699
       cycles after the last vector, after both faults, commits in the RTL
       where the model expects ``sm_late``, and a quiet block starting
       7,100 to 7,103 cycles after bin 1023, with the last write held, may
       be dropped where the model sends it. The model's comment gives 6,720
       to 7,006 cycles as measured and its README a window of 6,700 to
       7,100 cycles, while Specification 10.1 says that the cases keep out
       of the windows of 5.4.
     - minor (verification)
     - Take the edges from Specification 5.3 and 5.4, one pair for the
       engine and one 12 cycles later for the top, and have the window
       check test both edges of each. The model needs the change.
     - Every case of ``tests/cases`` rerun by the model with the refused
       range widened to 6,521 to 7,103 cycles: none refused, so no case
       lies in the gaps.
       The changed model is not run.
       Fixed in release 1.2: the model's windows are those of
       Specification 5.4, one for the engine and one for the top, and
       ``kribi_model.py window`` tests both edges of each. Bench of run C4
       passed at both levels.
   * - S3
     - Four rows of the table of events after ``sm_late``
       (Specification 5.4) have no case: a quiet block dropped after
       ``sm_late``, ``CTRL.seq_en`` cleared, a ``G_DATA`` write before the
       deferred commit and ``rst_n`` before it. A fault in any of them
       passes every bench run.
     - minor (verification)
     - Add the first three to the generator and to the ``sm_late`` bench
       run, and run ``sm_late_short`` after a case that ends between
       ``sm_late`` and the deferred commit.
     - Cases ``sm_late_drop``, ``sm_late_seq_en``, ``sm_late_gdata`` and
       ``sm_late_reset`` (Specification 10.1), in the bench runs
       ``gaps,sm_late_drop,sm_late_seq_en``,
       ``sm_late_reset,quiet_phase,sm_late_short`` and
       ``lane_wait,gdata,sm_late_gdata`` of both sign-off configurations:
       bench PASS at the top and at the engine, 12 runs each. With the
       engine control of release 1.1 the first three fail in the first
       output block after the deferred commit (10 errors, where the bench
       stops). With the engine control of this release and the wait left
       out of the 8th block's commit point, ``sm_late_seq_en`` and
       ``sm_late_gdata`` fail and ``sm_late_short`` passes.
       ``sm_late_reset`` passes with either engine control: a wait or
       pending bit that survived ``rst_n`` would change no output, because
       both halves of W are reinitialised to the same factor and a rebase
       between them leaves G as it is. A probe on each engine, not in the
       repository, read ``commit_wait``, ``commit_armed`` and all 16
       pending bits set when ``rst_n`` fell after ``sm_late_reset``, and no
       commit of a pending subband at the first quiet block of
       ``quiet_phase``, whose final ``STATUS`` read expects ``sm_late``
       clear. Beyond that the row rests on reading: every register of the
       commit and every pending and bank bit is reset.
       Fixed in release 1.2: the four cases are in the bench runs of both
       levels. Bench of run C4 passed at both levels.

The cases below were worked without a fault. Those that were run used the
top testbench at 3 lanes against the model, with every output and the final
register reads compared.

* A quiet block dropped by the top after ``sm_late``: quiet block 16 of the
  ``sm_late_short`` sequence also finds the slot held, and quiet block 24
  commits all 16 subbands.
* ``CTRL.seq_en`` cleared after ``sm_late``: ten data blocks keep the W of
  reset, while the engine's three-bit block count passes the 8th block
  twice without a commit. The sequencer is then enabled with phase 5, and
  quiet block 21 commits.
* ``QUIET.phase`` moved and the lanes holding a block across the deferred
  commit: case ``sm_late_lanes``, whose commit falls 25 cycles into block
  18's lanes.
* Twelve ``G_DATA`` writes with the lanes idle between ``sm_late`` and the
  deferred commit: each word stands as written and is rebased with the rest
  of its subband at the commit.
* ``rst_n`` between ``sm_late`` and the deferred commit, once during the
  refresh and once after it, followed from reset by ``sm_late_short`` and
  by ``rebase``.
* A quiet block start at an engine whose slot is held, which only the
  engine's own ports can give, by reading: the RTL pulses ``sts_sm_late``,
  keeps waiting and drops or takes the block by the slot at its 256th
  vector, as Specification 5.4 gives. The top never sends such a block,
  because it sees a slot free only after the engine has freed it, and only
  a quiet block that the top sends can take the slot again. The model has
  no such stimulus.
* A commit with no pending subband (a quiet block start after a commit at
  the 8th block) neither turns the epoch nor starts a rebase, so it cannot
  meet a running one.

The runs made for this review are listed below with their results.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - run
     - result
   * - ``signoff run signoff/kribi.toml --only bench``
     - bench PASS, 16 of 16 items, 58 s, 491.2 vectors a thousand cycles
   * - ``signoff run signoff/kribi_engine.toml --only bench``
     - bench PASS, 15 of 15 items, 59 s
   * - ``make bench-lanes``
     - 19 runs at 3, 4, 5, 8 and 10 lanes pass
   * - ``make rebase-margins``
     - pass at 3 to 10 lanes, least margins as in Specification 5.6
   * - ``python3 model/kribi_model.py check tests/cases/*``
     - pass
   * - ``python3 model/kribi_model.py window``
     - pass, on the model's own window (S2)
   * - ``python3 model/gen_cases.py``
     - fails with an IndentationError (S1)
   * - review cases: quiet block dropped after ``sm_late``, ``CTRL.seq_en``
       cleared, ``G_DATA`` before the deferred commit
     - pass, and fail with the engine control of release 1.1
   * - review cases: ``rst_n`` after ``sm_late``, during and after the refresh
     - pass
   * - review cases: slot release at 6,860 and 6,861 cycles (engine) and 6,872
       and 6,873 cycles (top)
     - pass
   * - ``sm_late_short`` and ``sm_late_lanes`` with the engine control of
       release 1.1
     - fail, 10 errors each
   * - commit probe on every case of ``tests/cases`` and the review's cases
     - no commit of a pending subband while a rebase runs
   * - G port probe on ``gdata``, with the LMS off and on
     - no write ahead of the lanes, waits of at most 8 and 14 cycles

The sign-off of the ECO engine and of the top, the equivalence of the ECO
engine, ``make pin-arcs``, the ``[frozen]`` checks, mutants and the
four-state reset check were not run, so the covers of X2 to X4 are open.
The ``sm_late`` sequences were run at 3 lanes only. Run C4, ``make signoff``
from a clean checkout of commit b4b385c (release 1.2), ran them later. Both
levels passed sign-off, mutants included, and the four-state reset check
passed. The project's own equivalence of the ECO engine's final netlist
with the RTL ended INCONCLUSIVE, while sign-off's equivalence against the
synthesis of the current RTL and ``make equiv-engine-synth`` passed. The
results of the other runs are given in the covers of X2 to X4.


7 Review of release 1.3, the area recovery
===========================================

Release 1.3 recovers engine area without a change of function at any size
from 3 to 10 lanes, and implements the 3-lane block again on the smaller
engine. The schemes (the rebase unit of Specification 5.6 and the coefficient
delivery of Specification 2.3) were written into the specification, each in
a commit of its own, and reviewed from those commits against the
specification, interface specification and RTL of release 1.2. The cases
were worked by reading. Where reading left a figure open, it was measured in
a scratch copy of the branches with the engine's rebase bench, a copy of it
that adds ``G_DATA`` writes, and synthesis. The lane and slot RTL had been
written on its branch when the review began, and the rebase RTL was written
while it ran. Neither had been merged, and the RTL of both reached the main
line only with the fixes below.

The findings are listed below. Y1, Y3, B6, B7 and B8 are the rows of the
plan's review that this release closes, and Z1 to Z8 were found in this
review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - Y1, Z2
     - The engine of release 1.2 synthesizes to 133,647 cells at 8 lanes
       (89,995 at 3), over the about 110,000 that one sign-off level fits.
       The two schemes merged gave 104,223 at 8 lanes, since their savings
       do not add.
     - serious
     - One rebase unit with one or two divider pairs in place of one to
       three ways (Specification 5.6). Coefficient slots filled by shifting,
       the refresh's kept half shifted, x staged and moved as a group, and
       clock gates in place of hold multiplexers (Specification 2.3 and
       7.5). Registers of the Sherman-Morrison unit that hold copies or
       decoded forms of other registers removed, with its timing unchanged
       cycle for cycle. The lane's first multiplier stage registers four
       sums of two products in place of eight partial products
       (Specification 2.3).
     - The cells by unit at 3 and 8 lanes on commit e78ffbc
       (Specification 7.1, ``runs/r13_recovery.rst``): 77,516 and 99,984,
       16 cells under the goal at 8 lanes, a count that moves by up to
       about 1,200 cells with changes elsewhere in the RTL.
       Every case of ``tests/cases`` regenerates byte for byte, and both
       sign-off bench runs, ``make bench-lanes``, ``make rebase-margins``,
       ``make unit``, ``make proofs`` and ``make reset-check`` pass on it.
       ``signoff run --early`` on an 8-lane netlist was not run.
   * - Z1
     - At 10 lanes, with ``G_DATA`` writes at the fastest spacing that the
       ports allow during a rebase after a commit at the 8th block with the
       previous block in the lanes, a write goes ahead of the rebase at the
       G port and the row-at-a-time G stage loses its stretch. The least
       margin falls from 124 to -52 cycles and the prefetch of subband 15
       waits 104 cycles, so subbands 14 and 15 of the next block are
       written 792 and 878 cycles after the lane start against the 750 and
       798 of Specification 2.2. Release 1.2 kept +30 under the same writes.
     - serious
     - A ``G_DATA`` write that has waited less than 40 cycles waits for the
       rebase's request as for the lanes'. The urgent rule still bounds the
       write. Interface Specification 5.2 restates the wait (40 + 1 ``clk``
       during a rebase or at other sizes, ``hreadyout`` at most 25
       ``hclk``), and Specification 5.6 gives the case at every size.
     - Case ``gdata`` of ``make rebase-margins`` at 3 to 10 lanes: fails on
       the RTL before the fix (10 lanes: -54 cycles, prefetch held 106
       cycles) and passes after it (10 lanes: 119, nothing held).
   * - Z3
     - The free-port margin of Specification 5.6 was stated as a lower
       bound, but leaves out the next block's own port traffic (483 stated,
       459 measured at 4 lanes with the lanes idle; 320 and 268 at 10).
     - minor
     - The formula is called the free-port figure and the measured table
       is the bound.
     - The table of ``make rebase-margins``.
   * - Z4
     - The margins table was entered after the RTL commit, and interface
       5.2 and specification 7.1 kept release 1.2's figures.
     - minor
     - The table names its run, and both texts are corrected.
     - The specification's table against ``build/rebase_margins.rst``.
   * - Z5
     - Specification 5.6 lost its bound on a subband's end behind a block
       from before the commit. With one pair at 4 lanes the unit's interval
       (129 cycles) exceeds the 120 cycles a subband takes in the lanes.
     - minor
     - The bound is stated again with its one- and two-pair figures and the
       old block's traffic at 4 and 5 lanes.
     - ``make rebase-margins``, block-in-the-lanes column at 4 and 5 lanes.
   * - Z6
     - Specification 2.3 relies on the G slot's refill chain at 10 lanes
       (3 cycles of slack at the issue test) without stating its first step.
     - minor
     - The chain is stated from the hand-back to the first y read.
     - ``make bench-lanes`` at 10 lanes with the LMS on.
   * - Z7
     - The LMS row of the table of Specification 2.3 named two different
       groups.
     - minor
     - Both words are those of the group before.
     - Reading; the schedule check is built on the RTL's meaning.
   * - Z8
     - The lanes add 85 clock gates on small groups to the engine's 25,
       with no argument for the engine's tree, whose skew budget is 60 ps.
     - minor
     - Specification 7.5 states how the tree takes the gated nets and which
       gates go back to hold multiplexers first if a layout misses the
       engine's skew budget.
     - Register arrivals after the tree: 27.5 ps of spread at SS in layout
       I3, and the engine's clock skew 28.8 ps in run C6 (sign-off, against
       31.7 ps in run C4).
   * - B6
     - The top's setup margin (+5.7 ps in run C4) had no shown mechanism,
       with the gain and power units spread along the spine.
     - minor
     - The top's floorplan fences its west and east units at their ends for
       global placement, found by name and connectivity, and the flow
       writes a report of each unit's box and the worst paths between
       units with their mechanism after placement, routing and the final
       stage.
     - The units report of run C6 (``6_final.units.rpt``): every cell of the
       gain, power and AHB units in the west end and 99% of the merge's in
       the east end, 205 and 416 nets across the ends' edges, and the worst
       routed paths inside the gain and power units (+21.6 to +25.9 ps at
       SS, 16 to 19 cells of logic, at most 40 um of wire), then the output
       hops from the west pair to the merge (+79.2 and +81.9 ps, 542 um,
       repeaters). Before the tree the placed top reads -104.0 ps on those
       hops, since its registers then have ideal clocks against the engine
       pins' latency (row ``kribi_place_setup`` of ``signoff/pending``).
   * - B7
     - Release 1.2 changed the frozen engine's RTL in place and rebuilt its
       start from git history, and its own equivalence of the final netlist
       with the RTL was inconclusive.
     - serious (hand-off)
     - The engine is a new implementation from its own RTL, release 1.2 is
       built from its commit as the README says, and a later functional ECO
       is a patch in ``eco/`` applied to a copy, with its own sign-off
       configuration.
     - Run C6, ``make signoff`` from a clean checkout of commit e78ffbc:
       both levels SIGNOFF PASS, and ``make equiv-engine`` proves the
       engine's final netlist EQUIVALENT to the RTL. Release 1.2's build
       from its own commit is not run again in this release (C4 built it).
       The ECO structure was tried with a patch kept out of the repository
       on release 1.2's RTL (run F1): 37 cells added, 29 removed, the
       ECO's equivalence EQUIVALENT and its ``[frozen]`` check failing on the
       29 removed cells until they were listed.
   * - B8
     - The cases at other sizes stood outside ``tests/cases``.
     - minor
     - Moved to ``tests/cases/LN`` with the generator and ``make
       bench-lanes``.
     - ``make bench-lanes`` at 3, 4, 5, 8 and 10 lanes: pass.
   * - Y3
     - The engine's width could not be chosen apart from the top's grid.
     - serious
     - Specification 7.3 gives the rule and the widths that meet it, and
       the top's outline and strap offsets are derived from the engine's
       LEF. The engine keeps the width of release 1.2 (pair centres 349.92
       um apart on the same grid) and shrinks in height.
     - The top's drop in run C6: 1.936% on VDD and 1.884% on VSS against
       its 2.5% share, and 2.232% and 2.131% through both levels against
       3%, with the engine's workload power of 94.80 mW (104.11 mW in C4,
       where the same grid read 1.998%).


8 Checks after release 1.3
==========================

After release 1.3 the benches, proofs and scripts that the release left
open were run again on its RTL and layouts: the pacing unit benches at 3, 4,
5, 8 and 10 lanes, the Sherman-Morrison unit beside release 1.2's in
simulation and commit against commit in the equivalence checker, the
functional-ECO scripts on the release's engine (E2), the top with its engine
pins led before the tree (T4), the cell masters that the layout's repairs
choose, the ``G_DATA`` writes during a rebase with ``hreadyout`` measured at
the top, and the top bench's cases at 6, 7 and 9 lanes (all pass). The RTL of release 1.3 was not changed. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - At 8 and 10 lanes a block that waits for the lanes starts a group
       period after ``BLOCK_CYCLES`` (15 and 12 cycles late against
       Specification 2.2), because the W slot of the next block's subband 0
       fills only after the block's start. The top's input cannot cause the
       wait at those sizes, where the lanes end a block before the next
       completes.
     - serious (8-lane derivative)
     - None in release 1.3, which is built at 3 lanes. The specification or
       the RTL must change before the 8-lane derivative.
     - ``make pace-lanes``: the engine's pacing bench fails at 8 and 10
       lanes and passes at 3, 4 and 5; the top's passes at every size
       (``runs/pace_lanes.rst``).
   * - P2
     - Specification section 1 gave ``BLOCK_CYCLES`` as the shortest
       spacing of the input's data blocks, which is wrong from 8 lanes on,
       where a block's 1,024 bins are longer.
     - minor
     - Section 1 now gives the larger of the two, as section 5.2 does.
     - The top's pacing bench runs each spacing under that least value at
       the least value, at every size.
   * - P3
     - Between commits 5304875 and 6d0ffdc the top bit of a diagonal W word
       became a constant 0. In the older unit that bit sits in a register
       that no reset clears, so after power-up it may show 1 at ``w_data``
       until the subband's first refresh.
     - minor
     - None. The newer unit shows one of the values that the older one
       could show.
     - ``make sm-equiv``: NOT EQUIVALENT at ``w_data[16]`` in frame 9 for
       that pair, two earlier pairs INCONCLUSIVE, two later pairs not run.
       ``make sm-cosim`` against release 1.2: pass in 40 M and 400 M cycles
       with those bits allowed (``runs/sm_equivalence.rst``).
   * - P4
     - The proof of a functional ECO's final netlist against the patched
       RTL found no relation between the registers on release 1.3's
       engine, in four settings.
     - serious (hand-off)
     - ``make eco-equiv`` proves it in two steps, the patched synthesis
       against the patched RTL and the final netlist against that
       synthesis.
     - Trial E2: both steps EQUIVALENT, and C6's frozen netlist against
       the patched synthesis not passed (INCONCLUSIVE)
       (``runs/e2_eco_trial.rst``).
   * - P5
     - ``eco-pin-arcs`` compared Liberty tables entry by entry and failed
       on views written with other breakpoints (F1: a false 16.8 ps).
     - minor
     - ``pin_arcs.py`` reads the second view at the first view's
       breakpoints and keeps every timing group of a pin.
     - E2: 1,092 tables read at other breakpoints, largest change 1.32 ps;
       four bad inputs in ``runs/checks.rst``.
   * - P6
     - ``DONT_USE_CELLS`` is not applied by the repair after placement nor
       by the repair after detailed routing, which size cells to ``*xp*``
       masters: 16,157 engine and 5,085 top instances in C6, ``HB1xp67``
       delay cells among them.
     - minor
     - None in release 1.3. The platform bars those masters to ease
       congestion, and both levels routed without overflow or router DRC
       with them. The layout settings say where the list binds.
     - Cell counts of C6's final DEFs by master.
   * - P7
     - Before the tree the top's placement reads -104.0 ps on the engine
       hops to the merge, since the engines' views carry their tree while
       the top's registers have ideal clocks.
     - minor
     - None. With the engine pins led 200 ps early before the tree (T4)
       the top placed at +0.9 ps but routed to +2.0 ps against C6's +21.7
       ps, since placement repair then sized those hops' repeaters for
       area. The row ``kribi_place_setup`` of ``signoff/pending`` stays.
     - Layout T4 (``runs/t4_top_lead.rst``); CI's placement gate reads the
       listed row.
   * - P8
     - The rebase bench's ``G_DATA`` case checked the timing of the writes
       during a rebase only, with the LMS on, and the ``hreadyout`` figures
       of Interface Specification 5.2 during a rebase were derived.
     - minor
     - Every case of the rebase bench is held to a shadow of the G port,
       the ``G_DATA`` case also runs with the LMS off, and a top bench
       measures ``hreadyout`` during and outside a rebase.
     - ``make rebase-margins``: pass at 3 to 10 lanes; ``make gdata-wait``:
       longest 21 ``hclk`` cycles during a rebase at 3 lanes (20 at 8), the
       document's 21 (``runs/gdata_rebase.rst``).
   * - P9
     - Interface Specification 5.2's table of parts sums to 22.3 cycles
       during a rebase and 19.9 outside, against its stated 21 and 18.
     - minor
     - The table lists the address phase's ``hclk`` cycle and the
       back-to-back wait as 1 cycle (3 with a third synchronizer stage).
       Its parts then sum to 21.3 and 18.9, 21 and 18 in whole cycles, and
       with a third stage to 24.6 and 22.2, which the section states as 24
       and 22.
     - ``make gdata-wait`` at 3 and 8 lanes: at most 21 during a rebase
       and 14 outside at 3 lanes.


9 Review of release 1.4
=======================

Release 1.4 changes the engine's coefficient cache so that a ``G_DATA``
write performed before a block's lane start reaches the block, times the
``scan_en`` network, and corrects the documents in the places where a
reader had to guess or where they did not match the design. The change was
reviewed from Interface Specification 5.2, Specification 2.2, 2.3 and 5.6,
and the RTL of the coefficient cache and the lanes' issue rule, and run in
the top bench, the engine's rebase bench at every size from 3 to 10 lanes
and sign-off. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The lanes prefetch a block's subband 0 (and subband 1 with the lanes
       idle) at ``blk_go``, up to 2P - 10 cycles before the lane start s
       (69 at 3 lanes with the lanes busy), and a ``G_DATA`` write went to
       the memory only. A write performed between that prefetch and s was
       missed by the block, and with the LMS on overwritten by its
       write-back, against the first row of Interface Specification 5.2's
       table.
     - serious
     - The lanes pass the lane start to the coefficient cache. From
       ``blk_go`` to the lane start, a write to a subband that the block
       has begun to fetch is held and copied into the slot at the fill's
       last word, or at once into a complete slot (Specification 2.3). The
       G slots take one clock gate a word.
     - Top bench cases ``gdata_edge`` and ``gdata_edge_lms`` (sign-off's
       bench, 3 and 10 lanes): release 1.3's RTL fails both at 3 lanes
       with 10 errors each. The engine's rebase bench holds every filled
       slot word to the G port's shadow and runs the ``window`` cases at
       every size: release 1.3's RTL fails at every size from 3 to 10
       (``runs/gdata_edge.rst``).
   * - G2
     - A write that had waited 40 cycles can fall inside a prefetch that a
       write-back stretches, and the next write can then reach the port in
       the two cycles after the prefetch's last read, before the first copy
       is placed. The second copy would overwrite the first.
     - minor
     - The next G write waits while a copy is held (``gwr_ready``), with
       its age kept.
     - None: the rebase bench's window cases brought a write to a held copy
       only at 8 lanes, where the port was busy in every such cycle, and
       the RTL without the wait passes every bench.
   * - G3
     - With the LMS on, a write that falls between an earlier block's read
       of the subband and its write-back is lost also for the next block,
       whose lane start can come after the transfer has ended, since a
       block holds the lanes for ``LANE_HOLD``, longer than
       ``BLOCK_CYCLES``. The first row of Interface Specification 5.2's
       table claimed the new word for that block.
     - minor
     - The section says that the first row holds with the LMS on only
       outside an earlier block's third row.
     - By reading. ``gdata_edge_lms`` writes each word again after the next
       block's write-back.
   * - G4
     - No run timed ``scan_en``: every sign-off mode holds it by case
       analysis, and the layout flow leaves it without an input delay.
     - minor
     - ``make scan-en-timing`` times it flat from its port, with its shift
       input delay, to the scan enable of every scan flip-flop and clock
       gate of both levels at SS and FF, and fails on a pin without a path
       or a negative slack (Integration Notes 1.2). Run C7 missed its hold
       at FF by 3.4 ps (``rst_west_n``, 49.8 ps after the port), since the
       layout flow gave the free ``scan_en`` no input delay and so never
       repaired it; the top's layout now gives it the shift mode's minimum
       input delay of 0 once the tree is built.
     - Run C8 (``runs/c8_release.rst``): every scan enable reached, hold
       +20.0 ps at FF.
   * - G5
     - Sign-off's extraction read the engine's input port paths up to 8.2
       ps worse than the layout tool's. The first layout of release 1.4
       ended at -0.6 ps of setup at SS at sign-off (``cfg_g_addr[5]``),
       where the timing ECO stage had read +3.3 ps and swapped nothing.
     - minor
     - The timing ECO stage aims paths from the input ports at 10 ps and
       takes the capturing flip-flop when no cell of the path can go
       faster.
     - Runs C7 and C8: 13 swaps, sign-off's setup at SS +8.0 ps.
   * - G6
     - The mutant check of the top, whose draw moved with the new
       expressions of the coefficient cache, caught 25 of 30 mutants over
       all modules against the 26 it needs. Survivors 1, 10 and 26 change no
       output in any reachable state: a Booth digit for an operand that a
       17-bit W word never gives, a G copy placed one cycle later but three
       or more cycles before the lanes first read the slot, and the
       divider's step count permuted over the same eight steps. Survivor 9
       shows only after a pacing break, where ``STATUS.late`` is free, and
       16 needs a P word of exactly -2^33 + 1.
     - minor
     - None in the design, which is never changed to remove a mutant.
       Three attempts at better tests caught none of the five, and the
       engine's rebase bench catches the G copy survivors at 8 lanes. The
       item stands in ``signoff/pending``, so the top is not signed off.
     - ``runs/mutants.rst`` section 5, with proofs and reasons for each
       survivor.
   * - D1
     - The documents stated the bins of a block, the input buffer's slot
       use, the engines' reset pins and the top's synthesis against the
       design, and left open the ``LAMBDA`` clamp, the latency of status
       and counters, the wait of register accesses, an access in flight at
       ``rst_n``, what stays specified after a pacing break, the delays from
       the ports to the engines, cycle 0 after ``rst_n``, the ``hclk``
       periods and writes to read-only registers.
     - minor
     - Each is given once, where a reader would look (Interface
       Specification 3.1, 4.1 to 4.4, 5.1 to 5.3; Specification 2.2, 4.4,
       5.2, 6, 7.4, 9.3, 10.5; Integration Notes 2.1, 3, 4, 5, 9; tools
       notes 3).
     - Figures read off the RTL and confirmed in simulation at 3 lanes
       with a probe bench that is not in the repository.


10 Checks after release 1.4
===========================

The Interface Specification was checked against the RTL where a host or an
integrator relies on a cycle count, with benches that measure each stated
figure at the ports and the engine pins, and the engines' port protocol was
checked at the top. The RTL is that of release 1.4. The findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D2
     - Interface Specification 4.4, 5.1 and 5.2 said that an access in
       flight when ``hresetn`` is asserted is completed before the reset or
       not performed, and that a ``G_DATA`` write is performed within its
       transfer. The engine performs a ``G_DATA`` write whose access cycle
       has passed even when ``hresetn`` cuts its transfer short, up to 46
       ``clk`` cycles after the access cycle, which can be after the
       release of a reset of the minimum length.
     - minor
     - The documents state it, with the bound in ``clk`` cycles from the
       access cycle (Interface Specification 4.4, 5.1, 5.2, Integration
       Notes). The design meets the requirements, since ``hresetn`` resets
       the slave alone and the next access waits for the write.
     - ``make port-edges``: 40 cut-short writes at engines 0 and 3, with
       the port idle, taken by the lanes and by a rebase, each written
       once, at most 44 and 46 cycles after the access cycle, the release
       first in ten (``runs/port_edges.rst``).
   * - D3
     - Interface Specification 5.1 left a ``QUIET`` or ``CTRL.seq_en``
       write at a block start order free, counted at no port.
     - minor
     - Section 5.3 gives the access cycle against the cycle of bin 0 on
       ``in_*``, and the 5.1 row points there.
     - ``make port-edges``: writes at t and t + 1 against bin 0 at t, at
       3 and 10 lanes.
   * - D4
     - Interface Specification 4.1 gave the two-cycle ERROR response but
       not the wait states before it for an access taken just before the
       slave sees ``rst_n`` fall.
     - minor
     - Section 4.1 states one or two wait states before the response.
     - ``make reg-delays``: 16 short resets about the address phase
       (``runs/reg_delays.rst``, section 5).
   * - V7
     - The figures of Interface Specification 4.1, 4.3 and 5.3 rested on
       a probe bench that was not in the repository.
     - minor
     - Two top benches measure each stated figure and fail on any other:
       ``kribi_port_edges_tb`` (``make port-edges``) and
       ``kribi_reg_delays_tb`` (``make reg-delays``), at 3 and 10 lanes.
       Both run in CI at 3 lanes as unit benches.
     - Every reached figure as stated. Both fail on figures moved by one.
       ``STATUS.pace``, ``skip``, ``overflow`` and ``late`` are reached at
       3 lanes only.
   * - V8
     - Nothing checked the engines' port protocol (Interface
       Specification section 6) at the top. A fault that pulses
       ``sts_sub_done`` in every other cycle, one that holds
       ``sts_g_ack``, and one that doubles ``out_valid`` passed the top
       bench.
     - minor
     - A checker on every engine's ports (``tb/kribi_tb_ports.sv``), run
       by ``make port-check`` on six bench runs and in CI. As an extra
       bench of the sign-off it would place no checker in the flattened
       netlist of the mutant check, so it is not one, and the top's
       survivor 9 stays.
     - ``runs/port_check.rst``: every rule passes on the RTL, and four
       hand faults fail it, three of which the top bench passes.
   * - V9
     - The top's survivor 16 (``P_MIN`` in the compare of the scaled P
       word) needed a P word of exactly -2^33 + 1, which no case reached,
       and Specification 4.5 said that the ceiling rule keeps P positive
       definite. The rounding of one large downdate at the ceiling leaves a
       small negative eigenvalue, from which later updates can walk an
       off-diagonal word to any value.
     - minor
     - Case ``p_floor`` walks the real part of P23 of every subband to
       exactly -2^33 + 1 with the ceiling clear and then set, and makes W
       depend on that unit. It joins the run
       ``gload,saturation,lambda_latch`` at both levels. Specification 4.5
       states the loss of definiteness by rounding.
     - The sign-off's own mutant build of C8 fails survivor 16 on the run
       and passes it without a mutant (``runs/pmin.rst``,
       ``runs/mutants.rst`` section 6).
   * - L6
     - With the lanes idle a refresh's W write burst may start in the cycle
       of a block's ``blk_go``, since the W prefetch asks for the port only
       from the next cycle. The burst then holds the prefetch of subband 0
       and the lane start comes up to 14 cycles later than Specification
       2.2 gave, at every size. Blocks that wait for the lanes keep the
       delay.
     - minor
     - Specification 2.2 and 9.2 and Interface Specification 5.3 state the
       delay and its bound. The RTL was not changed: holding
       ``burst_ok`` low in the ``blk_go`` cycle would remove the delay, at
       the cost of a new layout and sign-off of both levels. The model
       still starts the lanes 24 cycles after a block, so its placing of a
       ``G_DATA`` write against s can be up to 14 cycles early there.
     - ``make lane-late``: every alignment over one period of the bursts
       at 3 to 10 lanes, at most 14 cycles late, never with the lanes
       busy, least merge margin 25 cycles (3 lanes), ``STATUS`` clear and
       output as without the bursts (``runs/lane_late.rst``).
