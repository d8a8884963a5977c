.. ============================================================================
.. p4_p5_resized.rst : both levels after the area cut
.. ============================================================================

=========================================
P4 and P5: both levels at the new outline
=========================================

The Sherman-Morrison unit was cut from 41,300 to 32,100 cells without a change
at its ports, and the engine netlist fell to 99,114 cells (20,192 um2 with the
SRAMs, synthesis estimate -129.9 ps). The engine outline was set to 403.2 x
82.08 um for 62% of that area, and the top die to 876.528 x 177.12 um.

The figures below are from build/LEVEL/stages of these runs.

====================  ===============  ===============
stage                 P4 engine (ps)   P5 top (ps)
====================  ===============  ===============
global placement      -106.0           -1,540.7
detailed placement    -41.8            -366.7
after repair, setup   -0.6             +17.6
after repair, hold    +5.2             +1.9
utilization           68.0%            88.2%
====================  ===============  ===============

The floorplan check passed on both (engine channels down to 11.95 um, top
spine 11.88 um, 274 and 305 pins on their edges). SLVT is 11.1% of the
engine's cells and 21.4% of the top's own cells (placed netlists, taps left
out). The engine's last -0.6 ps is one endpoint, left to the clock tree
stage's repair.

Not run: clock tree, routing, sign-off of slack with parasitics.

The engine's cells by unit in the P4 netlist (build/kribi_engine/synth_cells.rpt)
are listed below against the plan's estimates.

=================================  ======  ===========
unit                               plan    synthesized
=================================  ======  ===========
combiner lanes (8) and sequencing  35,000  44,479
coefficient cache                  4,000   7,715
LMS                                4,000   5,207
Sherman-Morrison unit              12,000  27,137
Cholesky refresh                   4,000   5,823
input buffer                       2,000   953
output buffer with write queue     2,000   6,691
control and pin registers          2,000   1,027
total                              65,000  99,114
=================================  ======  ===========

LANES stays at 8, the smallest value that meets the 1,000 vectors a thousand
cycles of the workload. The lane unit alone (lanes, cache and LMS, flat,
LVT only) synthesized to 37,183 cells at LANES = 3 and 65,604 at LANES = 10,
the smallest and largest values tried; 3 would bring the engine near its
estimate but accept only 0.4 vectors a cycle. The top's own logic is 18,601
cells (gain 9,084, power 5,436, merge 1,160, registers 925, distributor 657,
other 1,339) against 30,000 planned.
