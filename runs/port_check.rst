.. ============================================================================
.. port_check.rst : engine port protocol check on the RTL and on bad input
.. ============================================================================

============================
Engine port protocol check
============================

1 Checker
=========

``tb/kribi_tb_ports.sv`` holds a checker that a ``bind`` places in every
``kribi_engine``, so that ``u_engine0`` to ``u_engine3`` each get their own. It
reads only the ports of the Kribi-IRC Interface Specification, section 6.1, and
no internal signal, so it reads the same on any view of the engine that
keeps the engine as a module. The locked testbench drives the design from its
cases as in its own runs. ``make port-check`` runs six of them in the
simulator (``sim4`` of ``tools/sim.mk``) without the probe of
``tb/kribi_tb_probe.sv``, with the build held to 4 threads, and CI runs the
target. Section 6 gives why the checker is not an extra bench of the
sign-off.

The checker starts once ``rst_n`` has been low for 16 cycles at the engine pin,
and it clears its state in every cycle with ``rst_n`` low. From a random start
the engine's reset register held 0 for a few cycles in a run of the sign-off's
simulator before the top's reset reached it, which armed a first version too
early. A failure prints ``$error`` with the instance, the rule and the cycle,
16 cycles after the cycle in which it occurs, and is dropped if ``rst_n`` falls
in between, because the top enters reset a register ahead of the engine
(Kribi-IRC Specification, section 6). No failure was dropped in any run of
this record.

No rule depends on ``LANES``. Where a figure does, the checker takes its
extreme over 3 to 10 lanes: ``SUB_CYCLES`` of 48 (10 lanes) and
``BLOCK_CYCLES`` of 2,560 (3 lanes). Engine 3 receives bin 1023 as its 256th
vector, so its checker sees a data block that breaks the pacing rule, exactly
at 3 lanes and conservatively at other sizes, and rule R6 then stops at all four
engines until the next reset. The windows of 8 cycles between a block start at
the pins and its status pulse follow from the Interface Specification,
sections 4.3 and 5.3, where a start reaches the pins 6 or 8 cycles after bin
16e is driven and its status bit shows 12 or 14 cycles after.

2 Rules
=======

The rules are listed below with the sections that state them. R rules are on
the engine's outputs and T rules on what the top drives. A block start is a
cycle with ``in_valid`` and ``in_start`` high, and a block is complete at its
256th valid vector. Sections are those of the Kribi-IRC Interface
Specification (IS) and the Kribi-IRC Specification (S).

.. list-table::
   :header-rows: 1
   :widths: 8 70 22

   * - rule
     - check
     - stated in
   * - R1
     - ``sts_g_ack``, ``sts_sub_done``, ``sts_overflow``, ``sts_pivot`` and
       ``sts_sm_late`` are never high in two cycles running
     - IS 6.1, 6.2
   * - R2
     - ``out_valid`` is high exactly 4 cycles after each ``out_pop`` and in no
       other cycle
     - IS 6.1, 6.2
   * - R3
     - ``sts_g_ack`` comes only with ``cfg_g_wr`` high, once for each request
     - IS 6.1, 6.2
   * - R4
     - ``sts_g_ack`` comes at most 64 cycles after the later of the request and
       the end of the memory initialisation, 256 cycles after the release
     - IS 4.3, 6.2
   * - R5
     - ``sts_sub_done`` pulses number at most 16 for each complete data block
       since the reset (an abandoned block and a quiet block count none), and
       the k-th of a block comes no sooner than 24 + 48 k cycles after its
       256th vector (lane start 3 + 21 cycles, at least 48 cycles a subband)
     - IS 6.1, 6.2; S 2.2, 5.2
   * - R6
     - the first pop of the n-th run of 16 comes with at least n
       ``sts_sub_done`` pulses since the reset, until a pacing break
     - IS 3.1, 6.2; S 2.4
   * - R7
     - ``sts_quiet_busy`` rises within 8 cycles of a quiet block start and
       falls no sooner than 6,144 cycles (256 updates) after that block's 256th
       vector
     - IS 6.1, 6.2; S 5.3
   * - R8
     - ``sts_pivot`` comes with ``sts_quiet_busy`` high in that cycle or one of
       the four before
     - IS 6.1, 6.2; S 5.3
   * - R9
     - ``sts_sm_late`` comes 1 to 8 cycles after the 8th block start that
       follows a quiet block start, with ``sts_quiet_busy`` high within 8
       cycles
     - IS 4.3, 5.1; S 5.4
   * - R10
     - ``sts_overflow`` comes 1 to 8 cycles after a block start, with
       ``sts_quiet_busy`` high within 8 cycles
     - IS 5.1, 6.1; S 2.2
   * - R11
     - no control pin is unknown out of reset (four-state runs only)
     - added
   * - T1
     - ``cfg_g_wr`` stays high with fixed ``cfg_g_addr`` and ``cfg_g_data``
       until ``sts_g_ack``, and is low in the cycle after it
     - IS 6.1, 6.2
   * - T2
     - no quiet block starts while ``sts_quiet_busy`` is high
     - IS 6.2; S 5.4, 5.5
   * - T3
     - after a complete block the next vector carries ``in_start``, and only a
       data block is abandoned
     - IS 3.1, 6.2
   * - T4
     - ``out_pop`` comes in runs of exactly 16 cycles
     - IS 3.2; S 2.4
   * - T5
     - ``cfg_lambda`` stays within 3 to 10, and no ``cfg_`` field changes twice
       within 8 cycles (quasi-static, one register access at a time)
     - IS 4.1, 4.2, 6.1, 6.2

