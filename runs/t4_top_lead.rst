.. ============================================================================
.. t4_top_lead.rst : top layout T4, engine pins early before the tree
.. ============================================================================

=====================================
Top layout T4: engine pins led early
=====================================

1 Question
==========

The top's placed stage reads -104.0 ps of setup at SS in run C6 (row
``kribi_place_setup`` of ``signoff/pending``). Before the tree the top's
registers have ideal clocks, while the engines' views carry their own tree,
so each engine-to-top hop is timed about 200 ps pessimistic there and each
top-to-engine hop about 200 ps optimistic. T4 asks whether timing the hops
as the tree will leaves a better top.

2 Change
========

T4 is the top of C6's checkout (commit e78ffbc) on C6's engine views, with
the same netlist and floorplan, 8 threads and seed 1. It differs from C6 in
two lines of its flow:

* the functional constraints set the four engine clock pins'
  ideal latency to -``CLOCK_TOP_LATENCY`` (-200 ps) while the tree is not
  built, and only when the layout flow sets that variable;
* the tree's balancing step takes that latency off before it reads the
  arrivals.

Sign-off never reads the latency. The change was not committed.

3 Result
========

The table below compares T4 with C6's top layout, stage by stage, in the
flow's own reports (setup at SS, hold at FF after routing; ps).

=====================================  ==============  ==============
figure                                 C6              T4
=====================================  ==============  ==============
placed setup (placement repair)        -104.0          +0.9
placed hold                            +1.8            +3.8
after the tree, setup / hold           +14.0 / +25.0   +13.1 / +25.0
detailed route, setup / hold           +21.8 / +11.2   +8.4 / +13.0
final, setup SS                        +21.7           +2.0
final, hold FF                         +11.1           +12.9
hold buffers: placement, tree, route   3, 2,480, 105   452, 2,349, 20
placed cell area, um2                  120,418         120,490
global placement overflow              0.0981          0.0985
router DRC                             0               0
=====================================  ==============  ==============

T4's worst final paths are the engine-to-merge hops (units report, final):

==========  ========  =====  ======  =====  ======  ======  ===========
start       end       slack  launch  logic  repeat  length  mechanism
==========  ========  =====  ======  =====  ======  ======  ===========
u_engine0   u_merge   +2.0   325.7   48.6   419.5   529.4   repeaters
u_engine1   u_merge   +5.1   337.4   34.0   424.0   548.0   repeaters
==========  ========  =====  ======  =====  ======  ======  ===========

In C6 the same hops end at +79.2 and +81.9 ps with 342.9 and 345.4 ps of
repeater delay. Once they read met at placement, the placement repair sizes
their repeater chains down with the rest of the design for area, and the
routed wires then take the margin that the pessimism had bought in C6.

4 Decision
==========

The flow keeps ideal clocks before the tree, and ``kribi_place_setup``
stays listed with T4 in its reason. A pre-tree lead would need its own
setup margin on the engine hops, which T4 did not try.
