.. ============================================================================
.. s2_engine_signoff.rst : the engine signed off whole
.. ============================================================================

=====================================
S2: the engine signed off (R6 layout)
=====================================

The engine of run R6 (scripts of commit 283374e, RTL of 7ba81b0) was run
through ``signoff run signoff/kribi_engine.toml -j 8 --record`` whole, in both
modes, in 27 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS kribi_engine: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

A first try on the R4 layout was stopped after its structure check failed:

.. code-block:: text

   fail loop: 4 combinational loops not listed under [[allow]] what = "loop":
   (hold18519, port_buf_154), (port_buf_153), (port_buf_155), (port_buf_156)
   fail drivers: 4 nets with drivers that can fight: sts_overflow, sts_pivot,
   sts_quiet_busy, sts_sm_late

The step after the tree had buffered those outputs by moving the port to a
new net. The old net kept the port's name and its inner loads, so the written
netlist joined the port to both nets. The driver and inner loads now move to
the new net and the port keeps its own (commit 283374e).

The figures of S2 are below, with those of S1 on the R2 layout. SRAM paths
rest on the typical-only SRAM views derated by 10%, so their timing is an
estimate.

=========================  ======================  ======================
figure                     S1 (R2)                 S2 (R6)
=========================  ======================  ======================
result                     FAIL                    PASS
setup slack                +2.7 ps                 +6.3 ps
hold slack                 -1.3 ps                 +9.8 ps
ports without a buffer     5                       0
cell area                  16,070 um2              15,988 um2
wire length                741,630 um              742,100 um
power (workload)           131.4 mW                130.9 mW
IR drop VDD / VSS          0.437% / 0.371%         0.444% / 0.349%
=========================  ======================  ======================

The flow's own final report reads -10.0 ps of hold on ``scan_out[4]`` at FF,
where sign-off reads +9.8 ps. The flow's port budgets count from another
reference register than sign-off's (the flat timing script reads the same
difference), so that row stays in ``signoff/pending`` for the flow's slack
check in CI.
