.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

================
Kribi-IRC runs
================

1 Runs
======

Each row below is one layout run of one level at the slow corner (SS, 5% OCV,
22 ps setup uncertainty, ideal clocks before the tree). Slacks are in ps, area
is placed cell and macro area in um2, and overflow is the global placement's
final overflow. A record of each run that decided something follows the
table. Runs were made with 8 threads and seed 1.

===  ============  ================  ========  ======  =======  ========  ===  ========  =======  =====
run  level         stage reached     RTL       WNS     TNS      hold WNS  DRC  overflow  area     util
===  ============  ================  ========  ======  =======  ========  ===  ========  =======  =====
P1   kribi_engine  placed, repaired  96fdcff   +13.6   0        +7.8      --   0.099     22,869   66.8%
P2   kribi         placed, repaired  96fdcff   -642.7  -30,762  +6.6      --   0.098     142,026  88%
P3   kribi         placed, repaired  a1dc845+  -27.3   -85.7    +2.6      --   --        142,785  88%
P4   kribi_engine  placed, repaired  b944fc1   -0.6    -0.6     +5.2      --   0.099     22,140   68.0%
P5   kribi         placed, repaired  b944fc1   +17.6   0        +1.9      --   0.098     136,005  88.2%
R1   kribi_engine  routed, GDS       7ba81b0   -0.2    -0.2     -9.3      0    (1)       --       68%
P6   kribi         placed, repaired  eac7212   +13.5   0        +3.4      --   0.099     136,017  88.3%
R2   kribi_engine  routed, GDS       081d51e   +3.0    0        -22.0     0    0.100     21,841   67.1%
P7   kribi         placed, repaired  081d51e   +14.5   0        +2.9      --   --        135,758  88.0%
R3   kribi         global route      7ba81b0   +10.0   0        +15.0     --   (2)       135,654  88.0%
R4   kribi_engine  routed, GDS       7ba81b0   +0.4    0        -4.7      0    0.100     22,498   69%
R4   kribi         routed, GDS       7ba81b0   -76.5   -8,107   +10.3     0    0.100     136,034  88%
R5   kribi         routed, GDS       7ba81b0   +5.7    0        +8.9      0    0.100     136,034  88%
R6   kribi_engine  routed, GDS       7ba81b0   +0.3    0        -10.0     0    0.100     22,498   69%
R6   kribi         routed, GDS       7ba81b0   +33.9   0        +3.8      0    0.100     135,733  88%
R7   kribi         routed, GDS       7ba81b0   +26.9   0        +6.1      0    0.100     --       88%
R9   kribi         routed, GDS       7ba81b0   +6.1    0        +10.3     0    0.100     --       88%
R10  kribi         routed, GDS       7ba81b0   +7.4    0        +10.7     0    0.100     135,954  88%
R11  kribi         routed, GDS       7ba81b0   +5.9    0        +10.1     0    0.100     --       88%
R12  kribi         routed, GDS       7ba81b0   +26.9   0        +10.3     0    0.100     --       88%
R13  kribi         routed, GDS       7ba81b0   +20.3   0        +10.4     0    0.100     --       88%
R14  kribi         routed, GDS       7ba81b0   +1.3    0        +10.0     0    0.100     --       88%
R20  kribi_engine  routed, GDS       a56b267   -13.7   --       +11.4     0    --        --       70%
R21  kribi_engine  routed, GDS       ba55902   +4.2    0        +12.2     0    --        21,669   70%
R25  kribi_engine  routed, GDS       3c08543   +2.6    0        +3.4      0    --        --       --
R22  kribi         clock tree        10c43f7   -150.7  -11,793  -343.1    --   --        --       --
R23  kribi         clock tree        04666ab   --      --       --        --   --        --       --
R24  kribi         routed, GDS       318dc88   +12.8   0        +10.5     0    --        --       --
R26  kribi         routed, GDS       f2c0269   -27.7   -76.9    +10.4     0    --        --       --
R27  kribi         routed, GDS       f7436b6   +18.8   0        +13.2     0    --        --       --
R28  kribi         routed, GDS       f7436b6   +5.8    0        +10.8     0    --        --       --
L1   kribi_engine  routed, GDS       85560b5   +3.5    0        +1.2      0    --        --       --
L1   kribi         routed, GDS       85560b5   +3.9    0        +10.2     0    0.099     --       --
L2   kribi         routed, GDS       85560b5   +8.6    0        +9.9      0    --        --       --
L3   kribi_engine  routed, GDS       6414705   +0.8    0        +3.7      0    --        --       --
L3   kribi         routed, GDS       6414705   -121.8  -5,669   +9.0      0    0.099     --       --
L4   kribi         routed, GDS       6414705   -132.8  -6,061   --        --   --        --       --
L6   kribi         routed, GDS       6414705   -80.5   -4,499   --        --   --        --       --
L7   kribi         global route      6414705   --      --       --        --   --        --       --
L5   kribi         routed, GDS       6414705   +3.7    0        +11.6     0    0.099     --       --
E1   kribi_engine  ECO, routed, GDS  b7239ce   +2.8    0        +12.8     0    --        15,049   69.9%
E1   kribi         routed, GDS       (1.1)     +3.7    0        +11.6     0    0.099     --       --
C4   kribi_engine  ECO, routed, GDS  b4b385c   +2.8    0        +12.8     0    --        15,049   69.9%
C4   kribi         routed, GDS       b4b385c   +3.7    0        +11.6     0    0.099     --       --
F1   kribi_engine  ECO, routed, GDS  1206e79   +3.2    0        +7.0      0    0.099     21,416   69%
T1   kribi         routed, GDS       1206e79   +22.0   0        +1.4      0    0.098     --       --
T2   kribi         routed, GDS       1206e79   +20.2   0        +13.0     0    0.098     --       --
I1   kribi_engine  routed, GDS       5a0dde8   +3.7    0        +13.1     0    --        --       --
I2   kribi_engine  placed            +5a0dde8  +19.9   0        +5.7      --   --        19,554   67%
I3   kribi_engine  routed, GDS       dfc4b64   +2.3    0        +13.2     0    0.100     20,343   71%
T3   kribi         routed, GDS       dfc4b64   +20.0   0        +12.2     0    0.097     120,485  88%
C6   kribi_engine  routed, GDS       e78ffbc   +3.1    0        +12.0     0    0.099     20,379   71%
C6   kribi         routed, GDS       e78ffbc   +25.2   0        +12.7     0    0.098     120,418  88%
T4   kribi         routed, GDS       e78ffbc   +2.0    0        +12.9     0    0.099     120,490  88%
G1   kribi_engine  routed, GDS       76b0592   +3.7    0        +12.5     0    --        --       --
G1   kribi         routed, GDS       76b0592   +20.4   0        +11.8     0    --        --       --
G2   kribi_engine  routed, GDS       19b9014   -0.6    -0.6     +12.2     0    --        --       --
G2   kribi         routed, GDS       19b9014   +21.4   0        +10.8     0    --        --       --
G3   kribi_engine  routed, GDS       19b9014   +8.0    0        +12.2     0    --        20,456   71.7%
C7   kribi_engine  routed, GDS       b4779bb   +8.0    0        +12.2     0    --        20,456   71.7%
C7   kribi         routed, GDS       b4779bb   +17.8   0        +12.3     0    --        120,338  87.6%
T5   kribi         routed, GDS       b4779bb   +16.2   0        +12.6     0    --        --       --
C8   kribi_engine  routed, GDS       43409c6   +8.0    0        +12.2     0    --        20,456   71.7%
C8   kribi         routed, GDS       43409c6   +16.2   0        +12.6     0    --        120,339  87.6%
C9   kribi_engine  routed, GDS       1a675ac   +8.0    0        +12.2     0    --        20,456   71.7%
C9   kribi         routed, GDS       1a675ac   +16.2   0        +12.6     0    --        120,339  87.6%
===  ============  ================  ========  ======  =======  ========  ===  ========  =======  =====

