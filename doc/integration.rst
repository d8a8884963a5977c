.. ============================================================================
.. integration.rst : notes for the chip that instantiates the block
.. ============================================================================

=============================
Kribi-IRC Integration Notes
=============================

Kribi-IRC is delivered as one hard block, ``kribi``, of 749.808 x 184.68 um
(138,475 um2). It holds the top's own logic and four copies of the hardened
engine ``kribi_engine`` (339.84 x 85.86 um), in two mirrored pairs about a
spine along the long axis (Specification 7.1). The block takes bin vectors
from the 1,024-bin FFT at its west edge and delivers the equalized vectors
to the demapper at its east edge, on the core clock ``clk`` at 1.35 GHz,
with an AHB-Lite register port on ``hclk``. It is built with ``LANES`` = 3,
so the input must be paced as section 4 states.

The block stands between the LDPC decoder array to the north and the next
sector's combiner to the south and has no pins on those edges. It routes
signals on M2 to M7 and carries its supply mesh on M8 and M9, so no layer
over it is left free for the chip's routing.

Both levels of release 1.4 are laid out afresh from the RTL at the
outlines of release 1.3, and the engine's signal pins stand where release
1.0 placed them (``make pin-check`` in run C8). Release 1.5 has the same
RTL, constraints and layout scripts, and its run C9 built both final DEFs
again with the SHA-256 of C8's. The cells of both levels in run C8 are
listed below.

======  =================  ============  ============  ======================
level   synthesized cells  placed cells  SLVT share    hold buffers
======  =================  ============  ============  ======================
engine  78,477             93,191        23.3%         8,084, 4.65% of area
top     18,541             25,115        12.4%         2,637, 5.53% of area
======  =================  ============  ============  ======================

The synthesized cells are sign-off's count. The SLVT and hold-buffer shares
are those of ``make measure`` (limits 28% and 7%).

Run C9, ``make signoff MEASURE_RUN=C9`` from a clean checkout of commit
1a675ac, which is release 1.5, gave SIGNOFF PASS at the engine (28 checks)
and at the top (29 checks), whose mutant draw over all modules caught 26 of
30 with the case ``p_floor``. Every one of the project's own checks that
``make signoff`` runs passed: the measurements, the scan enable timing, both
scan checks, the three equivalence checks and the four-state reset check,
and every measurement table equals C8's. The release bars of both levels
passed on C9's build. Run C8 (commit 43409c6, release 1.4) gave the same
figures, with SIGNOFF OPEN at the top on its mutant draw (25 of 30).
Release 1.3 (commit e78ffbc) was signed off in run C6, release 1.2 (commit
b4b385c) in run C4, release 1.1 (commit 68ad5d7) in run C3 and release 1.0
(commit 29847e1) in run C2. Each figure below names the
run that made it, with the run names of the run table, or the document
section that it comes from. Section 10 lists what has not been checked.


1 Pins
======

1.1 Placement
-------------

Every pin stands on the west or the east edge, in one column on each. Both
columns are centred on the spine's centre line at y = 92.34 um, where the
clock and the buses enter the strip. Pins are 0.576 um apart, and neighbours
alternate between M4 and M6, starting with M4 at the north end of each
column. West pins stand at x = 0 and east pins at x = 749.808 um. Within a
bus the lowest bit is the northmost.

The groups are listed below from north to south, with the y range of their
pin centres as the top's floorplan script (``flow/kribi/floorplan.tcl``) sets
them. The placed pins stand on the nearest routing track.

=====  ===================  =============================================  ====  =================
edge   group                ports                                          pins  y (um)
=====  ===================  =============================================  ====  =================
west   AHB-Lite             ``hclk``, ``hresetn``, ``hsel``,               88    171.25 to 121.14
                            ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
                            ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
                            ``hrdata[31:0]``, ``hreadyout``, ``hresp``
west   input stream, upper  ``in_valid``, ``in_start``, ``in_data[46:0]``  49    120.56 to 92.92
west   core clock           ``clk`` (M6)                                   1     92.34
west   input stream, lower  ``in_data[95:47]``                             49    91.76 to 64.12
west   reset and scan       ``rst_n``, ``scan_en``, ``scan_in[8:0]``       11    63.54 to 57.78
east   output stream        ``out_valid``, ``out_start``,                  98    122.87 to 67.00
                            ``out_data[95:0]``
