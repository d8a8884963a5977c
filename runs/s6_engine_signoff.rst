.. ============================================================================
.. s6_engine_signoff.rst : 3-lane engine layouts R20, R21 and sign-off S6
.. ============================================================================

=====================================================
S6: the 3-lane engine with clock gates and the rebase
=====================================================

1 Layouts
=========

The engine at 3 lanes, with the rebase unit and clock gates, synthesizes to
89,800 cells (19,109 um2 with its SRAMs) and was laid out at 339.84 x
92.07 um (RTL and scripts of commits a56b267 to ba55902).

R20, with the RVT tree, read -13.7 ps of setup at SS on input port paths in
the static timer. Its tree put the registers 283 to 316 ps after the clock
pin, and the port registers 45 ps before the mean, because the gates add a
level that the tree builder balances everything to. Two faults of the flow
showed in the same run. An SRAM clock buffer hung on a net that fed clock
gates (176 ps, 119 ps before the registers), since a gate's CLK pin counted
as a register's, and an input whose buffer from placement was a delay cell
(HB1xp67) got a second buffer ahead of it, 40 ps. R21 has an SLVT tree and
both faults fixed (flow/common/post_cts.tcl).

The static timer's figures of the flow (one corner a session) are listed
below.

=====  ===================  ====================  ===================  =======
run    setup SS             hold FF               registers after pin  DRC
=====  ===================  ====================  ===================  =======
R20    -13.7 ps             +11.4 ps              283.4 to 315.7 ps    0
R21    +4.2 ps              +12.2 ps              205.3 to 244.1 ps    0
=====  ===================  ====================  ===================  =======

2 Sign-off S6
=============

``signoff run signoff/kribi_engine.toml -j 6`` on R21 (not recorded) ended
with every check passing but ``ir`` (and ``record``, since the run was not
made with ``--record``)::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.552 % (at most 0.5), 3.86 mV at clkbuf_leaf_149_clk
            fail drop/VSS: 0.55914 % (at most 0.5), 3.91 mV at clkbuf_leaf_76_clk

Its main figures are listed below against the 8-lane sign-off S2.

=========================  ==================  ==================
figure                     S2 (8 lanes)        S6 (3 lanes)
=========================  ==================  ==================
synthesized cells          99,101              89,787
die                        355.824 x 92.88 um  339.84 x 92.07 um
utilization after layout   69%                 70.3%
setup SS / hold FF         +6.3 / +9.8 ps      +1.4 / +12.2 ps
power (workload)           130.9 mW            104.2 mW
IR drop VDD / VSS          0.444% / 0.349%     0.552% / 0.559%
=========================  ==================  ==================

The flow's per-corner static timing read +12.2 ps of hold at FF where
sign-off read +12.2 ps, so the flow and sign-off now agree on the port
budgets (commit 5536c0d).

The worst drop lies at the SLVT clock leaf buffers, which draw the most
current, and most of it along the thin M1 and M2 rails to the nearest M5
strap, 1.44 um at most. R25, the same engine with M5 straps every 1.44 um
in place of 2.88 um, read 0.303% with 104.4 mW in a drop check alone
(``--only power,ir``), with setup +2.6 ps at SS and hold +3.4 ps at FF by
the flow's static timing and no router DRC. R25 has had no whole sign-off
run, and the top R24 was built on R21.
