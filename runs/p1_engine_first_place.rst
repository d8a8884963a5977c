.. ============================================================================
.. p1_engine_first_place.rst : first engine placement
.. ============================================================================

=====================================
P1: first placement of kribi_engine
=====================================

The first full-size engine netlist (105,359 cells with the lanes, the
Sherman-Morrison unit at 41,000 cells and the shell) was placed in an outline
of 423.792 x 82.08 um, sized for 62% from the synthesized area. The 13 SRAMs
stand along the north edge by data flow and the pins on the south (spine)
edge.

The stage figures below are from build/kribi_engine/stages of that run.

====================  ========  ========  ========
stage                 WNS (ps)  TNS (ps)  hold (ps)
====================  ========  ========  ========
floorplan             +16.9     0         --
global placement      -113.2    -1,780    --
detailed placement    -38.4     -1,068    --
after timing repair   +13.6     0         +7.8
====================  ========  ========  ========

The worst synthesized path was a multiplier stage in ``g_lane[0]`` (-112 ps
by the synthesis estimate) and, in an earlier netlist, ``u_sm/slot`` with a
fanout of 108. Repair after placement closed both. A trial clock tree on this
placement ended at -40.6 ps setup and +2.2 ps hold with 1,702 hold buffers;
it is not part of the table, because the tree step then loaded the placement
from before timing repair.

Decision: the engine's RTL needs no change for placement timing. Its size,
about 60% over the plan, came from the Sherman-Morrison unit's operand
multiplexing and was cut next (P4).