east   scan outputs         ``scan_out[8:0]``                              9     66.42 to 61.81
=====  ===================  =============================================  ====  =================

The input bus is split about ``clk``, so that the clock enters at the centre
line. On the east edge ``out_data[51]`` (M6) stands on the centre line.

1.2 Port budgets
----------------

The constraints of both modes (``constraints/kribi.func.sdc`` and
``constraints/kribi.shift.sdc``) give each group the budget below, outside
the block. Every budget counts from the mean clock arrival at the block's
port registers (section 2.2), and every minimum delay outside is 0 ps. The
constraints drive every input from a ``BUFx4_ASAP7_75t_L`` and load every
output with 10 fF.

=================================  =====  =====================  =====================
ports                              clock  ``func`` mode          ``shift`` mode
=================================  =====  =====================  =====================
``in_valid``, ``in_start``,        clk    input 300 ps           input 300 ps
``in_data``
``out_valid``, ``out_start``,      clk    output 330 ps          output 330 ps
``out_data``
AHB-Lite inputs with ``hresetn``   hclk   input 1.25 ns          input 1.25 ns
AHB-Lite outputs                   hclk   output 1.25 ns         output 1.25 ns
``scan_in[7:0]``                   clk    input 300 ps           input 3 ns
``scan_out[7:0]``                  clk    output 330 ps          output 3 ns
``scan_in[8]``, ``scan_out[8]``    hclk   1.25 ns each way       3 ns each way
``scan_en``                        clk    held at 0, not timed   input 3 ns
``rst_n``                          none   asynchronous, 740 ps   asynchronous, 740 ps
                                          to its synchronizers   to its synchronizers
=================================  =====  =====================  =====================

In the ``func`` mode ``scan_en`` is held at 0, so the scan ports carry no
data there and ``scan_en`` starts no timed path. Sign-off holds it at 1 in
the ``shift`` mode, and ``make scan-en-timing`` times it instead, from the
constraints of that mode read with ``SCAN_EN_TIMED`` set. ``scan_en`` then
keeps its 3 ns input delay, with the same budget against ``hclk`` for the
``hclk`` flip-flops of chain 8, and both levels are timed flat with their
parasitics at the 10 ns shift period, from the port to the SE pin of every
scan flip-flop and clock gate. The settling time is the latest arrival at
those pins after ``scan_en`` changes at the port, at SS. The earliest
arrival, at FF, is what hold depends on.

The results of run C8 are given below, in ps. At SS ``scan_en`` settles at
every SE pin 2,630.0 ps after it changes at the port, so a change of
``scan_en`` with its 3 ns input delay is settled 4,225.9 ps before the next
edge of the 10 ns shift clock.

======  ================  ===========  ===========  ==========  ========  ========
corner  scan flip-flops   clock gates  setup slack  hold slack  latest    earliest
======  ================  ===========  ===========  ==========  ========  ========
SS      69,527 of 69,527  500 of 500   4,225.9      62.5        2,630.0   132.5
FF      69,527 of 69,527  500 of 500   5,596.6      20.0        1,309.5   70.9
======  ================  ===========  ===========  ==========  ========  ========


2 Clocks
========

2.1 Clock ports
---------------

The block has two clocks, which are asynchronous to each other. Every
flip-flop and SRAM is on ``clk``, directly or through an engine's clock
gate, except the AHB slave and its handshake, which are on ``hclk``
(Specification 7.2). Every crossing passes a two-stage synchronizer or the
access handshake, and the constraints bound each crossing to 740 ps without
a hold check. The clocks are listed below.

========  ============================  ==========  ==========  =================
clock     pin                           ``func``    ``shift``   uncertainty
========  ============================  ==========  ==========  =================
``clk``   west, M6, y = 92.34 um        740.7 ps    10 ns       setup 22 ps,
                                                                hold 8 ps
``hclk``  west, M4, y = 171.25 um       2.5 ns      10 ns       setup 22 ps,
                                                                hold 8 ps
========  ============================  ==========  ==========  =================

