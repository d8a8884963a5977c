.. ============================================================================
.. reg_delays.rst : register delays and transfer waits at the top
.. ============================================================================

=====================================
Register delays and transfer waits
=====================================

1 Bench
=======

The unit bench ``kribi_reg_delays_tb`` drives the top's AHB-Lite port with
the bus tasks of ``tb/kribi_tb_ahb.sv`` and probes the register file in every
``clk`` cycle. For each event of the delay table of Interface Specification
section 4.3 it records the cycle t in which the event's vector is driven, and
the first cycle from which the register's read value shows the event. Because
section 4.1 returns the value that a register holds in the access cycle, that
cycle is the first access cycle that shows the event. The bench fails on any
figure other than the stated one.

The rows are reached as follows. Data blocks at the pacing limit give
``BLOCKS`` and ``PWR_DATA``, and blocks abandoned at bin 100 give
``STATUS.framing``. ``QUIET`` and ``CTRL`` writes give both edges of
``STATUS.phase_pending``. After a sent quiet block, seven blocks of 64 bins
bring the phase round while the quiet slot is held, so the next quiet block
is dropped and the data block after it meets the held slot at its commit
point. That block stops after the bins of each engine while ``STATUS.sm_late``
is cleared, so that each engine's pulse is measured alone. Quiet blocks along
(1, 1, 1, 1) at 0.75 full scale with m = 3, each sent once the slots are
free, give pivot faults (64 in five quiet blocks). Against the pacing rule,
after a reset each time, a data block 1,700 or 2,300 cycles after the first
starts its lanes late, which sets ``STATUS.pace`` and ``STATUS.late``. A
quiet block and three data blocks with no gap set ``STATUS.skip`` and then
``STATUS.overflow``, engine by engine as for ``sm_late``.

For ``STATUS.late`` the subband offset b is taken at the engine pins as the
first subband of the block whose first ``out_pop`` comes no later than its
``sts_sub_done``. The case is refused unless every earlier subband was
reported at least 4 cycles ahead of its read (section 6).

For six rows the bench places an AHB read at the stated access cycle and one
cycle before it. It predicts the access cycle from the ``hclk`` edge at which
it starts the read and drives the event's vector that many cycles before. It
fails when the read is performed in another cycle, when it returns other than
the register's value in its access cycle, or when it shows the event before
the stated cycle or not from it.

The transfer waits of section 4.1 are measured over a sweep of 2,000 steps,
each a read, a write, a write with a read back to back, or two writes back
to back. The reads go to every register and to unmapped addresses, and the
writes leave the registers as reset. A third of the steps follow the step
before with no idle ``hclk`` cycle. The others come after 1 to 3 idle cycles,
the first of them stretched by 0 to 740 ps to move the step's phase against
``clk``. Every cycle of a transfer is 2.5 ns, and ``clk`` is 740.7 ps. The
phase is binned in 37 bins of 20.0 ps at the first transfer after an idle
cycle, which the transfers that follow it with no idle cycle inherit. The
bench fails unless every class covers all 37 bins. ERROR responses are taken
for every ``hsize`` other than 2, for reads and writes while ``rst_n`` is
low, and with 16 short resets whose address phase comes in the ``hclk``
cycle of the ``rst_n`` fall or up to three cycles later.

The plusarg ``+wrong`` moves every stated figure by one, as does the
predicted access cycle of a placed read. ``+transfers=N`` and
``+late_spacing=N,M`` change the sweep and the two late cases.

2 Runs
======

The runs below were made on commit c105c06, whose RTL is that of main at
2dc2675. Each ``make reg-delays`` run builds and runs the bench at 3 and at
10 lanes, one size after the other, with 4 simulator threads.

===  ====================================================  =======  ==========
run  command                                               exit     wall time
===  ====================================================  =======  ==========
1    ``make reg-delays``                                   0        4.5 s
2    ``make reg-delays REG_DELAYS_ARGS=+wrong``            2        5.3 s
3    ``make reg-delays REG_DELAYS_ARGS="+transfers=40      2        4.3 s
     +late_spacing=1655,2600"``
===  ====================================================  =======  ==========

Run 1 simulated 175,101 ``clk`` cycles at 3 lanes and 160,885 at 10, in 3 s
and 2 s. Both logs end with ``UNIT PASS``.

3 Register delays
=================

The first access cycle that showed each event in run 1 is listed below with
the number of events measured in parentheses. For a pivot fault the event is
the cycle c of the ``sts_pivot`` pulse, and for a write its access cycle P.
Every measured event showed exactly at the stated cycle, so no figure of the
table differs from the RTL.

