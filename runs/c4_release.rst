.. ============================================================================
.. c4_release.rst : the engine ECO and make signoff C4 of release 1.2
.. ============================================================================

==============================================
C4: the engine ECO and release 1.2
==============================================

1 The ECO of the engine
=======================

1.1 Start
---------

The ECO starts from the signed-off engine of release 1.1. ``make
start-engine`` extracts commit 68ad5d7 with ``git archive`` into
``build/start/tree`` and runs that commit's own ``final-engine`` and
``abstract-engine`` there, so the start is rebuilt by the flow of release
1.1 from committed files, with no network. The target fails unless the
start's final DEF has the SHA-256 of run C3's (bfc38ee3...), and it had in
E1 and in C4. The four views written there (LEF and Liberty at SS, TT and
FF) were also byte-equal to C3's in E1. The top is placed, clocked and
routed on those views, and its final DEF was byte-equal to C3's in E1.

1.2 Stage
---------

The RTL change (Specification 5.4) alters the next state of seven
registers: ``commit``, ``commit_armed``, ``commit_count[2:0]`` and the new
``commit_wait`` of ``u_ctrl``, and ``sts_sm_late``. The ECO is two scripted
steps of the flow, run as the stock flow's variant ``eco``:

* ``flow/kribi_engine/eco_cones.tcl`` links the netlist of the current RTL,
  made by the sign-off's synthesis script, and writes the fan-in cone of
  each of the seven registers back to register outputs, macro outputs and
  input ports, passing through buffers (35 gates).
* ``flow/kribi_engine/eco.tcl`` reads the start's ``6_final.odb``, swaps
  the cell on ``cfg_lambda[2]``, takes out the fillers, creates the cone
  gates under new names, connects each cone input to the register of the
  same name (or to the buffered copy of that net whose driver is nearest),
  moves the seven D pins to the new cones, and removes every combinational
  cell that then drives nothing. The new register is the scan twin of the
  synthesized one, on the clock leaf and scan enable of ``commit_armed``
  and just ahead of it in its chain. The new cells are placed at the mean
  place of their neighbours and legalized with every cell of the start
  locked. Repair then sizes the new cells and buffers the new nets, with
  every cell and net of the start dont_touch (``tools/eco_repair.tcl``).
  The router's incremental mode reroutes the nets that gained or lost a
  pin, with their wires taken out first, and detailed routing reroutes only
  those. Fillers are placed again and the database is written as the
  variant's ``6_1_fill.odb``, from which the stock final report and GDS
  steps finish it.

The stage takes about 20 s on 8 threads and repeats byte for byte.

1.3 Changes
-----------

The ECO's changes, from its list ``build/kribi_engine/eco/eco_changes.txt``
and sign-off's ``frozen`` figures of C4, are listed below.

=====================  =====  =====================================================
change                 count  cells or nets
=====================  =====  =====================================================
cells added            37     35 cone gates, ``u_ctrl/commit_wait$_DFFE_PP_``
                              (SDFHx1, RVT) and one repair buffer
                              (``load_slew19729``, BUFx3 SLVT)
cells removed          30     the old cones of the seven registers: 16 gates of
                              ``u_ctrl``, 2 of the engine's top module and 12
                              cells that repair had added there (``remap*``,
                              ``rebuffer*``)
cells resized          1      ``input219``, the port buffer of ``cfg_lambda[2]``,
                              BUFx4 RVT to BUFx4 SLVT in place
cells moved            0
nets rerouted          98     sign-off's count; the stage took the wires off 57
                              nets (the nets of the new cells, the seven D nets,
                              the nets that lost a reader, the clock leaf of
                              ``commit_armed`` and the scan net into it), and the
                              router moved the wires of 41 neighbours
=====================  =====  =====================================================

Five cone inputs took a buffered copy of their net: the core reset's
(``_0968_`` to ``net16695``), ``in_quiet_q`` (``_0993_`` to ``net7674``)
and ``in_valid_q`` (``_0980_`` to ``net14002``). Repair found one slew
violation and 298 endpoints under its margin of 20 ps on global-route
estimates, resized 13 of the new cells and added one buffer. The filler
cells round the new cells are taken out and placed again; sign-off's
``frozen`` check does not compare fillers.

1.4 Timing of the stage
-----------------------

