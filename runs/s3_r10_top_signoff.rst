.. ============================================================================
.. s3_r10_top_signoff.rst : first sign-off of the top and its fixes
.. ============================================================================

==============================================
S3 and R7 to R10: the top's first sign-off run
==============================================

1 Run S3
========

The top of run R6 was run through ``signoff run signoff/kribi.toml -j 8
--record`` whole. It was stopped after 37 minutes, with 161 of 316 DRC windows
done, once the grid that its DRC was judging had been replaced (section 3).
All other checks had reported. These failed:

.. code-block:: text

   FAIL  structure    fail unread_input: haddr[0], haddr[1], htrans[0]
   FAIL  crossings    fail unlisted/func: 2380 crossings with no [[crossing]] entry
   FAIL  equiv        fail macros: 32 of 652 macro inputs differ from the
                      synthesised netlist: u_engine3/scan_in[0], ...
   FAIL  rtl          fail macros: 32 of 652 macro inputs differ from the RTL
   FAIL  slack        fail hold/func/FF: -0.00264 ns, in_data[95] to
                      u_dist/x_raw[95]$_DFF_P_/D; 3 of 9086 endpoints miss
   FAIL  ir           fail drop/VDD: 12.327 % (at most 2.5), 86.3 mV at u_engine3
                      fail drop/VSS: 14.145 % (at most 2.5), 99 mV at u_engine1

Bench, coverage, mutants, gate simulation, LVS, routing, grid, placement,
macros, power, clocks, electrical, parasitics and constraints passed.

2 Causes and fixes
==================

The three AHB bits are read by no transfer (Interface description 4.1) and are
listed as such. The crossings are those of the register access handshake: the
request and acknowledge are listed as synchronizers, each domain's reset into
the other as a reset crossing, and the held address, write data and read data
as qualified by them; a run of the crossings check alone then passed. The
engines' ``scan_in`` pins are driven by the chains in the layout and tied to
the top's ``scan_in`` in the RTL; the engines read them only under
``scan_en = 1``, so they are held at 0 beside ``scan_en``, and a run of the rtl
check alone then passed.

The input hold misses are paths that the flow read 6.4 ps better than
sign-off, since the flow's port budgets count from another reference register.
The routed repair of the top now pads hold by 10 ps (``ROUTED_HOLD_MARGIN``).

The drop sat at the engines. Each engine draws 131 mW (its own sign-off run),
about 4 W/mm2 over its outline, and the top's mesh (M7 every 5.76 um, M8 and M9
straps of 1.6 um every 16 um) could not carry it from the bumps. With M7 every
2.88 um and M8 and M9 straps of 2.0 um every 8 um a run of the drop check alone
read 0.466% (VDD, at a clock buffer in the spine) and 0.37% (VSS).

The flat latency table of S3 (``make latency-table`` on the S3 and S2 runs)
read the engine pins at up to 370.9 ps against the 300 ps budget, 20.1 ps apart,
and the longest insertion at 639.9 ps against 650 ps. The trunk's stages of
about 100 um each took 45 to 60 ps at SS. Three tries followed, each judged on
the routed top.

==========================================  ============  ===========  ==========
trunk                                       pins, flow    pin spread   top setup
==========================================  ============  ===========  ==========
R6: LVT, 130 um stages, double width and    321.7-337.9   16.2 ps      +33.9 ps
spacing
R7: LVT, 200 um stages                      348.9-363.3   14.3 ps      +26.9 ps
R9: SLVT, 130 um stages, double spacing     242.9-248.2   5.2 ps       +6.1 ps
R10: R9 with the denser supply mesh         255.6-259.1   3.5 ps       +7.4 ps
==========================================  ============  ===========  ==========

Longer stages were slower once routed. SLVT buffers and wires of single width
took 80 ps off. The trunk's 13 SLVT cells do not move the SLVT share.

3 Figures of R10
================

R10 is the top at commit a8f7619. Its flow figures are below; sign-off run S4
judges it.

================================  =========================
figure                            R10
================================  =========================
setup / hold (flow, extracted)    +7.4 ps / +10.7 ps
router DRC                        0
engine pins at SS (flow)          255.6 to 259.1 ps
top registers at SS (flow)        461.4 to 507.2 ps, mean 488.0 ps
================================  =========================