Timing is checked in both modes at the slow corner (SS) and the fast corner
(FF), with 5% on-chip variation on cells and wires. ``hclk`` may also run
slower than 2.5 ns, at any phase to ``clk``, and the wait states and reset
lengths given in ``hclk`` cycles then still hold (Interface Specification
4.1, Specification 6).

2.2 Latency and the port reference
----------------------------------

``clk`` runs along the spine in a trunk to the block's centre and splits
equally to the two engine pairs. The top's registers hang on a tree of their
own, delayed to the engines' register latency, in a window derived from the
hierarchy's skew budget and the spine hops (Specification 7.2). The
top's tree is built of SLVT buffers and aimed at the centre of that window.
The latency budget at the slow corner is listed below with the figures of
the latency table of run C8 (``runs/latency_table_ss.rst``), timed flat
across both levels.

==========================================  ============================  ========================  =====
segment                                     budget at SS                  measured at SS            run
==========================================  ============================  ========================  =====
``clk`` port to each engine clock pin       300 ps, the four within       228.2 to 230.7 ps,        C8
                                            20 ps                         spread 2.5 ps
engine clock pin to its registers and       180 to 240 ps, skew 60 ps     181.9 to 226.4 ps,        C8
SRAM clock pins                             or less                       skew 44.4 ps
``clk`` port to the top's registers         engine pin arrival plus       181.7 to 207.6 ps after   C8
                                            150 to 270 ps                 the pins
longest insertion delay                     600 ps or less (required      457.0 ps                  C8
                                            650 ps or less)
skew across the hierarchy                   120 ps or less                46.9 ps                   C8
==========================================  ============================  ========================  =====

The port budgets of section 1.2 count from the mean clock arrival at the
block's port registers (design review R20, Interface Specification 3.3). The
port registers are top registers, so the specification derives their window
as the engine pin arrival plus 150 to 270 ps at the slow corner. With the
engine pins at their budget of 300 ps the port registers are clocked at most
570 ps after the ``clk`` port.

In run C8 the top's registers have their mean arrival 189.8 ps after the
mean engine pin arrival of 229.4 ps, that is 419.2 ps after the ``clk`` port
at SS (latency table of C8, sections 1 and 3). The FFT's launching registers
and the demapper's capturing registers must be clocked at this arrival,
419.2 ps after the block's ``clk`` port at SS. This is 4.5 ps later than the
414.7 ps of release 1.3 (run C6) and 31.2 ps earlier than the 450.4 ps of
release 1.2 (run C4). The 493.4 ps of release 1.0 (run C2, 244.0 ps after the engine pins)
no longer holds either, because the top's tree is now aimed at the centre of
its window. At the fast corner the latency table of C8 gives the top's
registers 126.6 ps after the mean engine pin arrival of 171.3 ps, 297.9 ps
after the ``clk`` port. The specification
states the window at the slow corner only and derives none at the fast
corner. The arrival at the AHB port registers on ``hclk`` is not measured.

The engine's window holds for the edge that the top's trunk gives its pin.
The engine timed alone with the BUFx4 of its constraints at the clock port
reads its registers about 18 ps later (199.9 to 244.3 ps after the port
against 181.9 to 226.4 ps flat, engine drive table of C8). The spine hops
between the top's and the engines' registers are timed flat in all four
placements and meet, the closest with 70.0 ps of setup margin at SS and
26.8 ps of hold margin at FF (C8). The mean arrival at the stream port
registers has not been reported on its own, apart from that of all the top's
registers.


3 Resets
========

3.1 Reset ports
---------------

Each clock domain has its own reset, and a reset of one domain alone leaves
the other working (Specification 6). The resets are listed below.

=============  ==============================  ================================  ======================
reset          timing at the pin               clears                            minimum asserted length
=============  ==============================  ================================  ======================
``rst_n``      asynchronous, active low,       input framing, block counter and  16 ``hclk`` cycles
               two-stage synchronizer into     sequencer, merge, configuration   and 54 ``clk`` cycles
               ``clk``                         and status registers, every       (40.0 ns)
                                               engine
``hresetn``    synchronous to ``hclk``,        the AHB slave alone               8 ``hclk`` cycles
               active low, released on an                                        (20 ns, 27 ``clk``
               ``hclk`` edge with the AHB                                        cycles)
               input budget