The RTL column names the commit whose RTL was placed. Run P3 was made from the
top's pipelining change before it was committed as a1dc845 (marked +). R1's
slacks are the flow's, on extracted wires, worst over SS and FF; its overflow
(1) is 298 global-route edges over the router's reduced capacity by 301
tracks, with no edge short of real tracks. P6 is the top placed by CI trial 4
(``runs/ci_trials.rst``) on the views of the routed engine. R3's slacks are
those after the tree; its global route failed with 1,639 nets across a
boundary of 520 tracks (2). The R runs from R3 on change only
scripts; their RTL is unchanged since 7ba81b0. R6 is at commit 283374e,
R10 at a8f7619, R11 at 648de44. R7 and R9 were tries on the way to R10
(trunk stages of 200 um, then SLVT trunk buffers), R8 added only the routed
hold margin, and R12 (M7 straps every 1.44 um) and R13 (the top's tree held to
30 ps of skew) and R14 (M7 every 1.44 um, M8 and M9 every 6.4 um) were tries
after R11 that were not kept. R26 to R28 are at 3 lanes on the R25 engine;
R26's slacks are the routed flow's, R27's and R28's the static timer's per
corner, and R28 (the top's registers aimed at 216 ps, its tree held to
40 ps) was not kept. The sign-off
runs are listed in ``runs/signoff.csv`` and their records below. L1 to L7
are the layouts of release 1.1 (``runs/l1_l7_top_closure.rst``); the engine
rows give the flow's slack over both corners. F1's slacks are the static
timer's, setup at SS and hold at FF, after the timing ECO stage. T1 and T2 are the top of
release 1.2's netlist on release 1.1's engine views with the units fenced
at its ends; their slacks are the static timer's, one corner a session. I1
to I3 are the engine of release 1.3's recovered RTL on its way to the
freeze, and T3 the top on I3's views. I1 (86.67 um tall) carries the rebase
unit and the lane and slot changes, I2 the same RTL with the lane product
stage that was later committed in dfc4b64 (marked +), and I3 (85.86 um tall)
the RTL of dfc4b64, which adds the Sherman-Morrison changes. I1's final area
and placement overflow were not kept. C6 is the ``make signoff`` of release 1.3 from a clean
checkout (``runs/c6_release.rst``), and its slacks are sign-off's, setup
at SS and hold at FF. Their routed slacks are the
static timer's, setup at SS and hold at FF, after the timing ECO stage.
G1 to G3 are the layouts of release 1.4's RTL on the way to C7, each made
with ``make final-engine`` and ``make final-top`` in one build. G1 is the
RTL of the G copy (76b0592) and G2 adds the wait of the next write behind a
held copy (19b9014); their slacks are the routed flow's, setup at SS and
hold at FF, but G2's engine slacks are sign-off's (setup at
``cfg_g_addr[5]``, where the flow read +4.0 ps). G3 is G2's engine with the timing ECO stage's port
target of 10 ps (3edccb4), and its slacks are sign-off's. C7 is ``make
signoff`` of commit b4779bb from a clean checkout, and T5 the top of 267ece0
(the free ``scan_en`` with a hold budget after the tree) on C7's engine
views. C8 is ``make signoff`` of release 1.4 (commit 43409c6) from a clean
checkout; its engine's final DEF is C7's and its top's T5's, byte for
byte. The slacks of C7, T5 and C8 are sign-off's
(``runs/c8_release.rst``). C9 is ``make signoff`` of release 1.5 (commit
1a675ac) from a clean checkout; both final DEFs are C8's byte for byte,
and its slacks are sign-off's (``runs/c9_release.rst``).
T4 is the top of C6's checkout on C6's engine views with one change in its
constraints: before the tree the engine pins' ideal clock was set 200 ps
early (``CLOCK_TOP_LATENCY``, the lag at which the tree puts the top's
registers), and the balancing step took it off. Its slacks are the static
timer's, setup at SS and hold at FF (``runs/t4_top_lead.rst``).

