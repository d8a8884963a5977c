.. ============================================================================
.. m1_scan_en_timing.rst : scan_en timed from its port, run M1
.. ============================================================================

=====================================
Scan enable timed from its port, M1
=====================================

``scan_en`` drives the SE pin of every scan flip-flop and the test enable of
every clock gate in both levels. Both sign-off modes hold it by case
analysis, at 0 in ``func`` and at 1 in ``shift``, and the layout flow leaves
it free without an input delay, so until this run no timer reported its
delay or the time it takes to settle between shift and capture.

``make scan-en-timing`` now times it. The top's ``shift`` constraints, read
with ``SCAN_EN_TIMED`` set, drop the case analysis on ``scan_en`` and keep
its 3 ns input delay (0 ps minimum) against ``clk``. The same budget is given
against ``hclk`` for the ``hclk`` flip-flops of chain 8, and the two pairs
of clocks through ``scan_en`` are false, so that each SE pin is timed against
its own clock and not held to the 740 ps crossing bound. Both levels are
linked flat as ``make flat-timing`` links them, with the engines' netlists
and parasitics, and timed at the 10 ns shift period.

1 Inputs
========

The signed-off layouts of both levels were not ready when this run was
made. M1 timed the working build's second trial layouts instead: the engine
as the sign-off run ``q-engine-phys`` exported it, with its SS and FF
parasitics, and the top's routed netlist and parasitics from the stock flow
(``6_final.v``, ``6_final.spef``, one extraction for both corners), which was
placed on that engine's views. The figures are those of trial layouts, not
of a release.

::

  make scan-en-timing MEASURE_RUN=M1 MEASURE_DIR=build/measure-m1 \
    ENGINE_SIGNOFF=<engine sign-off folder> TOP_SIGNOFF=<top layout folder>

2 Results
=========

Every SE pin of the netlist has a setup and a hold path from ``scan_en``, and
every slack is positive. The table below gives the figures by part at SS, as
``flow/measure/scan_en_timing.tcl`` wrote them. Times are in ps, with 5% OCV.

=========  ===============  ===========  ===========  ==========  ======  ========
part       scan flip-flops  clock gates  setup slack  hold slack  latest  earliest
=========  ===============  ===========  ===========  ==========  ======  ========
top        4259 of 4259     0 of 0       5202.6       43.8        1655.3  119.0
u_engine0  16317 of 16317   125 of 125   4001.2       892.8       2855.4  972.9
u_engine1  16317 of 16317   125 of 125   3912.6       955.7       2944.1  1035.8
u_engine2  16317 of 16317   125 of 125   3821.1       1067.1      3034.7  1146.1
u_engine3  16317 of 16317   125 of 125   4246.2       694.8       2609.5  773.9
all        69527 of 69527   500 of 500   3821.1       43.8        3034.7  119.0
=========  ===============  ===========  ===========  ==========  ======  ========

The table below gives the same figures at FF.

=========  ===============  ===========  ===========  ==========  ======  ========
part       scan flip-flops  clock gates  setup slack  hold slack  latest  earliest
=========  ===============  ===========  ===========  ==========  ======  ========
top        4259 of 4259     0 of 0       6080.5       5.2         815.5   60.2
u_engine0  16317 of 16317   125 of 125   5519.9       464.6       1392.0  511.5
u_engine1  16317 of 16317   125 of 125   5480.9       496.0       1431.0  543.7
u_engine2  16317 of 16317   125 of 125   5418.2       559.4       1492.6  602.1
u_engine3  16317 of 16317   125 of 125   5646.8       355.9       1264.0  403.2
all        69527 of 69527   500 of 500   5418.2       5.2         1492.6  60.2
=========  ===============  ===========  ===========  ==========  ======  ========

The latest arrival at SS, 3,034.7 ps after the port at
``u_engine2/u_outbuf/g_entry[10].entry_data[46]``, is the settling time of
``scan_en``. The path to it runs through about 17 repeaters in the top and
18 in the engine, which the flow's design repair built for fanout and slew
alone, since no input delay times ``scan_en`` there. Setup keeps 3,821.1 ps
at the 10 ns period.

Hold is the narrow side. The worst is 5.2 ps at FF, on the top's gain
unit (``u_gain/g_stream[2].qq_digit[2][9]``), whose SE pin is reached
through two repeaters 61.0 ps after the port, while its clock, late,
arrives 44.4 ps after the reference register's, early. The first trial
layouts, timed the same way before M1, read -35.7 ps at SS and -26.5 ps at
FF on ``u_power/g_stream[3].acc_q[22]`` by the same mechanism. Hold on ``scan_en`` is not repaired by the flow, because the
layout constraints give ``scan_en`` no input delay, so its margin depends on
placement. Giving ``scan_en`` a minimum input delay of 0 ps in the layout
flow (no maximum, so that its 3 ns paths set no setup target at 740 ps)
would let the flow repair it. That change was not made or run here.

3 Bad inputs
============

Both bad inputs were run on the same layouts, with ``runs/checks.rst``
listing them.

=================================================  ===================================================
bad input                                          result
=================================================  ===================================================
engine netlist with the SE pin of                  exit 2, "69523 of 69527 scan flip-flops ... 4 pins
``core_rst_n$_DFF_P_`` tied to 0                   missing", one in each engine
``scan_en`` input delay of 8 ns on ``clk``         exit 1, setup -1,178.9 ps, "not listed as
in a scratch copy of the constraints               kribi_scan_en_SS_setup"
=================================================  ===================================================

4 Not run
=========

The signed-off layouts of both levels were not timed. ``make measure``
runs the check on them with every ``make signoff``. The engine's own
``shift`` constraints were not changed, because the flat run reads only the
top's. The run was not repeated with the top's SS and FF extractions of a
sign-off run.