=============  ==============================  ================================  ======================

Each reset is also synchronized into the other domain and clears that side
of the access handshake (Specification 7.4). The minimum lengths count
cycles of both clocks, so both clocks must run while either reset is
asserted. The core reset leaves its synchronizer into three registered
copies (west end, centre, east end), and a reset register near each engine
drives its reset pin, so the engines' reset pins follow the fourth ``clk``
edge after ``rst_n`` changes (Specification 7.4). The configuration is kept
while ``hresetn`` alone is asserted.

3.2 After a reset
-----------------

After ``rst_n`` every register holds its reset value, the quiet-block
sequencer is off until ``CTRL.seq_en`` is written, and each engine
initialises its P, W and G memories in the 256 ``clk`` cycles after its
reset ends (Specification 4.8). The outcomes of traffic in the first cycles
after a reset are listed below.

=================================================  ==========================================  ================================
event                                              outcome                                     source
=================================================  ==========================================  ================================
AHB access while ``rst_n`` is low                  ERROR, nothing performed                    Interface Specification 4.1
AHB access after the ``rst_n`` release, before     ERROR, nothing performed. The testbench     Interface Specification 4.1,
the slave sees the release through its             repeats it and allows at most four ERROR    Specification 10.5
synchronizer                                       answers.
AHB access in the first ``hclk`` cycle after       taken                                       Interface Specification 4.4
``hresetn`` is released, ``rst_n`` high
AHB access in flight when ``rst_n`` is asserted    ERROR unless the slave saw the              Interface Specification 4.4
                                                   acknowledgement first, also for an access
                                                   already performed, whose effect the reset
                                                   clears
AHB access in flight when ``hresetn`` is           performed only if its access cycle came     Interface Specification 4.4
asserted                                           first. A ``G_DATA`` write past its access
                                                   cycle is still performed at its engine.
``G_DATA`` write during an engine's                held until the initialisation is done,      Interface Specification 4.3
initialisation                                     acknowledged within 64 ``clk`` cycles
                                                   after it
block start in ``clk`` cycle 0 or 1 after the      may be ignored, and is then ignored as a    Specification 10.5
``rst_n`` release, cycle 0 beginning at the first  whole with all its vectors. The RTL
``clk`` edge that samples ``rst_n`` high           ignores it in cycle 0 only.
block start from ``clk`` cycle 2 after the         taken                                       Specification 10.5
release
``in_valid`` before the first block start          ignored                                     Interface Specification 3.1
=================================================  ==========================================  ================================

The testbench runs ``resets``, ``reset_edges`` and ``random_start`` cover
these cases at the exact minimum lengths (Specification 10.5), and they
passed among the bench runs of run C8 (commit 43409c6). The four-state
reset check (``make reset-check``) starts both resets from unknown values.


4 Input pacing
==============

At 3 lanes the four engines accept 0.4 vectors a cycle (Specification 5.2).
The upstream paces whole data blocks, not single vectors. The bin 1023
of each data block must be driven at least ``BLOCK_CYCLES`` = 2,560 cycles
after the bin 1023 of the previous data block. ``in_valid`` is otherwise
free, so a block may arrive as a burst of 1,024 consecutive vectors and be
followed by idle cycles. Quiet blocks, sent or dropped, and abandoned blocks
are not counted and start no spacing, and the first data block after
``rst_n`` has no predecessor (Interface Specification 3.1).

For each complete data block ``out_valid`` and ``out_start`` rise exactly
``MERGE_OFFSET`` = 1,665 cycles after the cycle in which its bin 1023 is
driven, and 1,024 vectors follow on consecutive cycles. Quiet and abandoned
blocks give no output (Interface Specification 3.2).

A data block that comes too early is reported by the sticky bits of
``STATUS`` below (Interface Specification 4.3, Specification 5.2).

===========  ===============================================  =============================
bit          set when                                         effect
===========  ===============================================  =============================
``pace``     a data block's bin 1023 comes less than 2,560    output data free until
             cycles after the previous data block's           ``rst_n``, output block
                                                              timing kept (Interface
                                                              Specification 3.1)
``late``     a subband's completion had not reached the       its data is read anyway
             merge when the merge read it
