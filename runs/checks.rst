.. ============================================================================
.. checks.rst : project checks seen to fail on a bad input
.. ============================================================================

================================
Project checks against bad input
================================

Each project check was run once on an input made wrong on purpose, in a
scratch copy, before it was trusted. The table below gives the check, the bad
input and what the check printed.

=========================  ==============================================  ==============================================
check                      bad input                                       result
=========================  ==============================================  ==============================================
``check-floorplan``        placed top DEF with ``u_engine1`` turned to R0  exit 1, orientation rule failed
``check-floorplan``        engine with an SRAM channel of 12.09 um         exit 1 (a real fault of the first floorplan,
                                                                           then fixed)
``flow/check_stage.tcl``   report with -12.0 ps setup, not pending         exit 1, "not listed in signoff/pending"
``flow/check_stage.tcl``   report without slack lines                      exit 1, "no setup slack"
``reset-check``            ``out_valid`` reset removed from the merge      exit 2, "out_valid or out_start unknown"
=========================  ==============================================  ==============================================