2 Records
=========

The records below are in run order.

* ``p1_engine_first_place.rst``: first engine placement.
* ``p2_p3_top_pipelining.rst``: top misses of 643 ps and their RTL fix.
* ``p4_p5_resized.rst``: both levels after the Sherman-Morrison area cut.
* ``r1_engine_routed.rst``: the engine through clock tree, routing and GDS,
  and a partial sign-off of it.
* ``mutants.rst``: the first mutant runs at both levels.
* ``checks.rst``: the project's own checks on bad input.
* ``ci_trials.rst``: CI from a clean clone, and the top on the routed engine (P6).
* ``r2_p7_four_to_one.rst``: both levels at the 4:1 outline.
* ``s1_engine_signoff.rst``: the first whole sign-off of the engine (R2).
* ``r3_r5_top_routed.rst``: the top's clock trunk, first route and GDS.
* ``s2_engine_signoff.rst``: the engine signed off (R6).
* ``s3_r10_top_signoff.rst``: the top's first sign-off run and the trunk,
  mesh and hold fixes that followed (R7 to R10).
* ``s5_top_signoff.rst``: the top's sign-off runs S4 and S5, flat timing, the
  latency table and the IR drop (R11 to R13).
* ``latency_table_ss.rst``, ``latency_table_ff.rst``: the clock latency
  tables of S2 and S5 by register and SRAM group, as ``make latency-table``
  wrote them.