``skip``     the spacing is 1,650 cycles (``MERGE_OFFSET``    the previous block gives no
             less 15) or less, so the merge restarts its      output
             wait before it has read the previous block
===========  ===============================================  =============================

At a spacing of 1,651 cycles both blocks are still output and ``skip`` is
not set. Under the pacing rule ``late``, ``skip`` and ``overflow`` cannot be
set, so the three bits remain as checks and ``pace`` reports the input that
could set them (Specification 9.2). A write of 1 clears a sticky bit, but
only ``rst_n`` restores defined output data. The testbench run ``pacing``
and the unit bench ``kribi_pace_tb`` cover the rule at 2,560 and 2,559
cycles and the skip threshold (design review L1 and L5).


5 Register port
===============

The register port is a 32-bit AHB-Lite slave on ``hclk``. Its properties
are listed below. The register map and the fields are given in the
Interface Specification, section 4.2, and the outcome of requests that meet
in its section 5.

==========================  ====================================================
item                        behaviour
==========================  ====================================================
transfers taken             ``hsel``, ``hready`` and ``htrans[1]`` high (NONSEQ
                            and SEQ alike)
IDLE and BUSY               zero-wait OKAY
size                        words only (``hsize`` = 2). Other sizes get ERROR.
address                     byte address ``haddr[11:0]``, ``haddr[1:0]`` not
                            decoded
wait states                 ``hreadyout`` stays low until the access has
                            completed in the ``clk`` domain, at most 5 ``hclk``
                            cycles (6 back to back) and longer for ``G_DATA``
                            (Interface Specification 4.1 and 5.2)
read data                   valid in the cycle in which ``hreadyout`` rises
unmapped addresses          read 0, writes ignored, OKAY
read-only registers         writes ignored, OKAY
ERROR response              two cycles, for a size other than a word and for
                            any access while the core is in reset
==========================  ====================================================

Every register is on ``clk`` and reset by ``rst_n`` alone. The registers
fall into the groups below.

===============  =========================================  ==========================================
addresses        registers                                  use
===============  =========================================  ==========================================
0x000            ``ID`` (0x4B524943)                        identification
0x004 to 0x010   ``CTRL``, ``QUIET``, ``LAMBDA``, ``MU``    sequencer, LMS, slicer order, forgetting
                                                            factor, LMS step
0x014 to 0x01C   ``STATUS``, ``QUIET_DROPS``, ``BLOCKS``    sticky events, live state, counters
0x020 to 0x02C   ``GAIN_0`` to ``GAIN_3``                   complex gain of each stream
0x030 to 0x04C   ``PWR_DATA_*``, ``PWR_QUIET_*``            mean power of each stream
0x050, 0x054     ``G_ADDR``, ``G_DATA``                     initial equalizer, loaded word by word
===============  =========================================  ==========================================

A link can be brought up in the order below, which keeps every write
clear of the order-free cases of the Interface Specification, section 5.

#. Release both resets and wait until an access is taken (section 3.2).
#. Write ``GAIN_s``, ``LAMBDA``, ``MU`` and ``CTRL`` with ``qam`` set and
   ``lms_en`` at 0, since ``lms_en`` is 1 after reset.
#. Load the initial equalizer through ``G_ADDR`` and ``G_DATA`` while no
   data block is in the lanes.
#. Set ``QUIET.phase`` and ``CTRL.seq_en``, and ``CTRL.lms_en`` once G is
   loaded.
#. Start the paced input and read ``STATUS`` for sticky events.


6 Scan
======

6.1 Chains
----------

The block has nine scan chains on the ports ``scan_en``, ``scan_in[8:0]``
(west) and ``scan_out[8:0]`` (east), and shifts at 100 MHz on both clocks.
Flip-flops are swapped for the kit's scan flip-flops after the floorplan and
stitched by placed location (``flow/common/scan_swap.tcl``,
``flow/common/scan_stitch.tcl``). Chain k of 0 to 7 runs from ``scan_in[k]``
through a horizontal band of the top's ``clk`` flip-flops, first those west
of the die's centre, then through chain k of engines 0, 1, 2 and 3 in turn,
then through the band's flip-flops east of the centre to ``scan_out[k]``.
Chain 8 holds the ``hclk`` flip-flops. The twelve flip-flops of the
synchronizers stay outside the chains. The chains are listed below as the
trace of section 6.3 found them in the final netlists of run C8, with
4,259 scan flip-flops in the top and 16,317 in each engine. The engine's
chains hold 2,039 or 2,040 flip-flops.

