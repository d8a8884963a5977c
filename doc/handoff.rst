.. ============================================================================
.. handoff.rst : views handed to chip integration
.. ============================================================================

============================
Kribi-IRC Hand-off Views
============================

1 Design
========

Kribi-IRC is handed over as the routed top level ``kribi`` with its four
copies of the hardened ``kribi_engine``, on ASAP7 at 1.35 GHz. Chip
integration receives the top's GDS with the engines merged, the LEF of both
levels, the engine's timing model, the netlists and parasitics of both levels
and their constraints by mode. ``make handoff`` writes them into
``build/handoff`` from the built databases and the sign-off folders, and
lists them in ``build/handoff/manifest.rst`` with their size, SHA-256 sum and
the layout run and commit that each comes from. Nothing of the folder is
committed.

2 Contents
==========

The files of the hand-off are listed below. LEVEL is ``kribi`` or
``kribi_engine``, CORNER is ``SS``, ``TT`` or ``FF`` and MODE is ``func`` or
``shift``.

===============================  ==========================================================
file                             content
===============================  ==========================================================
``gds/kribi.gds``                top layout with the engine's layout merged in its four
                                 places
``lef/kribi.lef``                abstract of the top
``lef/kribi_engine.lef``         abstract of the engine, as the top was placed on
``lib/kribi_engine_CORNER.lib``  timing model of the engine, one corner a session
``netlist/LEVEL.v``              final netlist, as sign-off read it
``spef/LEVEL.CORNER.spef``       parasitics that sign-off extracted
``sdc/LEVEL.MODE.sdc``           constraints of the checkout, whose port budgets use the
                                 sign-off command's SDC procedures
``sdc/LEVEL.MODE.applied.sdc``   the same constraints as sign-off applied them at SS, port
                                 by port, in ns
``manifest.rst``                 the list above with sizes, sums, runs and commits
===============================  ==========================================================

The kit's SRAMs have no layout, so their cells are empty in the GDS, and their
timing rests on a typical-only view. Every figure that depends on them is an
estimate. ASAP7 has one set of extraction rules, so the SPEF files of the
three corners are equal.

3 Making the views
==================

The inputs are make variables, so that the views can be made from any routed
database of the design. Their defaults are the paths that ``make signoff``
builds. The runs and commits have no default and must be given.

===================  ================================  ================================================
variable             default                           use
===================  ================================  ================================================
``ENGINE_DB``        ``build/kribi_engine/stages/``    engine database, for its LEF and timing model
                     ``6_final.odb``
``TOP_DB``           ``build/kribi/stages/``           top database, for its LEF
                     ``6_final.odb``
``ENGINE_GDS``       ``build/kribi_engine/final.gds``  engine layout
``TOP_GDS``          ``build/kribi/final.gds``         top layout
``TOP_DEF``          ``build/kribi/final.def``         engine placements for the GDS check
``ENGINE_SIGNOFF``   ``build/signoff/kribi_engine``    engine netlist, parasitics, applied constraints
``TOP_SIGNOFF``      ``build/signoff/kribi``           top netlist, parasitics, applied constraints
``ENGINE_RUN``       none                              layout and sign-off run of the engine
``ENGINE_COMMIT``    none                              commit of that run
``TOP_RUN``          none                              layout and sign-off run of the top
``TOP_COMMIT``       none                              commit of that run
===================  ================================  ================================================

Each timing model is written in a session of its own, from parasitics
extracted in that session and from the engine's constraints without their
``set_driving_cell`` lines, as the flow writes the views that the top is
placed on. With several corners loaded, every view would take the slow
clock-to-output, and a driving cell on the clock port would be counted into
every arc. ``scan_en`` is left free, so the model holds the arcs of both
modes.

4 Checks
========

The target fails when a run or commit is not named, when an input is missing,
when a view is empty, or when the manifest and the folder disagree. The merged
GDS is checked before it is written: the engine cell must hold the same
shapes and instances as the engine's own GDS, the top must place it exactly
where the top's DEF places the engines, and no cell may be empty except the
kit's SRAMs.

The timing model is held against flat timing by ``make model-timing``. It
times the top on the engine's model at SS and FF, with the top's netlist and
parasitics, and compares the worst setup and hold slack through each engine
pin group with those of the flat run of the same corner. A group that fails
flat must fail on the model too. ``ENGINE_MODEL_SS`` and ``ENGINE_MODEL_FF``
name the models, by default the flow's views in ``build/kribi_engine/abstract``.

5 Results on release 1.3
========================

Release 1.3 is commit e78ffbc, signed off at both levels in run C6
(``make signoff MEASURE_RUN=C6`` from a clean checkout). Both levels are
laid out afresh, the engine from the recovered RTL and the top on that
engine's views. ``make handoff ENGINE_RUN=C6 ENGINE_COMMIT=e78ffbc
TOP_RUN=C6 TOP_COMMIT=e78ffbc`` on C6's build wrote the 22 files of the
hand-off and its manifest (record ``runs/c6_release.rst``, the files not
committed). That manifest notes changes not committed in the checkout: the
figures that C6's ``--record`` wrote into ``runs/signoff.csv``, committed
since.

The views of release 1.2 (commit b4b385c, run C4) were made by ``make
handoff ENGINE_RUN=C4 ENGINE_COMMIT=b4b385c TOP_RUN=C4 TOP_COMMIT=b4b385c``
on C4's build, which wrote the 22 files of the hand-off and its manifest
(record ``runs/c4_release.rst``, not committed). That manifest notes changes
not committed in the checkout: the figures that C4's ``--record`` wrote into
``runs/signoff.csv``, committed since. The views of release 1.1 were made
from run C3 (commit 68ad5d7, record ``runs/c3_release.rst``) and those of
release 1.0 from run C2 (commit 29847e1, record ``runs/c2_release.rst``).
The first views, from the 8-lane runs R6 and R11, are kept in their run
record.

The model check of C6 is summarized below, as the difference of the
model's slack from the flat slack over the eight engine pin groups of the four
engines (``runs/model_timing_ss.rst``, ``runs/model_timing_ff.rst``). A
positive difference is optimistic.

======  ======  ================  ===================
corner  check   least difference  greatest difference
======  ======  ================  ===================
SS      setup   -14.6 ps          +16.3 ps
SS      hold    -6.0 ps           +4.4 ps
FF      setup   -9.7 ps           +9.5 ps
FF      hold    -4.8 ps           +0.8 ps
======  ======  ================  ===================

The model reads hold up to 4.4 ps better than flat timing at SS and 0.8 ps
at FF, and setup up to 16.3 ps better at SS (configuration group of
``u_engine0``) and 9.5 ps at FF, so the top keeps at least that much margin
over what it reads on the model. No group's worst path passes an SRAM,
since every engine port is registered at its pin, so none of these figures
rests on the SRAMs' typical-only views. The full tables and the other results of these runs are
kept in the run records.