3 Runs
======

The checker has the runs listed below, each with what it brings to the
rules and its times. The sign-off time is that of the run in the sign-off's
coverage check (its simulator with coverage counters), and the simulator time
is that of ``make port-check``, build included. Four runs are entries of the
design's bench as they stand. ``lane_wait,gdata,sm_late_gdata`` is that entry
before the two ``gdata_edge`` cases joined it, and ``ceiling_pivot`` is the
first case of ``ceiling_pivot,definiteness``, whose second case alone takes
about 20 s in the sign-off's simulator.

==================================  ==============================================  ========  =========
run (``+test=``)                    brings                                          sign-off  simulator
==================================  ==============================================  ========  =========
gaps,sm_late_drop,sm_late_seq_en    framing errors, ``sm_late``, a dropped quiet    4.7 s     2 s
                                    block, the sequencer switched off
lane_wait,gdata,sm_late_gdata       G writes in traffic and after ``sm_late``, a    5.4 s     2 s
                                    block waiting for the lanes
ceiling_pivot                       the bench's one pivot fault, five quiet blocks  6.6 s     3 s
random_start                        the design from a random state                  0.4 s     1 s
reset_edges                         each reset in every cycle of a G write, a G     9.7 s     3 s
                                    write held by the memory initialisation
pacing                              five pacing breaks, with and without skip       4.7 s     2 s
all                                                                                 31.5 s    12.9 s
==================================  ==============================================  ========  =========

The events that the rules saw, summed over the four engines, are listed below
(``make port-check PORT_CHECK_ARGS=+port_counts``). Pops after a pacing break
are those that R6 leaves unchecked. No run pulses ``sts_overflow``.

================================  ======  ======  ======  =========  ========  ====  =========  ========  ====  =====  =======  ======
run                               resets  data    quiet   abandoned  sub_done  pop   unchecked  G         acks  pivot  sm_late  pacing
                                          blocks  blocks                       runs  pop runs   requests                        breaks
================================  ======  ======  ======  =========  ========  ====  =========  ========  ====  =====  =======  ======
gaps,sm_late_drop,sm_late_seq_en  12      44      16      162        704       704   0          0         0     0      8        0
lane_wait,gdata,sm_late_gdata     12      52      8       48         832       832   0          72        72    0      4        0
ceiling_pivot                     4       4       20      28         64        64    0          0         0     1      0        0
random_start                      4       4       0       0          64        64    0          0         0     0      0        0
reset_edges                       492     64      4       0          960       960   0          96        92    0      0        0
pacing                            24      64      0       0          1,008     960   516        0         0     0      0        5
================================  ======  ======  ======  =========  ========  ====  =========  ========  ====  =====  =======  ======

The four G writes of ``reset_edges`` without an acknowledgement were cut by
``rst_n`` at the engine pin, which clears the request before the top lowers it.

4 Results on the RTL
====================

The RTL, unchanged from commit 3553c60, passes every rule in every run of the
checker of commit 76b135a. The sign-off runs were made with the commands
below, each with its own output folder.

::

   signoff run signoff/kribi.toml --only design,bench --out build/signoff-ports -v
   signoff run signoff/kribi.toml --only coverage -j 2 --out build/signoff-ports-cov -v

Their results and those of the simulator runs are listed below.

==========================================  =============================================
run                                         result
==========================================  =============================================
sign-off, design and bench                  design 14 of 14 and bench 16 of 16 items,
                                            the 12 runs of design.json in 67 s, without
                                            the extra bench
sign-off, coverage                          PASS in 225 s, with the extra bench built
                                            with the checker and its six runs ending
                                            with BENCH PASS and no error, lines 99.202%
                                            and branches 98.536%