=====  ========  ============  ====================  ======  ========
chain  clock     top flops     engine flops (each)   length  inverted
=====  ========  ============  ====================  ======  ========
0      ``clk``   522           2,039                 8,678   no
1      ``clk``   522           2,040                 8,682   no
2      ``clk``   522           2,039                 8,678   no
3      ``clk``   522           2,040                 8,682   no
4      ``clk``   522           2,040                 8,682   no
5      ``clk``   522           2,039                 8,678   no
6      ``clk``   522           2,040                 8,682   no
7      ``clk``   523           2,040                 8,683   yes
8      ``hclk``  82            none                  82      no
=====  ========  ============  ====================  ======  ========

Each length is the sum of the top's flip-flops and four engine chains. Each
scan flip-flop feeds the next from its inverted output, so a chain's
polarity follows its length.

The top's RTL ties ``scan_out`` to 0, and the chains exist only in the
layout netlist. Scan patterns must therefore be simulated on the final
netlist.

6.2 Scan enable and clock gates
-------------------------------

``scan_en`` drives the scan enable of every scan flip-flop and the test
enable of every clock gate (Specification 7.5). The gates are in the
engines only, and with ``scan_en`` high every gate passes every edge, so
the chains shift through gated and free flip-flops alike. The top has no
clock gates. The layout flow leaves ``scan_en`` free so that the shift paths
get hold repair, and only the sign-off modes hold it, at 0 in ``func`` and
at 1 in ``shift`` (design review R10). Once the top's tree is built, the
free ``scan_en`` also takes the shift mode's minimum input delay of 0
against both clocks, so that repair pads its branches to the flip-flops
near the port (design review G4). Section 1.2 gives its timing.

6.3 Scan check
--------------

``make scan-check-engine`` and ``make scan-check-top`` trace every chain of
the final netlist from ``scan_in[k]`` to ``scan_out[k]``
(``tb/scan/scan_trace.py``). The trace fails unless every scan flip-flop
lies in exactly one chain with its scan enable on ``scan_en``, each chain
has one clock and each engine chain is passed once. The simulator then
shifts random bits through every chain at 10 ns (``tb/scan/kribi_scan_tb.sv``)
and compares 256 bits at ``scan_out`` after each chain is flushed. The
trace and the shift simulation passed at both levels in run C8.


7 Power
=======

7.1 Supply current
------------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V. The power figures
are measured on the testbench's workload and count each SRAM at the
specification's estimate (1.5 mW for a 256x64 SRAM, 0.9 mW for the others,
Specification 7.3). Each current is the power divided by the supply of
0.7 V, so the engine's 94.74 mW gives 94.74 / 0.7 = 135.3 mA. The block's
power counts each engine at the 94.74 mW of the engine's own run, and the
top's own logic is the block less four engines (17.30 mW, taken from the
unrounded figures of 396.27 and 378.97 mW). The figures are listed below.

==============================  ==================  ======================  =====================
item                            power               current on each rail    run
==============================  ==================  ======================  =====================
one engine, 3 lanes             94.74 mW            135.3 mA                C8
four engines                    378.97 mW           541.4 mA                4 x C8
top's own logic, 3 lanes        17.30 mW            24.7 mA                 C8, block less 4 x C8
block, 3 lanes                  396.27 mW           566.1 mA                C8
block, 8 lanes                  543.3 mW            776 mA                  S5
==============================  ==================  ======================  =====================

At 8 lanes each engine drew 130.8 mW. At 3 lanes the top's own logic draws
about 4% of the block.

7.2 Grid and bumps
------------------

The engines end their grid with M6 straps of 0.288 um every 4.32 um, which
are their supply pins. The top joins them with M7 straps and carries its
mesh on M8 and M9 (``flow/kribi/pdn.tcl``). The top's straps are listed
below.