==================================  ==========  =============  =============
row of section 4.3                  stated      3 lanes        10 lanes
==================================  ==========  =============  =============
``BLOCKS``                          t + 3       t + 3 (25)     t + 3 (25)
``PWR_DATA_s``                      t + 10      t + 10 (15)    t + 10 (15)
``PWR_QUIET_s``, sent and dropped   t + 10      t + 10 (5)     t + 10 (5)
``STATUS.pace``                     t + 4       t + 4 (3)      not reached
``STATUS.skip``                     t + 8       t + 8 (1)      not reached
``STATUS.framing``                  t + 3       t + 3 (3)      t + 3 (3)
``STATUS.quiet_drop``               t + 3       t + 3 (2)      t + 3 (2)
``QUIET_DROPS``                     t + 3       t + 3 (2)      t + 3 (2)
``STATUS.quiet_busy`` rises         t + 12      t + 12 (8)     t + 12 (8)
``STATUS.phase_pending`` falls      t + 2       t + 2 (10)     t + 2 (10)
``STATUS.overflow``, engines 0, 1   t + 12      t + 12 (2)     not reached
``STATUS.overflow``, engines 2, 3   t + 14      t + 14 (2)     not reached
``STATUS.sm_late``, engines 0, 1    t + 12      t + 12 (2)     t + 12 (2)
``STATUS.sm_late``, engines 2, 3    t + 14      t + 14 (2)     t + 14 (2)
``STATUS.late``, b = 448            t + 2108    t + 2108 (1)   not reached
``STATUS.late``, b = 832            t + 2492    t + 2492 (1)   not reached
``STATUS.pivot``                    c + 4       c + 4 (39)     c + 4 (39)
``STATUS.phase_pending`` rises      P + 1       P + 1 (10)     P + 1 (10)
==================================  ==========  =============  =============

The figures for ``STATUS.late`` are t + ``MERGE_OFFSET`` + b - 5 with
``MERGE_OFFSET`` 1,665. At a spacing of 1,700 the first late subband
(engine 0, b = 448) was reported 48 cycles after its read and every earlier
one at least 43 cycles ahead. At 2,300 these were b = 832, 24 and 71. Of the
64 pivot pulses in five quiet periods, 39 came while the bit was clear and
more than 5 cycles after the pulse before, and were measured.

The placed reads of run 1 are listed below, in access cycles after t. Each
was performed in its predicted cycle and returned the register's value in
that cycle, at both sizes.

==============================  ==============  ==================  ========
row                             access cycles   read                shows it
==============================  ==============  ==================  ========
``BLOCKS``                      t + 2, t + 3    0x0, 0x2            no, yes
``PWR_DATA_0``                  t + 9, t + 10   0x29e3bd, 0x2b47d1  no, yes
``STATUS.framing``              t + 2, t + 3    0x000, 0x008        no, yes
``STATUS.phase_pending`` falls  t + 1, t + 2    0x208, 0x008        no, yes
``STATUS.quiet_busy`` rises     t + 11, t + 12  0x008, 0x138        no, yes
``QUIET_DROPS``                 t + 2, t + 3    0x0, 0x2            no, yes
==============================  ==============  ==================  ========

4 Transfer waits
================

The wait states of run 1 at 3 lanes are listed below, in ``hclk`` cycles
with ``hreadyout`` low, by class. At 10 lanes the figures are the same except
that the writes after idle cycles split 379 and 668.

=============================  =====  ======  ===  ===  ===  =======  ======
transfer                       count  phase   4    5    6    longest  stated
                                      bins                            at most
=============================  =====  ======  ===  ===  ===  =======  ======
read, after idle cycles        333    37/37   108  225  0    5        5
write, after idle cycles       1,047  37/37   381  666  0    5        5
read or write, no idle cycle   703    37/37   394  309  0    5        5
read, back to back             507    37/37   0    287  220  6        6
write, back to back            474    37/37   0    246  228  6        6
=============================  =====  ======  ===  ===  ===  =======  ======

No transfer waited fewer than 4 cycles. The longest waits equal the stated
figures of section 4.1 with two-stage synchronizers, 5 for a transfer on its
own and 6 back to back, and a transfer that follows the one before with no
idle cycle, but not beside its data phase, waits at most 5.

5 ERROR responses
=================

Every access below ended with the two-cycle ERROR response and performed
nothing, at both sizes. The wait states count every cycle with ``hreadyout``
low, so 1 is the two-cycle response alone, and the number of accesses with
each figure is given in parentheses.