``make port-check``                         6 of 6 pass, 12.9 s
design.json's 12 runs with the checker      12 of 12 pass, 33 s
L4 and L10 cases with the checker           9 of 9 pass at 4 and 10 lanes
==========================================  =============================================

These sign-off runs were made at commit 76b135a, with the checker as an
extra bench (section 7). The sign-off's bench check runs only the bench of
design.json, so ``--only bench`` gives no verdict on this checker, while its
coverage check built the extra bench from the RTL with the checker in every
engine. The sign-off's simulator stops at the first ``$error``, and the
team's simulator exits 1 at the end of the run.

5 Results on bad input
======================

Each fault below was made by hand in a scratch copy of ``rtl/`` outside the
repository, and the runs were pointed at it by ``SIM4_SOURCES``. The first is
the mutant of ``rtl/kribi_outbuf.sv`` line 143 in which bit 0 of
``done_pending + 2'(done_now)`` is stuck at 1. ``done_pending`` then never
settles at 0, so ``sts_sub_done`` pulses every other cycle from the reset on.
The others change one port behaviour each. The table gives the runs of
``make port-check`` that fail with the checker and with the locked bench
alone, the workload run both ways, and the first rule that fails.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - fault
     - port-check
     - bench alone
     - workload, checker
     - workload alone
     - first rule
   * - ``kribi_outbuf.sv:143``, bit 0 of ``done_pending + 2'(done_now)``
       stuck at 1
     - 6 of 6
     - 0 of 6
     - FAIL
     - PASS
     - R5
   * - ``kribi_engine.sv:289``, ``sts_g_ack`` held until the request falls
       (``| g_done``)
     - 2 of 6
     - 0 of 6
     - PASS
     - PASS
     - R1, R3
   * - ``kribi_eng_ctrl.sv:237``, ``quiet_held`` in ``quiet_busy`` stuck at 0
     - 4 of 6
     - 3 of 6
     - FAIL
     - PASS
     - R7, R9
   * - ``kribi_engine.sv:288``, ``out_valid`` also from ``out_pop_q``
     - 6 of 6
     - 0 of 6
     - FAIL
     - PASS
     - R2

The first failure of the ``kribi_outbuf.sv`` mutant in the workload run reads
as below. The same run in the sign-off's simulator, built from a scratch copy
of the RTL, stops there as well.

::

   ERROR: tb/kribi_tb_ports.sv:95: kribi_tb.dut.u_engine0.u_ports: R5 sts_sub_done
   pulse 1, 0 allowed by the completed data blocks, cycle 118 (3 after the rst_n
   release, 87.032 ns)

The acknowledgement fault passes the runs without G writes, and the quiet slot
fault those without quiet blocks (``random_start`` and ``pacing``). The
locked bench caught the quiet slot fault only through its reads of
``STATUS`` and ``QUIET_DROPS`` in three runs, and none of the other three
faults.

6 Not checked
=============

No run pulses ``sts_overflow``, which needs a held quiet slot and input
against the pacing rule, so R10 was only seen never to fire. The checker reads
no data (``in_data``, ``out_data``, ``cfg_g_data`` outside a request), which
the top bench compares, and not the scan ports. R5, R7 and R4 use bounds that
hold at every size (48 cycles a subband, 6,144 cycles of updates against the
6,521 of the Kribi-IRC Specification, section 5.3), so a fault that moves a
pulse by less escapes them, and R6 is off from a pacing break to the next
reset. The 8-cycle spacing of T5 is the checker's own figure, well under the
spacing of two register accesses through the handshake. The sign-off's mutant
check was not run with the extra bench (section 7).

7 Sign-off's mutant build
=========================

The checker was first entered as an ``[[extra_bench]]`` of the top in
``signoff/kribi.toml`` at commit 76b135a, to catch the top's mutant of
``kribi_outbuf.sv`` line 143 (survivor 9 of the draw over all modules). A
sources run of the top (``--only lock,design,bench,coverage,mutants``, own
output folder) showed that this cannot work. The sign-off builds each
mutant from one flattened netlist of ``kribi`` (``mutants/mutated.v``), which
holds no ``kribi_engine`` module and no engine port names, so the ``bind``
places no checker there. Its extra bench, built by that run, was run by hand
with the mutant on::

   bench1/obj/bench +test=pacing +period_ns=0.7407 +signoff_mutant=9 +port_counts

It ended with BENCH PASS and printed no ``port counts`` line, so no checker
was built into it. The run was stopped there, and the entry was taken out of
the configuration, since it would only add time to the coverage and mutant
checks. The top's survivor 9 therefore stays uncaught by the sign-off, and
the checker stands as a project check (``make port-check``).