=====  ===========  =========  ========  ==========================================
layer  direction    width      pitch     use
=====  ===========  =========  ========  ==========================================
M7     north-south  0.544 um   2.916 um  joins the engines' M6 straps, 37% of M7
                                         for both rails
M8     east-west    2.0 um     6.4 um    carries current to the bump columns,
                                         31% of the layer for each rail
M9     north-south  2.0 um     6.48 um   takes the bumps, 31% of the layer for
                                         each rail
=====  ===========  =========  ========  ==========================================

On M8 and M9 the VDD and VSS straps alternate every 3.2 um. The M7 and M9
pitches divide the 349.92 um between the two engine columns, so all four
engines meet the same straps. The drop check
assumes bumps on a 50 um pitch in both directions for each rail, in the same
four rows at y = 24.36, 74.36, 124.36 and 174.36 um, with the VSS columns
offset from the VDD columns by half a pitch in x (``flow/kribi/bumps.py``).
Each bump is a 16 um pad that feeds every M9 strap of its rail under it, at
a point every 2 um along its width. The columns are listed below.

====  =======================================  =======  ====================
rail  columns (x, um)                          bumps    feed points
====  =======================================  =======  ====================
VDD   47.452 + 50 n, n = 0 to 13               56       1,224
VSS   22.452 + 50 n, n = 0 to 14               60       1,296
====  =======================================  =======  ====================

The centre lines of the two engine pairs lie at x = 209.952 and 559.872 um,
each midway between a VDD and a VSS column, about 12.5 um from each. The
drop figures below hold for this pattern, so the chip's bumps must feed the
block's M9 straps at these points or more densely.

7.3 IR drop
-----------

The static drop limit of 3% of each rail (21 mV) is shared out as 0.5%
inside the engine and 2.5% in the top, because the drops of the two levels
add (Specification 7.3). The drop check draws each engine's current into the
top's grid along the engine's vertical centre line, so the top's figure
depends on where the straps fall against that line. The figures are listed
below.

=================  =====  ==================  ==========================================
level              share  drop VDD / VSS      run
=================  =====  ==================  ==========================================
engine             0.5%   0.190% / 0.202%     C8, at the SRAM clock buffers
                                              ``sram_clkbuf_6`` and ``_9``
top                2.5%   1.934% / 1.883%     C8, at engines 1 and 0
both levels        3%     2.125% / 2.085%     C8, sum of the two
=================  =====  ==================  ==========================================

Every drop figure rests on the SRAMs' estimated power.


8 Engine abstract and timing model
==================================

8.1 Making the views
--------------------

``make abstract-engine`` writes the engine's LEF and its timing models at
the slow, typical and fast corners from the engine's final database
(``flow/kribi_engine/abstract.tcl``). Each corner is written in a session of
its own, because with several corners loaded every model took the slow
clock-to-output. Each session extracts the parasitics of the routed engine
and reads the engine's ``func`` constraints without their
``set_driving_cell`` lines, so that no driving cell on the clock port is
counted into the arcs. The clock's source latency is set to 0, the engine's
propagated clock tree is counted into the arcs, and ``scan_en`` is left
free, so the model holds the arcs of both modes. The LEF is written in the
slow session, with each layer that the engine occupies blocked over the
outline. ``make handoff`` writes the same views with the netlists,
parasitics and constraints of both levels and lists them with the run and
commit of each (Hand-off Views, sections 2 and 3).

The top of release 1.4 is placed, clocked, routed and signed off on the
views of the engine laid out in the same run (C8), so the top was built on
the arcs that it is signed off with. Release 1.2's top was built on release
1.1's engine and signed off on the ECO engine, and ``make pin-arcs``
compared the two (run C4). With no ECO in release 1.4 there is no second set
of views to compare.

8.2 Checking the model
----------------------

``make model-timing`` (``flow/measure/model_timing.tcl``) times the top with
the engines read as their model at SS and FF, from the top's netlist and
parasitics, and compares the worst setup and hold slack through each engine
pin group with flat timing of the same corner. It fails when a group fails
flat and passes on the model, or is timed on one of them only (Hand-off
Views, section 4). Its results on run C8, as the model's slack less the
flat slack over the eight pin groups of the four engines, are listed below
(``runs/model_timing_ss.rst``, ``runs/model_timing_ff.rst``).

