.. ============================================================================
.. handoff_r6_r11.rst : latency groups, hops, budgets, model and hand-off
.. ============================================================================

===============================================================
Latency groups, spine hops, port budgets and hand-off (R6, R11)
===============================================================

1 Runs
======

The latency table, flat timing, timing model check and hand-off were run on
the engine of layout R6 (sign-off S2) and the top of layout R11 (sign-off
S5), with the scripts of this record's commit. The databases, GDS, sign-off
folders and the flow's engine views were given as make variables, with
``MEASURE_RUN`` naming the runs:

.. code-block:: text

   make flat-timing latency-table model-timing ENGINE_SIGNOFF=... TOP_SIGNOFF=... \
        ENGINE_MODEL_SS=... ENGINE_MODEL_FF=... MEASURE_RUN="runs R6 and R11 (sign-off S2 and S5)"
   make handoff ENGINE_DB=... TOP_DB=... ENGINE_GDS=... TOP_GDS=... TOP_DEF=... \
        ENGINE_RUN=R6/S2 ENGINE_COMMIT=283374e TOP_RUN=R11/S5 TOP_COMMIT=648de44

Every target passed. The only miss is the one already listed as
``kribi_latency_top``. The generated tables are kept beside this record:
``latency_table_ss.rst`` and ``latency_table_ff.rst``,
``spine_hops_func_ff.rst``, ``port_budgets_func_ss.rst`` and
``port_budgets_func_ff.rst``, ``model_timing_ss.rst`` and
``model_timing_ff.rst``.

2 Clock latency by group
========================

The register groups follow the instance names of the engine's synthesized
hierarchy, and every one of the engine's 17,111 registers and 13 SRAMs fell in
a group. The table below gives each group's range after the engine pin over
all four placements (the four differ by 0.2 ps at most). The SRAM rows are
estimates.

==============================  =========  ==============  ==============
group                           clock      SS (ps)         FF (ps)
                                pins
==============================  =========  ==============  ==============
input SRAMs                     6          260.2 to 268.4  147.5 to 152.0
coefficient SRAMs               3          251.2 to 256.5  146.5 to 150.3
output SRAMs                    4          252.8 to 261.6  148.7 to 157.4
lanes                           6,119      239.8 to 261.8  136.7 to 157.8
coefficient cache               2,115      239.7 to 258.8  134.7 to 151.3
LMS                             1,421      241.6 to 261.5  138.4 to 157.5
Sherman-Morrison                3,838      240.7 to 261.7  136.0 to 153.1
refresh (Cholesky)              1,061      239.6 to 260.3  134.6 to 148.6
buffers                         2,245      240.6 to 261.6  139.0 to 157.6
control                         55         244.6 to 259.7  140.4 to 147.9
pin registers                   257        241.7 to 261.4  138.8 to 157.1
==============================  =========  ==============  ==============

Every group lies in the 230 to 290 ps window at SS. The engine pins arrive at
267.3 to 273.5 ps (SS) and 201.2 to 206.3 ps (FF), the skew in each engine is
28.5 ps (SS) and 23.1 ps (FF), the longest insertion 566.6 ps and 374.7 ps,
and the skew across the hierarchy 59.6 ps and 39.9 ps. The top's registers
sit 247.7 to 296.2 ps after the mean engine pin at SS, the miss that
``signoff/pending`` lists. This netlist has no clock gate, so the gated rows
are empty. The gated grouping was tried once in a scratch copy that took
``BUFx8_ASAP7_75t_R`` for the gate cell: it found 166 such cells in the
design and 471 clock pins behind them in each engine.

3 Spine hops and port budgets
=============================

In ``func`` at FF the tightest hops run from the engines back to the top. All
ten worst are ``out_data`` bits of the west pair into the merge's
``west_data`` registers, the worst at +10.5 ps (``u_engine1/out_data[44]``).
The worst hop into an engine is ``rst_n`` of ``u_engine2`` at +42.7 ps. At SS
the same output hops are the worst hold paths of the whole flat design
(+15.8 ps).

Each engine port group gives the top 555.5 ps (75%) and the engine 185.2 ps
(25%), with a minimum delay of 30 ps on inputs and -30 ps on outputs, as the
engine's constraints set them. The worst group slacks are listed below.

=============  ============================  ============================
check          worst group                   slack
=============  ============================  ============================
setup, SS      input stream, ``u_engine2``   +6.2 ps
hold, SS       output stream, ``u_engine1``  +15.8 ps
hold, FF       output stream, ``u_engine1``  +10.5 ps
=============  ============================  ============================

4 Timing model against flat timing
==================================

The top was timed on the flow's engine views, ``kribi_engine_slow.lib`` and
``kribi_engine_fast.lib``, which ``make handoff`` wrote again unchanged. The
largest difference from flat timing is -10.8 ps, on setup of the input stream
of ``u_engine0`` at SS, where the model is pessimistic. The most optimistic
figures are +8.5 ps of setup (scan output of ``u_engine1`` at FF) and
+5.1 ps of hold (input stream of ``u_engine2`` at SS), so the top needs at
least 5 ps of hold margin over what it reads on the model. No worst path of
a group passes an SRAM, since every engine port is registered at its pin, so
no model figure rests on the SRAMs' typical-only views.

5 Hand-off
==========

``make handoff`` wrote 22 files. The merged GDS holds the four engines where
the top's DEF places them, each with the engine's own 1,155,189 shapes and
1,469,550 instances, and only the kit's three SRAM masters are empty cells.
The engine LEF and the models of the three corners are equal to the views in
``build/kribi_engine/abstract`` that R11 was placed on. The SPEF files of the
three corners of each level are equal, since ASAP7 has one set of extraction
rules.

6 Not run
=========

The model check ran in ``func`` only, at SS and FF. No flat run was made at
TT, so the TT model was compared only with the flow's TT view. The merged GDS
was not checked by DRC or LVS here. The engines' clock gates were not yet in
the RTL, so the gated rows were checked only with the stand-in gate above.
