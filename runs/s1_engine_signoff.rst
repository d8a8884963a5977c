.. ============================================================================
.. s1_engine_signoff.rst : first whole sign-off run of the engine
.. ============================================================================

======================================
S1: first whole sign-off of the engine
======================================

The routed engine of run R2 (commit 081d51e) was run through ``signoff run
signoff/kribi_engine.toml -j 8`` whole, in both modes, in 28 minutes. It was
not run with ``--record``, so the record check failed as well. 25 checks
passed, among them bench, coverage, mutants, equivalence, crossings, LVS, DRC,
routing, grid, power and IR. Three failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 5 ports meet logic with no buffer or pad between:
         in_data[39], in_data[93], scan_in[0], scan_out[0], scan_out[1]
   FAIL  slack        32 of 36 items passed
         fail hold/func/SS: -0.000468 ns, in_data[39] to in_data_q[39]$_DFF_P_/D
         fail output_hold/func/FF: -0.001287 ns, u_outbuf/queue_data[268]$_DFFE_PP_/QN to scan_out[0]
         (the same two in the shift mode)
   ERROR record       runs/signoff.csv has no row for kribi_engine

Both timing misses are on the ports that lack a buffer. The three inputs had
been given a buffer by the step after the tree (``flow/common/post_cts.tcl``),
and the repair that follows in the same step took them off again: the stage
DEFs show ``port_buf_81`` gone already in ``4_cts``. The two scan outputs never
had one, since the scan stitcher joins ``scan_out[k]`` to the last flop of the
chain after the floorplan's port buffering.

The step after the tree now also buffers every output that a buffer does not
drive, and marks the input port buffers dont_touch before repair. Marking the
output buffers as well (run R3) froze them at their first size and cost the
engine's outputs 11.5 ps of setup (``scan_out[6]`` through a BUFx4 RVT), so the
outputs are left to repair, which has not been seen to remove them.

The figures of the run are given below. They rest on the SRAMs' typical-only
views (derated by 10%), so SRAM path timing is an estimate.

=========================  ==========================
figure                     S1 (R2 layout)
=========================  ==========================
setup slack                +2.7 ps
hold slack                 -1.3 ps (output port, FF)
timed endpoints            69,996
power (workload)           131.4 mW
IR drop                    VDD 0.437%, VSS 0.371%
cell area                  16,070 um2
wire length                741,630 um
=========================  ==========================

Sign-off judged the drop against the engine's share of 0.5% in its limits,
and the figures above were read from the run's ``ir`` folder by
``flow/measure/ir_shares.py``.
