.. ============================================================================
.. README.rst : functional ECOs of the frozen engine
.. ============================================================================

==========================
Functional ECOs
==========================

A functional ECO changes the engine of a frozen release without laying it out
again. The release's RTL and scripts stay as they are, so ``make final-engine``
rebuilds the frozen routed database from the checkout. The change itself is a
patch in this folder, and a scripted stage copies the cones of the changed
registers from a synthesis of the patched sources into that database. No ECO
is in force at this commit.

1 Files of an ECO
=================

An ECO named ``NAME`` consists of the two files below.

======================  ==========================================================
file                    contents
======================  ==========================================================
``eco/NAME.patch``      the change of RTL, tests or constraints, made from the
                        checkout's root (``patch -p1``)
``eco/NAME.mk``         the ECO's settings, read by the Makefile
======================  ==========================================================

The settings in ``eco/NAME.mk`` are listed below. Register names are those of
the synthesized netlist, with ``$`` written as ``$$``.

======================  ==========================================================
setting                 meaning
======================  ==========================================================
``ECO_REGISTERS``       patterns of the registers whose next state the patch
                        changes, new registers included (required)
``ECO_NEIGHBOUR``       register of the frozen layout whose clock leaf, scan
                        enable and chain position a new register takes
                        (required when a register is new)
``ECO_SWAP_FROM``,      input port and register of a path whose cells take SLVT
``ECO_SWAP_TO``         masters in place, where the ECO also mends a setup miss
``ECO_SWAP_TARGET``     setup slack in ps at which that swap stops (10)
``ECO_SETUP_MARGIN``    setup margin in ps for the repair of the new cells (20)
``ECO_PICTURE_AREA``    area of ``make eco-picture`` in um, the whole engine
                        by default
======================  ==========================================================

2 Building and checking
=======================

Every target takes ``ECO=NAME``. The patched copy of the checkout and the
ECO's reports are in ``build/eco/NAME``, the stock flow's files in its variant
``eco_NAME`` of the engine.

===========================  =====================================================
command                      result
===========================  =====================================================
``make eco-synth``           the checkout copied to ``build/eco/NAME/tree``, the
                             patch applied and the engine synthesized there
``make eco-engine``          the cones of the changed registers in the frozen
                             engine, routed, with GDS and DEF in
                             ``build/eco/NAME/final.*`` and the list of changes
                             in ``eco_changes.txt``
``make eco-abstract``        the ECO engine's LEF and Liberty at SS, TT and FF
``make eco-equiv``           the patched synthesis against the patched RTL, then
                             the ECO's final netlist against that synthesis
``make eco-pin-arcs``        each pin's setup, hold and clock-to-output against
                             the frozen engine's views
``make eco-signoff``         sign-off with ``signoff/kribi_engine-eco.toml``
``make eco-picture``         the ECO's cells highlighted on the layout
``make signoff ECO=NAME``    the release's sign-off, then the four checks above
===========================  =====================================================

3 Adding an ECO
===============

1. State the change in the specification first, as for any change of
   function, and make it in a working copy of the RTL and tests. Every bench
   run and the engine's equivalence must pass there.
2. Write the difference as ``eco/NAME.patch`` against the frozen commit, and
   name the registers whose next state changes in ``eco/NAME.mk``.
3. Run ``make eco-engine ECO=NAME`` and read ``eco_changes.txt``. The stage
   adds the cone gates in free sites with every other cell locked, and
   removes the gates that drive nothing after the change.
4. List every removed cell under ``except`` of the ``[frozen]`` table in
   ``signoff/kribi_engine-eco.toml``, with the reason, and run ``make
   eco-signoff ECO=NAME``. The ``[frozen]`` check holds the ports, pins, pin
   order, outline and placement of the frozen engine.
5. Compare the ECO engine's pin arcs with the frozen engine's (``make
   eco-pin-arcs``). The top is built on the frozen engine's views, so an ECO
   that changes a pin's arcs needs the top's timing checked again on the
   ECO's views before the hand-off.

Note that the ECO's final netlist keeps the frozen synthesis outside the
changed cones. Its equivalence with the patched RTL is therefore proved in two
steps, through the synthesis of the patched sources, since a direct proof
found no relation between the registers on release 1.3's engine.