The swap of ``input219`` moved the path from ``cfg_lambda[2]`` to
``lambda_q[2]`` from -0.1 to +16.2 ps of setup at SS in the stage's own
extraction, and its hold at FF from +35.3 to +31.2 ps. After routing, the
seven changed registers had 82.6 ps (``commit_armed``) to 213.4 ps of setup
at SS and 50.4 ps or more of hold at FF. The flow's own routed timing of
the engine (``flow/corner_timing.tcl``, as CI reads it) went from -1.3 to
+2.8 ps of worst setup at SS, now on ``in_data[86]``, with hold unchanged at
+12.8 ps at FF; the row ``kribi_engine_route_setup`` of
``signoff/pending`` was removed.

1.5 Views of the ECO engine
---------------------------

``make pin-arcs`` compares every setup, hold and clock-to-output table of the
engine's 273 pins in the ECO's views with those of release 1.1's start, at SS
and FF. The largest changes are listed below (C4, ``build/measure/pin_arcs.txt``).

======  ================  ===========================  ================================
corner  arc               largest change               pin
======  ================  ===========================  ================================
SS      setup             -54.3 ps (-11.9 ps at the    ``cfg_lambda[2]``, the swapped
                          table's third slews)         port buffer
SS      hold              +48.9 ps (+10.6 ps there)    ``cfg_lambda[2]``
SS      clock-to-output   +2.1 ps                      ``scan_out[4]``
FF      setup             -23.8 ps (-4.0 ps there)     ``cfg_lambda[2]``
FF      hold              +21.5 ps (+3.5 ps there)     ``cfg_lambda[2]``
FF      clock-to-output   +0.25 ps                     ``sts_sub_done``
======  ================  ===========================  ================================

Every other pin moved by less than 1 ps (``in_data[94]`` at most, 0.9 ps at
SS): most tables change by a few hundredths of a ps, since the new flop adds a
load to one clock leaf. The top's sign-off and flat timing on these views
passed (section 2), so no cell of the top was sized.

2 make signoff
==============

C4 is ``make signoff MEASURE_RUN=C4`` on a clean checkout of commit b4b385c
with an empty ``build/``, 8 threads and seed 1, beside the locked limits, so
that ``lock`` was judged. It started at 15:36 UTC and ended at 17:51 UTC
(135 minutes). The target exited non-zero for one reason only, the listed
equivalence of the engine's final netlist (section 3); every other target
passed.
The start's final DEF had C3's SHA-256, the ECO engine's final DEF equals
E1's and the top's final DEF equals C3's, byte for byte. The verdict lines
were these::

    SIGNOFF PASS kribi_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kribi: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passed at both levels: at the engine with the 30 removed cells
listed and no cell moved, at the top with no change (logic, placement, pins
and outline of release 1.1's top). ``record`` is not applicable in a run that
writes ``runs/signoff.csv``. The main figures are listed below beside C3's.

==========================  ======================  ======================
figure                      engine, C3 / C4         top, C3 / C4
==========================  ======================  ======================
setup slack, SS             +2.9 / +4.4 ps          +5.7 / +5.7 ps
hold slack, FF              +12.5 / +12.5 ps        +7.8 / +7.8 ps
power (workload)            104.11 / 104.11 mW      434.98 / 435.00 mW
static drop VDD             0.246 / 0.246%          1.998 / 1.998%
synthesized cells           90,591 / 89,982         18,541 / 18,541
placed cells                101,908 / 101,915       23,891 / 23,891
registers compared          17,271 / 17,276         4,271 / 4,271
mutants caught, all         29 / 29 of 30           27 / 28 of 30
mutants caught, control     20 / 20 of 20           18 / 18 of 20
lines / branches covered    98.95 / 99.21%,         98.96 / 99.18%,
                            98.03 / 98.30%          98.10 / 98.32%
==========================  ======================  ======================

The engine's synthesized count is that of the current RTL's netlist, which
sign-off's ``equiv`` compares the final netlist with; the layout keeps
release 1.1's synthesis, 101,908 placed cells, less 30 and plus 37. The
synthesis of the changed RTL came out 609 cells smaller, spread over the
whole engine, which is why the ECO copies only the changed cones.

The project's checks after the two sign-offs are listed below.

==================================  =========================================================
check                               C4
==================================  =========================================================
flat timing, func                   SS setup +5.6 ps, FF hold +7.8 ps
flat timing, shift                  SS setup +74.2 ps, FF hold +7.8 ps
latency table                       engine pins latest 255.0 ps, spread 8.7 ps; top
                                    registers 183.8 to 212.5 ps after the pins; insertion
                                    472.3 ps; hierarchy skew 40.6 ps
engine groups                       185.4 to 217.3 ps after their pins, engine skew
                                    31.7 ps
IR shares                           2.244% VDD, 2.215% VSS against 3%
cell shares                         SLVT 20.3% / 15.9%, hold buffers 2.69% / 1.13%
engine drive, pin set               passed; same size and pin set as release 1.0
timing model against flat           -8.7 ps at SS, -7.9 ps at FF (setup, ``u_engine0``)
scan shift                          engine 8 chains, 17,272 flops; top 9 chains
engine equivalence, final netlist   INCONCLUSIVE (exit 2), listed in ``signoff/pending``
engine equivalence, synthesis       EQUIVALENT under ``golden_x: free``
top equivalence                     EQUIVALENT under ``golden_x: free``
four-state reset check              passed (three orders, three seeds each, two cases)
==================================  =========================================================

3 Equivalence of the ECO netlist
================================

The project's own equivalence of the engine's final netlist with the RTL,
which ended EQUIVALENT in C3 in under a minute, is INCONCLUSIVE (exit 2) on
the ECO netlist. The netlist is release 1.1's synthesis with the new cones,
and the checker, guided by the stages of the current synthesis, finds no
relation between its registers and the RTL's::

    diagnosis: points that differ, with registers paired by name or behaviour (31): _15238_[0]:data, ...
    diagnosis: no trace: runs made paired registers differ, but no port showed it
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

In E1 it was run four ways, each on 2 threads, and none ended otherwise.
The runs are listed below.

===============================================  ======  =================================
hints and settings                               time    verdict
===============================================  ======  =================================
stages of the current RTL's synthesis            14 min  INCONCLUSIVE, no relation found
stages of release 1.1's synthesis                14 min  INCONCLUSIVE, no relation found
both                                             14 min  INCONCLUSIVE, no relation found
both, with ``rst_n`` named as the reset          16 min  INCONCLUSIVE, budget share used up
===============================================  ======  =================================

The check stays in ``make signoff`` and is listed in ``signoff/pending``
(``kribi_engine_equiv_final``). The ECO's function rests on three other
checks: sign-off's ``equiv`` proves the final netlist against the current
RTL's synthesis (every point, C4), sign-off's ``rtl`` compares it with the
RTL (465 of 52,642 points on random cycles), and ``make
equiv-engine-synth`` proves that synthesis against the RTL under
``golden_x: free`` (EQUIVALENT, in C4 and in CI). Gate-level simulation of
the final netlist passed all twelve bench runs (``gatesim``, 24 items).

4 Release runs
==============

``signoff run --release`` was then run on the same checkout at each level,
the top first, each with its own ``--out``, one after the other. The top's
run started as soon as C4's top sign-off had ended, beside C4's own
measurements. The verdict lines were these::

    SIGNOFF PASS kribi: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS kribi_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's run took 44 minutes (17:19 to 18:03 UTC), with ``frozen`` and
``record`` among the passed checks. The engine's took 29 minutes (18:03 to 18:32), with ``frozen`` and
``record`` passed too. ``make handoff
ENGINE_RUN=C4 ENGINE_COMMIT=b4b385c TOP_RUN=C4 TOP_COMMIT=b4b385c`` on C4's
build wrote the 22 files of the hand-off and its manifest (not committed).
The manifest notes changes not committed in the checkout: the figures that
C4's ``--record`` wrote into ``runs/signoff.csv``, committed since.

CI trials 11 and 12 are recorded in ``runs/ci_trials.rst``.

5 Not checked
=============

The engine's own layout flow of the current RTL (``make fresh-engine``) was
not run; the signed-off engine is the ECO. CI no longer places the engine
afresh, so its floorplan check and early sign-off run only at the top. The
engine's hold requirement at ``cfg_lambda[2]`` rose by 3.5 ps at FF at the
table's third slews; the top's worst hold stayed at +7.8 ps, on another
path.