* ``s6_engine_signoff.rst``: the 3-lane engine layouts R20 and R21 and its
  sign-off run S6, failing on the engine's IR drop alone.
* ``r22_r24_top_3lanes.rst``: the 3-lane top, its clock gates taken out
  (R22, R23) and layout R24.
* ``r26_r28_closure.rst``: the engine's sign-off S7 on R25, the top's grid
  and the drop check's feed points, the register read crossing (R26), and
  the top layouts R27 and R28 with the top's sign-off S8.
* ``c1_make_signoff.rst``: ``make signoff`` from a clean checkout (C1), both
  levels SIGNOFF PASS, with the latency table, spine hops, port budgets and
  timing model tables of that run.
* ``handoff_r6_r11.rst``: latency groups, spine hops, port budgets, the timing
  model against flat timing and the hand-off views of R6 and R11, with the
  tables ``spine_hops_func_ff.rst``, ``port_budgets_func_ss.rst``,
  ``port_budgets_func_ff.rst``, ``model_timing_ss.rst`` and
  ``model_timing_ff.rst``.
* ``c2_release.rst``: the clock windows derived again, ``make signoff`` from
  a clean checkout of release 1.0 (C2), the release bars and the hand-off
  views of C2, with ``engine_drive_ss.rst``; the latency, spine hop, port
  budget and timing model tables in ``runs/`` are now C2's.
* ``lanes_covers.rst``: the bench at 3, 4, 5, 8 and 10 lanes, failing at 5,
  8 and 10 on the RTL of release 1.0 and passing on the rebase ways.
* ``l1_l7_top_closure.rst``: the top's registers aimed at the centre of their
  window on an SLVT tree, and the routed setup of the top on the final RTL
  (L1 to L7).
* ``c3_release.rst``: ``make signoff`` from a clean checkout of release 1.1
  (C3) and its release runs; the latency, spine hop, port budget, timing
  model and engine drive tables in ``runs/`` are now C3's.
* ``c4_release.rst``: the ECO of the engine (E1 in the working build, C4 from
  a clean checkout), ``make signoff`` of release 1.2 (C4) and its release
  runs; the latency, spine hop, port budget, timing model and engine drive
  tables in ``runs/`` are now C4's. E1 and C4 are byte-equal: the start
  equals C3's engine, and the top, built on the start's views, equals C3's
  top.
* ``f1_fresh_engine.rst``: the engine laid out afresh from the RTL of
  release 1.2 by the main flow of release 1.3, with its timing ECO stage
  (setup at SS from -0.6 to +3.2 ps by 26 Vt swaps in place), its
  equivalence with the RTL, CI's engine steps and a trial functional ECO.
* ``c6_release.rst``: ``make signoff`` of release 1.3 (C6), the stopped run
  C5, both release runs and the hand-off; the latency, spine hop, port
  budget, timing model and engine drive tables in ``runs/`` are now C6's.
* ``r13_recovery.rst``: the engine's area recovery of release 1.3 (the
  cells by unit at 3 and 8 lanes before and after, the three recoveries and
  what each gave) and the layouts I1 to I3 and T3 that tried the recovered
  RTL before the freeze.
* ``t1_t2_top_ends.rst``: the top's units fenced at its west and east ends
  for global placement (T1), its unit boxes and worst paths against C4's,
  and hold repaired to 25 ps at tree time for the input registers (T2).
* ``t4_top_lead.rst``: the top with the engine pins led 200 ps early
  before the tree (T4): placed at +0.9 ps, final +2.0 ps; not kept.
* ``pace_lanes.rst``: the pacing unit benches made size-aware and run at 3,
  4, 5, 8 and 10 lanes (``make pace-lanes``), with the engine bench failing
  at 8 and 10 lanes on a block that waits for the lanes.
* ``e2_eco_trial.rst``: the functional-ECO scripts on release 1.3's engine
  (E2): the trial of F1 placed and routed in about 3 minutes, proved in two
  steps through the patched synthesis, and its sign-off run.