======  ======  ================  ===================  =====
corner  check   least difference  greatest difference  run
======  ======  ================  ===================  =====
SS      setup   -10.6 ps          +5.5 ps              C8
SS      hold    -3.8 ps           +4.4 ps              C8
FF      setup   -8.2 ps           +3.6 ps              C8
FF      hold    -3.6 ps           +4.3 ps              C8
======  ======  ================  ===================  =====

A positive difference is optimistic. The model reads hold up to 4.4 ps
better than flat timing at SS and 4.3 ps at FF, and setup up to 5.5 ps
better at SS and 3.6 ps at FF, so a top timed on the model must keep at
least that much margin. The largest differences are -10.6 ps at SS and
-8.2 ps at FF, both on setup of the input stream group of ``u_engine1``.

8.3 Estimates
-------------

The SRAMs have a typical view only (read data 218 ps after the clock, 50 ps
setup and hold), which every corner's model reads with a derate of 10%
(Specification 8). Every engine port is registered at its pin, so no
port arc of the model passes an SRAM, and in C8 no pin group's worst path
did. The figures below rest on that view or on the SRAMs' estimated
power and are estimates:

* the timing of every path that passes an SRAM, which the engine's own
  slack in C8 (+8.0 ps setup at SS, +12.2 ps hold at FF) includes,
* the SRAM rows of any latency table,
* the engine power of C8 and every IR-drop figure of section 7.


9 Undefined inputs
==================

The outcome of the inputs below is not specified, and the output may stay
undefined until ``rst_n`` (Specification 9.3):

* abandoning a quiet block (an ``in_start`` before its bin 1023),
* abandoning a data block after bin 975, when engine 0 has already completed
  its part and the engines' output slots would fall out of step,
* a valid vector without ``in_start`` after a complete block.

A data block whose bin 1023 breaks the pacing rule of section 4 sets
``STATUS.pace`` and leaves the output data free until ``rst_n``, while the
results that the Interface Specification, section 3.1, lists stay specified.

A ``G_DATA`` write while the lanes run is defined. The block in the lanes
uses the old or the new word, later blocks the new one, and the lanes wait
for it at most one cycle, which moves no lane start and no output
(Interface Specification 5.2).

The response to a word access with ``haddr[1:0]`` other than 0 is not
specified either (Interface Specification 4.1).


10 Not checked
==============

The items below have not been checked, or stand open, at the time of these
notes:

* The clock window at the fast corner, the mean arrival at the stream port
  registers and the arrival at the AHB port registers are not derived as
  budgets.
* The top has no clock gates, because its gated trees could not be balanced
  (R22, R23).
* Mutant survivors of C7 to C9 stand with their tests, proofs or reasons
  in ``runs/mutants.rst``. The top's draw over all modules caught 26 of 30
  in C9, the limit, with the case ``p_floor`` (design review V9); its four
  survivors change no output that the specification fixes.
  The four proofs of ``make proofs`` elaborate and pass and run in CI; the
  restated ``kribi_lms_pair`` no longer covers ``kribi_coef.sv:585``.
* No layout has been made at sizes other than 3 lanes. The RTL and the
  model were run at every size from 3 to 10 lanes and the engine's rebase
  bench at 3 to 10 (design review V4, W1 to W3). The engine's pacing bench
  fails at 8 and 10 lanes (design review P1).
* A ``G_DATA`` write lost between the rebase's read and write of the same
  word is stated but reached by no case (design review V5).
* ``G_DATA`` writes while the lanes run are checked at 3 lanes with the LMS
  off (bench case ``gdata``), and writes about the lane start at 3 and 10
  lanes with the LMS off and on (``gdata_edge``, ``gdata_edge_lms``). A
  copy into G slot 1 is reached by no top case at 3 or 10 lanes, only by
  the engine's rebase bench at 8 lanes. Writes sent back to back during a rebase are
  run at 3 to 10 lanes with the LMS on and off by ``make rebase-margins``,
  which checks their timing against the lanes' schedule and every G read,
  filled slot and the G memory against a shadow of the G port. The outputs
  of the lanes with the LMS on after such writes are not compared with the
  model.
* SRAM timing and power rest on typical-only views and estimates (section
  8.3).