================================================  =====  ===========
address phase                                     count  wait states
================================================  =====  ===========
``hsize`` 0, 1 and 3 to 7, reads and writes       14     1
in the ``hclk`` cycle in which ``rst_n`` falls    5      3 (4), 2 (1)
in the cycle after it                             4      2
two or three cycles after it                      8      1
later while ``rst_n`` is low                      15     1
after the release, before the slave has seen it   1      1
================================================  =====  ===========

The first read that ended with OKAY after the release of ``rst_n`` ended 8
``hclk`` cycles after it at 3 lanes and 7 at 10.

An access whose address phase comes before the slave's synchronizer has
seen the ``rst_n`` fall waits one or two cycles as an OKAY access before its
ERROR response, so ``hreadyout`` stays low for 2 or 3 cycles with ``hresp``
high only in the last. Interface Specification section 4.1 gives the
two-cycle response for every access whose address phase comes while
``rst_n`` is low, and does not say whether wait states may come before it.
AHB-Lite allows them, and the total stays within the 5 cycles of section
4.1. The bench therefore holds these accesses to ERROR, no access performed
and the 5-cycle bound, and the 1-cycle figure to all the others. This was a
gap in the specification rather than a mismatch. Section 4.1 was then given
a sentence on these wait states.

6 Failing input
===============

Run 2 moved every stated figure by one. It failed at both sizes, with 200
failures at 3 lanes and 190 at 10. Every event of section 3 failed, every
placed read failed its cycle, half of them their value and the event they
showed, and both wait limits failed, as did the outcome and access checks of
every ERROR response and the wait check of each one after the slave had seen
the reset. Some lines from the 3-lane log are shown below.

.. code-block:: text

   FAIL: BLOCKS shows the event of cycle 77617 at t + 3, stated t + 4
   FAIL: read of 0x01c performed in cycle 77619, placed in cycle 77620
   FAIL: STATUS.sm_late, engine 2 shows the event of cycle 95735 at t + 14, stated t + 15
   FAIL: STATUS.late shows the event of cycle 157479 at t + 2108, stated t + 2107 (b = 448)
   FAIL: hreadyout low for 5 hclk cycles, stated at most 4
   FAIL: hreadyout low for 6 hclk cycles back to back, stated at most 5
   FAIL: read with hsize 0: outcome 1, stated 0

Run 3 gave the sweep 40 steps and the late cases spacings of 1,655 and 2,600
cycles. Each sweep class then covered 5 to 29 of the 37 phase bins and
failed. At 1,655 four subbands before b = 448 were reported only 2 or 3
cycles ahead of their reads, and the case was refused. At 2,600, which keeps
the pacing rule, ``STATUS.pace`` and ``STATUS.late`` did not show and the
row was not reached.

.. code-block:: text

   FAIL: late case 0: subbands before b = 448 reported under 4 cycles before their reads: b = 384 by 3,
         b = 400 by 3, b = 416 by 2, b = 432 by 2
   FAIL: STATUS.late shows the event of cycle 83502 at t + 2044, stated t + 2108 (b = 448)
   FAIL: STATUS.pace did not show the event of cycle 90748 within 64 cycles
   FAIL: late case 1: STATUS.late not set, first late subband at the pins not found
   FAIL: wait states of read, back to back measured at 5 of 37 phases of 20 ps

The refused case also shows where the late check lies. At 1,655 the subband
at b = 384 was reported 3 cycles before its first ``out_pop`` at the engine
pins, and ``STATUS.late`` showed at t + 2044, which is t + ``MERGE_OFFSET`` +
384 - 5. The merge thus took as late a subband whose report came 3 cycles
ahead at the pins. By the RTL, which registers the report twice on its way
to the merge and the pop twice or three times on its way to the pin, a
report must lead by at least 4 cycles. Interface Specification section 4.3
leaves that margin unstated, which matters only within 3 cycles of the
boundary, and the stated figure held for the subband that the merge took.

7 Not measured
==============

At 10 lanes ``BLOCK_CYCLES`` is 768, under the 1,024 cycles of a block, so no
input breaks the pacing rule. ``STATUS.pace``, ``skip``, ``overflow`` and
``late`` therefore cannot be reached (Specification section 9.2). The 3-lane
stimulus for them also ran at 10 lanes, and each bit stayed clear.

``STATUS.late`` is reached only against the pacing rule, where Interface
Specification section 3.1 leaves it free. Its two cases therefore compare
the RTL with the table and do not check a specified result. ``overflow`` and
``sm_late`` were measured once for each engine and ``skip`` once. The bench
did not run the third-stage figures of section 4.1, ``hclk`` periods over
2.5 ns within a transfer, ``G_DATA`` writes (``make gdata-wait``),
``hresetn``, or an access already accepted when ``rst_n`` falls.
