.. ============================================================================
.. r2_p7_four_to_one.rst : both levels at the 4:1 outline
.. ============================================================================

=====================================
R2 and P7: both levels at 4:1
=====================================

With the engine at 403.2 x 82.08 um the strip was 876.5 x 177.1 um, 4.95:1,
against the required outline of about 4:1. The engine was made taller at the
same 62%: 355.824 x 92.88 um (core 354.744 x 91.8 um, 340 rows), so the die is
781.776 x 198.72 um, 3.93:1. Everything else (RTL, constraints, scripts) is as
in R1 and P6; the change is commit 081d51e.

The figures below compare the two outlines (flow figures, worst over SS and
FF, extracted wires for the routed stages).

=============================  ==============  ==============
figure                         R1 / P6         R2 / P7
=============================  ==============  ==============
engine placed setup (ps)       -0.6            +12.9
engine clock tree setup (ps)   -12.4           -6.0
engine routed setup (ps)       -0.2            +3.0
engine routed hold (ps)        -9.3            -22.0
engine router DRC              0               0
engine tree, SS (ps)           256.6 to 286.2  246.1 to 273.2
engine tree spread, SS (ps)    29.7            27.1
engine placed utilization      68.0%           67.1%
top placed setup (ps)          +13.5           +14.5
top placed hold (ps)           +3.4            +2.9
=============================  ==============  ==============

The hold misses are on the engine's port paths at the fast corner, where the
repair on extracted wires padded fewer of them in the taller outline. R1
showed that sign-off reads those paths about 20 ps better than the flow's own
extraction; R2 has not had a sign-off run yet, so its hold figure stays open
in signoff/pending. The floorplan checks passed at both levels (engine 274
pins on the spine edge, top spine and channel 11.88 um).