* ``sm_equivalence.rst``: the Sherman-Morrison unit of release 1.3 beside
  release 1.2's in simulation (``make sm-cosim``, 640 M cycles, no
  difference but bits unknown in release 1.2 alone), and checked commit
  against commit (``make sm-equiv``): two pairs INCONCLUSIVE, 5304875 to
  6d0ffdc NOT-EQUIVALENT by a power-up value of ``w_data``, two not checked.
* ``lanes_679.rst``: the top bench's cases generated at 6, 7 and 9 lanes and
  run there, all passing, and ``make bench-lanes`` extended to every size
  from 3 to 10 (37 runs in 50.2 s one size at a time).
* ``gdata_rebase.rst``: ``G_DATA`` writes during a rebase, their words checked
  where they land at 3 to 10 lanes, and ``hreadyout`` measured at the top
  (longest 21 cycles during a rebase at 3 lanes, as Interface Specification
  section 5.2 states).
* ``c8_release.rst``: ``make signoff`` of release 1.4 (C8) and of commit
  b4779bb (C7): engine SIGNOFF PASS in both, top SIGNOFF OPEN in C8 on its
  mutant draw (25 of 30 against 26), every project check passing in C8; C7
  missed the new ``scan_en`` hold check by 3.4 ps at FF.
* ``gdata_edge.rst``: ``G_DATA`` writes that end about the lane start,
  checked by the locked top bench from the model's rows (18 to 22 writes a
  case held to the new word). With the bench's own bound of 71 cycles, 16
  writes held to the new word are performed after the prefetch at 3 lanes,
  and the released RTL fails both cases there (10 errors each) and passes at
  10 lanes. The repaired RTL passes at 3 and 10 lanes. The engine's rebase bench
  holds each G slot to the copies of Specification section 2.3, and its
  window cases put 24 to 43 writes a case between a prefetch read and s at
  every size from 3 to 10, where the released RTL fails and the repaired RTL passes.
* ``m1_scan_en_timing.rst``: ``scan_en`` timed from its port to every SE
  pin of both levels on trial layouts (M1): all 69,527 scan flip-flops and
  500 clock gates reached, setup +3,821.1 ps and settling 3,034.7 ps at SS,
  hold +5.2 ps at FF.
* ``port_edges.rst``: the delays of Interface Specification section 5.3
  from ``in_*`` and register writes to each engine's pins, the cycles in
  which ``GAIN_s``, the lane configuration, ``LAMBDA``, ``QUIET`` and
  ``CTRL.seq_en`` take effect and the lane start, all as stated at 3 and 10
  lanes (``make port-edges``), and ``G_DATA`` writes cut short by
  ``hresetn``, taken by the engine once and at most 44 and 46 cycles after
  their access cycle, the stated bound, which a write reaches during a rebase.
* ``reg_delays.rst``: the delay table of Interface Specification section 4.3
  and the transfer waits and ERROR responses of section 4.1, all reached
  rows as stated at 3 and 10 lanes (``make reg-delays``); ``STATUS.pace``,
  ``skip``, ``overflow`` and ``late`` reached at 3 lanes only, since no input
  breaks the pacing rule at 10.
* ``port_check.rst``: the engine port protocol of Interface Specification
  section 6 checked at all four engines on six top bench runs (``make
  port-check``), passing on the RTL and failing on four hand faults, three of
  which the top bench passes; as an extra bench of the sign-off it places no
  checker in the flattened netlist of the mutant check, so it stands as a
  project check.
* ``pmin.rst``: the case ``p_floor``, in which rounding leaves P indefinite
  at the ceiling and the forgetting step writes a P word of engine 2's tail 1
  as exactly -2^33 + 1 with the ceiling clear, catching survivor 16 in the
  sign-off's own mutant build of run C8 (BENCH FAIL with mutant 16, BENCH
  PASS without a mutant, top and engine).
* ``c9_release.rst``: ``make signoff`` of release 1.5 (C9): SIGNOFF PASS
  at both levels, the top's mutant draw 26 of 30 with ``p_floor``, every
  project check passing with C8's tables, and the release bars of both
  levels passing on C9's build.
* ``lane_late.rst``: lane starts held by a refresh's W write burst that
  starts in the cycle of ``blk_go`` with the lanes idle, measured at 3 to 10
  lanes over one period of the refresh pairs (``make lane-late``): at most
  14 cycles late against Specification section 2.2 at every size, never with
  the lanes busy, carried through paced blocks below 8 lanes, with a least
  merge margin of 25 cycles (3 lanes) against 38 without.
