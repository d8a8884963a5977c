===================================
Kribi-IRC Interface Specification
===================================

1 Interfaces
============

Kribi-IRC has one input stream from the FFT and one output stream to the
demapper, both on ``clk``, a 32-bit AHB-Lite slave on ``hclk`` for its
registers, and scan ports. Each of its four engines (``kribi_engine``) has its
own port set towards the top. This document gives what is seen at these ports
and registers. The arithmetic behind the data is given in the Kribi-IRC
Specification, section 4, and the timing rules in its section 5.


2 Top ports
===========

The ports of ``kribi`` are listed below. The input stream, AHB-Lite, clock,
reset and scan inputs are on the west edge, the output stream and scan outputs
on the east edge.

================  ===  =====  ======  ==============================================
port              dir  width  clock   function
================  ===  =====  ======  ==============================================
``clk``           in   1              core clock, 740.7 ps
``rst_n``         in   1      async   core reset, active low
``in_valid``      in   1      clk     ``in_data`` holds a bin vector
``in_start``      in   1      clk     with ``in_valid``: bin 0 of a block
``in_data``       in   96     clk     bin vector (layout below)
``out_valid``     out  1      clk     ``out_data`` holds an output vector
``out_start``     out  1      clk     with ``out_valid``: bin 0 of a block
``out_data``      out  96     clk     output vector y
``hclk``          in   1              AHB clock, 2.5 ns or longer, asynchronous
``hresetn``       in   1      hclk    AHB reset, active low, synchronous
``hsel``          in   1      hclk    slave select
``haddr``         in   12     hclk    byte address
``htrans``        in   2      hclk    transfer type
``hwrite``        in   1      hclk    write
``hsize``         in   3      hclk    transfer size, 2 (word) only
``hwdata``        in   32     hclk    write data
``hready``        in   1      hclk    previous transfer complete
``hrdata``        out  32     hclk    read data
``hreadyout``     out  1      hclk    transfer complete
``hresp``         out  1      hclk    0 OKAY, 1 ERROR
``scan_en``       in   1              scan shift enable
``scan_in``       in   9              chain inputs (chain 8 on ``hclk``)
``scan_out``      out  9              chain outputs
================  ===  =====  ======  ==============================================

A vector word carries stream s in bits 24s+23 to 24s, with I in bits 24s+11 to
24s and Q in bits 24s+23 to 24s+12, two's complement.


3 Streams
=========

3.1 Input
---------

A block starts in a cycle with ``in_valid`` and ``in_start`` both high, and
the block's bins are the vectors of that cycle and the following ``in_valid``
cycles, counted 0 to 1023. The rules below apply.

* ``in_valid`` may be low in any cycle inside or between blocks. Every
  ``in_valid`` cycle carries the next bin.
* ``in_start`` without ``in_valid`` is ignored.
* ``in_valid`` before the first block start after ``rst_n`` is ignored.
* The bin 1023 of each data block must be driven at least ``BLOCK_CYCLES``
  cycles (2,560 at 3 lanes) after the bin 1023 of the previous data block.
  Quiet blocks, sent or dropped, and abandoned blocks are not counted, and
  ``in_valid`` is otherwise free. A data block that comes too early sets
  ``STATUS.pace`` and leaves only the results of the table below specified.
* An ``in_start`` at a bin count other than 0 abandons the block in progress,
  sets ``STATUS.framing`` and starts a new block. An abandoned block gives no
  output and updates no power register.
* A block may be abandoned only if it is a data block and only before its bin
  975 has arrived. After a complete block the next ``in_valid`` must carry ``in_start``.
  Other input is undefined (Kribi-IRC Specification, section 9.3).

From the bin 1023 of a data block that breaks the pacing rule until ``rst_n``,
the results listed below stay specified. All others are free, among them the
data of every output vector that leaves after that bin, ``STATUS.late``,
``sm_late`` and ``quiet_drop``, ``QUIET_DROPS``, ``STATUS.quiet_busy`` and
whether a held ``QUIET`` or ``CTRL.seq_en`` write takes effect at a block
start.

=========================  =====================================================
result                     after a pacing break
=========================  =====================================================
``STATUS.pace``            set by each data block that breaks the rule
                           (section 4.3)
output blocks              ``out_valid`` and ``out_start`` of each data block
                           as section 3.2 gives, except a block that
                           ``STATUS.skip`` drops (section 4.3)
``STATUS.overflow``        set as section 5.1 gives for the input buffer slot
register port              transfers and read-write registers as without the
                           break
``BLOCKS``, ``PWR_*``,     as without the break, since they depend on the
``STATUS.framing``         input alone
=========================  =====================================================

3.2 Output
----------

For each complete data block ``out_valid`` and ``out_start`` rise exactly
``MERGE_OFFSET`` cycles (1,665 at 3 lanes) after the cycle in which the
block's bin 1023 is driven on ``in_*``. ``out_valid`` then stays high for 1,024 consecutive cycles
with the bins in order, and ``out_start`` is high with bin 0 only. Quiet
blocks, dropped quiet blocks and abandoned blocks give no output. Between
output blocks ``out_valid`` is low and ``out_data`` is not specified.

3.3 Port timing
---------------

The port budgets are listed below. They count from the mean clock arrival at
the block's port registers, so the FFT's launching registers and the
demapper's capturing registers must be clocked at that arrival.

=========================  ========  ================  ===================
interface                  clock     budget outside    mode
=========================  ========  ================  ===================
``in_*``                   clk       300 ps input      func
``out_*``                  clk       330 ps output     func
AHB-Lite inputs            hclk      1.25 ns input     func
AHB-Lite outputs           hclk      1.25 ns output    func
``scan_in``, ``scan_out``  clk       3 ns each way     shift (10 ns clock)
=========================  ========  ================  ===================

The clock arrival at the port registers and its window are given below.

=========================  =====================  ======================
port registers             mean arrival           window (min to max)
=========================  =====================  ======================
input stream (west)        measured at sign-off   measured at sign-off
output stream (east)       measured at sign-off   measured at sign-off
AHB-Lite (west, hclk)      measured at sign-off   measured at sign-off
=========================  =====================  ======================


4 Registers
===========

4.1 Transfers
-------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]``
(NONSEQ or SEQ) are high. IDLE and BUSY transfers get a zero-wait OKAY. Each
access is passed to the ``clk`` domain by a handshake and performed there in
one ``clk`` cycle, its access cycle, and ``hreadyout`` stays low until the
acknowledgement has come back. A read returns in ``hrdata`` the value that
the register held in the access cycle, in the ``hclk`` cycle in which
``hreadyout`` rises. A written value holds from the next ``clk`` cycle, and a
``G_DATA`` write then goes on to the engine (section 4.3).

The wait depends on the phase of the two clocks. An access other than a
``G_DATA`` write keeps ``hreadyout`` low for at most 5 ``hclk`` cycles, or 6
when it comes back to back, its address phase beside the data phase of the
transfer before it, if each synchronizer takes exactly its two stages, as in
simulation. If each takes a third stage, the figures are 6 and 9. They are
the sums, rounded down to whole ``hclk`` cycles, of one ``hclk`` cycle from
the address phase to the request (back to back 2, or 4 with a third stage), up
to 2 ``clk`` cycles into ``clk`` (3), 2 ``clk`` cycles to the
acknowledgement and up to 3 ``hclk`` cycles back (4). The wait of a
``G_DATA`` write is given in section 5.2. The first access after an
``hresetn`` that cut a ``G_DATA`` write short also waits until the engine
has acknowledged that write. Every figure in ``hclk`` cycles holds at an
``hclk`` period of 2.5 ns with ``clk`` at 740.7 ps, and bounds the wait at
any longer ``hclk`` period.

The slave answers ERROR, with the usual two-cycle response (``hreadyout`` low
and ``hresp`` high, then both high), and performs nothing, for:

* an ``hsize`` other than 2 (word),
* an access whose address phase comes while the core is in reset (``rst_n``
  low, or released but not yet seen by the slave through its synchronizer).

An access in flight when ``rst_n`` is asserted can end with ERROR as well
(section 4.4). One whose address phase comes before the slave has seen the
``rst_n`` fall through its synchronizer keeps ``hreadyout`` low for one or
two wait states before its two-cycle ERROR response. ``make reg-delays``
measured every wait of this section at 3 and 10 lanes, with two-stage
synchronizers, over 2,000 transfers at 37 phases of the clocks
(``runs/reg_delays.rst``).

Writes to the read-only registers (``ID``, ``QUIET_DROPS``, ``BLOCKS`` and
``PWR_*``) are ignored with OKAY. Addresses outside the map read 0 and ignore
writes, with OKAY. The response to a word access with ``haddr[1:0]`` not 0 is
not specified.

4.2 Register map
----------------

The registers are listed below. All are on ``clk`` and reset by ``rst_n``
alone, so ``hresetn`` changes none of them. Bits not listed read 0.

=======  ================  =======  ====================================================
address  name              access   fields (reset value)
=======  ================  =======  ====================================================
0x000    ``ID``            RO       0x4B524943
0x004    ``CTRL``          RW       [0] seq_en (0), [1] lms_en (1), [3:2] qam (0)
0x008    ``QUIET``         RW       [2:0] phase (0)
0x00C    ``LAMBDA``        RW       [3:0] m (5). A write clamps the value of its
                                    bits [3:0] to 3 to 10 and ignores the other
                                    bits, so 0x13 gives 3.
0x010    ``MU``            RW       [3:0] m (6)
0x014    ``STATUS``        RO, W1C  sticky: [0] overflow, [1] late, [2] pivot,
                                    [3] framing, [4] quiet_drop, [5] sm_late,
                                    [6] pace, [7] skip (0).
                                    live: [8] quiet_busy, [9] phase_pending
0x018    ``QUIET_DROPS``   RO       [15:0] dropped quiet blocks (0)
0x01C    ``BLOCKS``        RO       [31:0] blocks completed (0)
0x020    ``GAIN_0``        RW       [11:0] gI (1024), [27:16] gQ (0)
0x024    ``GAIN_1``        RW       as ``GAIN_0``
0x028    ``GAIN_2``        RW       as ``GAIN_0``
0x02C    ``GAIN_3``        RW       as ``GAIN_0``
0x030    ``PWR_DATA_0``    RO       [23:0] power of stream 0, last data block (0)
0x034    ``PWR_DATA_1``    RO       as ``PWR_DATA_0`` for stream 1
0x038    ``PWR_DATA_2``    RO       as ``PWR_DATA_0`` for stream 2
0x03C    ``PWR_DATA_3``    RO       as ``PWR_DATA_0`` for stream 3
0x040    ``PWR_QUIET_0``   RO       [23:0] power of stream 0, last quiet block (0)
0x044    ``PWR_QUIET_1``   RO       as ``PWR_QUIET_0`` for stream 1
0x048    ``PWR_QUIET_2``   RO       as ``PWR_QUIET_0`` for stream 2
0x04C    ``PWR_QUIET_3``   RO       as ``PWR_QUIET_0`` for stream 3
0x050    ``G_ADDR``        RW       [7:0] word, [9:8] engine (0)
0x054    ``G_DATA``        WO       [15:0] I, [31:16] Q of the G word; reads 0
=======  ================  =======  ====================================================

4.3 Fields
----------

``CTRL.seq_en`` and ``QUIET.phase`` are held after a write and take effect at
the first block start at which no engine's quiet slot is held (Kribi-IRC
Specification, section 5.5). Both read back the written value.
``STATUS.phase_pending`` is high while either written value differs from the
active one.

``CTRL.lms_en``, ``CTRL.qam`` and ``MU`` are sampled by each engine at its
configuration pins in the cycle in which a data block's 256th vector is at
its ``in_*`` pins, and the block keeps these values also while it waits for
the lanes. ``LAMBDA`` is sampled at the configuration pins two cycles after a
quiet block's 256th vector is at the engine's pins. Section 5.3 places both
points against the ports.

A write of 1 to a sticky ``STATUS`` bit clears it. Writes to bits 8 and 9
have no effect. ``STATUS.pace`` is set when a data block's bin 1023 is driven
less than ``BLOCK_CYCLES`` cycles after the previous data block's.
``STATUS.skip`` is set when the merge, still waiting to read a data block,
restarts its wait for the next one, which happens for a spacing of
``MERGE_OFFSET`` - 15 cycles or less (1,650 at 3 lanes). At a spacing of
``MERGE_OFFSET`` - 14 cycles the merge starts reading the earlier block in the
cycle in which the new wait begins, so both blocks are output. The earlier
block gives no output only when ``STATUS.skip`` is set. ``STATUS.quiet_busy`` is high while any engine reports
``sts_quiet_busy``. ``STATUS.sm_late`` is set when an engine reaches a commit
point of W while its quiet slot is held. That commit point commits nothing, and
the engine commits every pending subband at its next quiet block start
(Kribi-IRC Specification, section 5.4). The output stays specified.

``QUIET_DROPS`` stops at 65,535. ``BLOCKS`` counts every block whose 1,024
bins have arrived (data, quiet and dropped quiet) and wraps at 2^32.

A ``PWR_*`` register holds the mean of x.I^2 + x.Q^2 of its stream over the
last complete block of its kind, in units of 2^-22 (Kribi-IRC Specification,
section 4.1). A dropped quiet block updates ``PWR_QUIET``.

The delays from an event at the ports to the registers are listed below. An
event's vector is driven on ``in_*`` in ``clk`` cycle t, and the register
shows the event to every access whose access cycle (section 4.1) is the one
given or later. ``QUIET_DROPS`` counts a dropped quiet block at its start.
``make reg-delays`` measured each row at 3 lanes and the rows that paced
input reaches at 10 lanes (``runs/reg_delays.rst``).

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - event
     - register
     - first access cycle
   * - bin 1023 of a block, data, quiet or dropped
     - ``BLOCKS``
     - t + 3
   * - bin 1023 of a block
     - ``PWR_DATA_s`` or ``PWR_QUIET_s``
     - t + 10
   * - bin 1023 of a data block that breaks the pacing rule
     - ``STATUS.pace``
     - t + 4
   * - bin 1023 of a data block that restarts the merge's wait
     - ``STATUS.skip``
     - t + 8
   * - ``in_start`` that abandons a block
     - ``STATUS.framing``
     - t + 3
   * - bin 0 of a dropped quiet block
     - ``STATUS.quiet_drop``, ``QUIET_DROPS``
     - t + 3
   * - bin 0 of a quiet block that is sent, every quiet slot free
     - ``STATUS.quiet_busy`` rises
     - t + 12
   * - bin 0 of the block at which a held ``QUIET`` or ``CTRL.seq_en`` write
       takes effect
     - ``STATUS.phase_pending`` falls
     - t + 2
   * - bin 16e of a block whose start at engine e finds no free input slot,
       or meets the engine's held quiet slot at a commit point
     - ``STATUS.overflow`` or ``STATUS.sm_late``
     - t + 12 for engines 0 and 1, t + 14 for engines 2 and 3
   * - bin 1023 of a data block with a subband (first bin b) that the merge
       reads before its ``sts_sub_done``
     - ``STATUS.late``
     - t + ``MERGE_OFFSET`` + b - 5, five cycles before bin b leaves
   * - pivot fault, pulsed on the engine's ``sts_pivot`` pin in cycle c
     - ``STATUS.pivot``
     - c + 4
   * - write to ``QUIET`` or ``CTRL`` in access cycle P that makes a written
       value differ from the active one
     - ``STATUS.phase_pending`` rises
     - P + 1

A write to ``G_DATA`` sends its value to word ``G_ADDR[7:0]`` of the G memory
of engine ``G_ADDR[9:8]`` (word address 16j + 4i + k for element G_ik of local
subband j, which is global subband 4j + engine). The request is held until the
engine acknowledges it, within 64 ``clk`` cycles of the request or of the end
of the engine's memory initialisation, whichever is later. The transfer ends
only after that acknowledgement, and the register file performs no other
access before it. ``G_ADDR`` does not advance. The outcome and the wait of a
write while the engine's lanes run are given in section 5.2.

4.4 Resets
----------

With ``rst_n`` low the core is reset and every access ends with ERROR.
``hresetn`` resets only the slave, which accepts a transfer in the first
``hclk`` cycle after ``hresetn`` is released. An access cut short by either
reset never has its access cycle (section 4.1) after the reset.

An access in flight when ``rst_n`` is asserted ends with ERROR once the slave
sees the core reset through its synchronizer. This holds also when the
``clk`` domain has already performed the access, and the reset then clears
the effect of such a write. An access whose acknowledgement reaches the slave
first ends with OKAY. An access in flight when ``hresetn`` is asserted is
performed only if its access cycle comes before the reset reaches the ``clk``
domain, about one ``hclk`` and two ``clk`` cycles after the assertion.

A ``G_DATA`` write whose access cycle has passed is still performed at its
engine, within the wait of section 5.2, even when ``hresetn`` cuts its
transfer short or has already been released. Once the memories are
initialised, the engine takes its G port for the write at most 44 ``clk``
cycles after the access cycle at engines 0 and 1 and 46 at engines 2 and 3,
so the write can come after the release of an ``hresetn`` of the minimum
length. ``make port-edges`` reached both bounds during a rebase at 3 lanes
(``runs/port_edges.rst``). The first access after the reset waits for the write
(section 4.1). The minimum reset lengths are given in the Kribi-IRC
Specification, section 6.


5 Requests that meet
====================

5.1 Outcomes
------------

The outcome wherever two requests can meet on one register, memory or slot is
listed below. Where the order is free, the testbench must accept either
result. Cases at an engine are placed against the ports by section 5.3.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - resource
     - requests
     - outcome
   * - ``STATUS`` sticky bit
     - W1C write and a new event in one cycle
     - The event wins and the bit stays set.
   * - ``BLOCKS``, ``QUIET_DROPS``, ``PWR_*``
     - read in the cycle of an update
     - Either the old or the new value, never a mix of the two.
   * - ``STATUS`` live bits
     - read
     - The value in the ``clk`` cycle in which the read is sampled.
   * - ``QUIET``, ``CTRL.seq_en``
     - write while a quiet slot is held
     - Held. The last written value applies at the first block start with every quiet slot free.
   * - ``QUIET``, ``CTRL.seq_en``
     - write near a block start
     - It applies at that start or at the next one with every quiet slot free, by its access cycle against the start's bin 0 (section 5.3).
   * - quiet slot
     - quiet block start while a slot is held
     - The block is dropped and counted.
   * - ``CTRL.lms_en``, ``CTRL.qam``, ``MU``
     - write as an engine receives a data block's 256th vector
     - Order free: that block uses the old or the new value at that engine. A write while the block waits for the lanes applies to the next block.
   * - ``LAMBDA``
     - write as a quiet block completes
     - Order free: the old or the new m.
   * - ``GAIN_s``
     - write during input
     - Order free within the access. Vectors before the change use the old gain and all later ones the new gain.
   * - G word
     - ``G_DATA`` and the LMS write-back of the same subband
     - Order free, the later write stands (section 5.2). Load G with ``lms_en`` = 0.
   * - G word
     - ``G_DATA`` and the lanes' prefetch of that subband
     - Order free for a block whose lanes run during the transfer: it uses the old or the new word, one value for all 16 vectors of the subband (section 5.2). At 3 lanes outside a rebase the lanes never wait for the write, and otherwise they wait at most one cycle, which changes no lane start and no output.
   * - G word
     - ``G_DATA`` during memory initialisation
     - Held until the initialisation is done, then written.
   * - G word
     - ``G_DATA`` and the rebase of that subband at a commit
     - Order free: the written word is rebased or stands as written, or, when the write falls between the rebase's read and write of that word, it is lost and the word holds the rebased old value. The rebase ends within 8,192 cycles of the commit.
   * - G words
     - rebase at a commit and the LMS write-back or prefetch of that subband
     - Blocks that took their copy of B before the commit write back first. Later blocks fetch the rebased G.
   * - W words
     - refresh burst and the lanes' prefetch of the same subband
     - A burst never splits a prefetch. The lanes read the current half and the refresh writes the other half.
   * - W bank bits
     - commit and a block in the lanes
     - The block keeps its copy of B. W changes only at a commit.
   * - W bank bits
     - commit point while the engine's quiet slot is held
     - Nothing is committed and ``sts_sm_late`` pulses. Every pending subband is committed at the engine's next quiet block start, and the 8th block's commit point is disabled until then.
   * - quiet slot
     - block start near the end of a refresh
     - Order free within the windows of the Kribi-IRC Specification, section 5.4, where the slot may be found held or free. A quiet block at that start may then be sent or dropped, a held ``QUIET`` or ``CTRL.seq_en`` write may apply at it or later, and an engine's 8th block may commit or pulse ``sts_sm_late``. Outside the windows the outcome is fixed.
   * - output buffer slot
     - merge read and lane write
     - Never the same slot in the same cycle, because the merge reads at a fixed offset.
   * - merge
     - a data block's bin 1023 while the merge still waits to read the previous data block
     - The wait restarts for the new block and ``STATUS.skip`` is set. The previous block gives no output (reachable only against the pacing rule).
   * - input buffer slot
     - block start and lane read
     - A block start takes the first free of the engine's three slots, which is never the lanes' slot. All three are held only while a quiet block holds one, the lanes hold a data block and another data block waits for them, and a start then overwrites the lanes' slot and sets ``STATUS.overflow``. This needs input against the pacing rule (section 3.1). Without a held quiet slot, for example with data blocks 1,024 cycles apart and no quiet block, it never happens.
   * - input buffer slot
     - a data block completes while another waits for the lanes
     - The new block replaces the waiting one, whose slot is freed and which is never started. This needs input against the pacing rule (section 3.1).
   * - input stream
     - ``in_start`` at a bin count other than 0
     - The block is abandoned and ``STATUS.framing`` set.
   * - AHB access
     - ``rst_n`` asserted, or released but not yet seen by the slave
     - ERROR, nothing performed.
   * - AHB access
     - reset of either domain during the access
     - With ``rst_n`` it ends with ERROR unless the slave saw its acknowledgement first, also when it was performed, and the reset clears its effect. With ``hresetn`` it is performed only if its access cycle comes before the reset reaches ``clk``, and a ``G_DATA`` write past its access cycle is still performed at its engine, also after the release (section 4.4).

5.2 G_DATA writes during traffic
--------------------------------

A ``G_DATA`` write is performed in one cycle on the G memory port of the
engine that ``G_ADDR[9:8]`` names, within its bus transfer: after the address
phase and before ``hreadyout`` rises. A write whose transfer ``hresetn`` cuts
short after its access cycle is performed within the same wait for the G
port, after the transfer has ended (section 4.4). The other engines are not
affected. For each data block the lanes read the 16 G words of a subband
once, into a copy that all 16 vectors of the subband use, and with the LMS on
they write the updated copy back at the subband's end. A block holds the lanes from its lane
start s (Kribi-IRC Specification, section 2.2) until s + ``LANE_HOLD``
(2,660 cycles at 3 lanes).

The word that a data block of the addressed engine uses, and the word that
the memory holds after that block, are listed below against the time of the
transfer.

======================================  ==========================  =====================  ======================================
transfer                                word used by the block      word after, LMS off    word after, LMS on
======================================  ==========================  =====================  ======================================
ends before s                           new                         new                    the block's update of the new word
starts at s + ``LANE_HOLD`` or later    old                         new                    new
otherwise                               old or new, one value for   new                    new, or the block's update of the old
                                        the subband's 16 vectors                           or of the new word
======================================  ==========================  =====================  ======================================

With the LMS on, a write that falls between the block's read of the subband
and its write-back is therefore lost, also for a later block whose lane
start comes after the transfer has ended. With the LMS on the first row
therefore holds for a block only when the transfer falls in no earlier
block's third row, and otherwise the block uses the word that the earlier
block left in memory. Since a block holds the lanes for ``LANE_HOLD``,
longer than ``BLOCK_CYCLES``, that earlier block can still be in the lanes at
the next block's lane start. A host that needs a known result writes G
with ``lms_en`` = 0, and every block whose lanes start after the transfer
has ended uses the new word.

The write takes the G port in a cycle in which neither the lanes' prefetch
nor the LMS write-back uses it and, during the rebase after a commit
(Kribi-IRC Specification, section 5.6), none that the rebase asks for.
After waiting 40 cycles it goes ahead of all of them, so at every size it is
performed within 40 cycles of reaching the engine. Each prefetch and
write-back lasts 16 cycles, and together they keep the port busy for at
most 32 cycles in a row, so at 3 lanes outside a rebase the write is
performed within 32 cycles and never goes ahead.

A write that goes ahead takes one cycle from the rebase or from the lanes.
Through the slave the writes leave the register file at least 29 cycles
apart when sent back to back, and a write reaches the engine only after the
one before was acknowledged, so writes that go ahead come at least 40 cycles
apart. The lanes then lose at most one cycle of a write-back and the
prefetch that follows it, which the slack of the G slot's refill takes
(Kribi-IRC Specification, section 2.3). The lane starts, the output timing
of section 3.2 and the merge's reads are therefore the same as without the
write at every size. The rebase keeps ahead of the lanes under such writes
at every size from 3 to 10 lanes, with a least margin of 119 cycles at 10
lanes and 669 at 3 (Kribi-IRC Specification, section 5.6).

``STATUS`` has no bit for G writes, and a ``G_DATA`` write sets or clears
none. The engine's acknowledgement is seen only as the end of the transfer.

Once the memories are initialised and outside a rebase, ``hreadyout`` stays
low at 3 lanes for at most 18 ``hclk`` cycles of a ``G_DATA`` transfer when
each synchronizer takes exactly its two stages, as in simulation, and for at
most 22 when each takes a third stage. During a rebase, and at other sizes,
the wait for the G port can be 8 ``clk`` cycles (5.9 ns) longer, so
``hreadyout`` stays low for at most 21 ``hclk`` cycles, or 24 with a third
stage. During the memory initialisation the request waits for its end as
well (section 4.3).

The parts of the wait are listed below. At their upper ends, for a write
sent back to back to engine 2 or 3, they add up to 5 ``hclk`` and 47 ``clk``
cycles (18.9 ``hclk`` cycles) outside a rebase at 3 lanes and to 5 and 55
(21.3) otherwise, and with a third stage to 8 and 48 (22.2) and 8 and 56
(24.6). ``hreadyout`` is low for whole ``hclk`` cycles, which gives the
figures above. A write to engine 0 or 1 takes 2 ``clk`` cycles less, and a
write on its own one ``hclk`` cycle less (three with a third stage). ``make
gdata-wait`` measured at most 21 cycles during a rebase and 14 outside one at
3 lanes (``runs/gdata_rebase.rst``).

===========================================================  ======================
part                                                         cycles at most
                                                             (third stage)
===========================================================  ======================
address phase to the request                                 1 ``hclk``
back to back, previous access's acknowledgement seen low     1 ``hclk`` more (3)
request crosses into ``clk``                                 2 ``clk`` (3)
decode and register file                                     2 ``clk``
configuration spine into the engine                          3 (engines 0, 1)
                                                             or 5 (2, 3) ``clk``
wait for the G port, then the write                          32 + 1 ``clk``
                                                             at 3 lanes outside
                                                             a rebase, else
                                                             40 + 1 ``clk``
acknowledgement through the engine pin and the status spine  5 ``clk``
acknowledgement crosses into ``hclk``, ``hreadyout`` rises   3 ``hclk`` (4)
===========================================================  ======================


5.3 Delays to the engines
-------------------------

The order-free cases of section 5.1 at an engine, the sampling points of
section 4.3 and the lane start s of section 5.2 are counted at the engine's
pins. The delays from the ports to the pins are listed below. A vector is
counted from the ``clk`` cycle in which it is driven on ``in_*``, and a
register write from its access cycle (section 4.1), to the cycle in which it
is at the pins. The engine's pin registers take it one cycle later.

================================================  ==================  ==================
path                                              engines 0 and 1     engines 2 and 3
================================================  ==================  ==================
``in_*`` to the engine's ``in_*`` pins            6                   8
write of ``CTRL``, ``MU``, ``LAMBDA``,            2                   4
``G_ADDR`` or ``G_DATA`` to the ``cfg_`` pins
``G_DATA`` write to ``cfg_g_wr``                  3                   5
================================================  ==================  ==================

A ``GAIN_s`` write in access cycle P applies to every vector that is driven
on ``in_*`` from cycle P + 1 on. A ``QUIET`` or ``CTRL.seq_en`` write applies
at a block start whose bin 0 is driven on ``in_*`` in cycle t, with every
quiet slot free, when its access cycle is t or earlier, and otherwise at the
next start with every quiet slot free.

Let t be the cycle in which engine e's last vector of a block (bin
975 + 16e) is driven on ``in_*``. A write of ``CTRL.lms_en``, ``CTRL.qam`` or
``MU`` then applies to that data block at that engine when its access cycle
is t + 4 or earlier, and a ``LAMBDA`` write applies to that quiet block at that engine when it is t + 6 or earlier, at
every engine alike. With the lanes free, the lane start s of that data block
is t + 30 at engines 0 and 1 and t + 32 at engines 2 and 3, or up to 14
cycles later when a refresh's burst of W writes holds the W port (Kribi-IRC
Specification, section 2.2). ``make port-edges`` measured every figure of
this section at each engine at 3 and 10 lanes (``runs/port_edges.rst``).


6 Engine ports
==============

6.1 Port list
-------------

Every port of ``kribi_engine`` is registered at its pin inside the engine. The
ports are listed below.

==================  ===  =====  ==========================================================
port                dir  width  function
==================  ===  =====  ==========================================================
``clk``             in   1      core clock
``rst_n``           in   1      synchronous reset, active low, from a top register
``in_valid``        in   1      vector for this engine
``in_start``        in   1      with ``in_valid``: first vector of a block for this engine
``in_quiet``        in   1      with ``in_start``: the block is quiet
``in_data``         in   96     vector word (gained x)
``out_pop``         in   1      the merge reads the next vector of the oldest output slot
``out_valid``       out  1      ``out_data`` holds a popped vector, exactly 4 cycles after
                                ``out_pop`` at the pins
``out_data``        out  96     popped vector
``cfg_lambda``      in   4      m of lambda = 1 - 2^-m (3 to 10)
``cfg_mu``          in   4      LMS shift m
``cfg_qam``         in   2      slicer order
``cfg_lms_en``      in   1      LMS on
``cfg_g_wr``        in   1      G write request, level, held until ``sts_g_ack``
``cfg_g_addr``      in   8      G word address
``cfg_g_data``      in   32     G word {Q, I}
``sts_g_ack``       out  1      one-cycle pulse: G write done
``sts_sub_done``    out  1      pulse: a subband's 16 outputs are in the output buffer
``sts_overflow``    out  1      pulse: a block started with no free input slot
``sts_pivot``       out  1      pulse: refresh pivot fault
``sts_sm_late``     out  1      pulse: commit point met a held quiet slot, nothing committed
``sts_quiet_busy``  out  1      level: quiet slot held
``scan_en``         in   1      scan shift enable
``scan_in``         in   8      chain inputs
``scan_out``        out  8      chain outputs
==================  ===  =====  ==========================================================

6.2 Protocol
------------

Engine e receives the vectors of bins 16e to 16e+15 of every 64, with
``in_start`` on bin 16e. A dropped quiet block is not sent at all, so an
engine sees a block start only for the blocks that reach its first bin. An
engine block is complete after 256 valid vectors since its ``in_start``, and
an ``in_start`` before that abandons the partial block, whose slot is reused.
Vectors before the first ``in_start`` after reset are ignored.

The output buffer has two slots, written in turn by data blocks. Each
``out_pop`` reads the next vector of the oldest slot in address order, and 256
pops finish a slot. The data appears on ``out_data`` with ``out_valid`` exactly
4 cycles after ``out_pop`` at the pins.

``cfg_g_wr`` stays high with a fixed address and data until ``sts_g_ack``,
which comes within 64 cycles once the memory initialisation is done (256
cycles after ``rst_n`` is released). The top lowers ``cfg_g_wr`` in the cycle
after the acknowledgement. The ``cfg_`` inputs are otherwise quasi-static and
are sampled as given in section 4.3. ``sts_`` pulses last one cycle.
``sts_quiet_busy`` is high from the quiet block's start at the engine until its
updates and refresh writes are all done. A quiet block that starts while the
quiet slot is held pulses ``sts_sm_late`` and commits nothing, and it is
dropped if the slot is still held when its 256th vector arrives (Kribi-IRC
Specification, section 5.4). The top never sends such a block. The scan ports
are declared in the RTL and stitched by the flow.

6.3 Port budgets
----------------

On every engine input and output the engine takes 25% of the clock period
(185 ps) and the top 75% (556 ps), counted from the engine's clock pin. The
top's side carries at least 30 ps of minimum delay, so that hold is repaired
in the top. Because all four placements use the same engine, these budgets
hold for each of them.


7 Test case files
=================

Each case is a folder ``tests/cases/NAME`` written by the reference model's
case generator. Cycle 0 is the first ``clk`` cycle after both resets end. The
files are listed below.

===============  ====================================================================
file             content, one line per item, hexadecimal
===============  ====================================================================
``stim.hex``     one line per cycle, 25 digits: bit 97 ``in_start``, bit 96
                 ``in_valid``, bits 95 to 0 ``in_data``
``ahb.hex``      one line per register write, 24 digits: {cycle, address, data},
                 32 bits each. The testbench starts the write in that cycle, or
                 back to back behind the write before it while that one is
                 still on the bus.
``expect.hex``   one line per output vector, 24 digits (``out_data``), in order
``either.hex``   as ``expect.hex``, with the other allowed value where a block may
                 use the old or the new G word (section 5.2). The vectors of one
                 subband of one block take the same choice. Only cases with such
                 a block hold it.
``blocks.hex``   one line per output block, 8 digits: the cycle in which its bin
                 1023 is driven. ``out_start`` must rise ``MERGE_OFFSET`` cycles
                 later.
``final.hex``    one line per read, 16 digits: {address, expected value}
``info.txt``     the command that wrote the case, its content and figures
``lanes.hex``    ``LANES`` of the design that the case is made for, 2 digits. Only
                 the cases of ``tests/cases/LN/NAME`` hold it, which are made at N
                 lanes, and a case without it is made at 3.
``span.hex``     the ``clk`` cycles within which the model takes a register
                 transfer to end, 2 digits. Only cases that rely on the
                 testbench's limit on ``G_DATA`` wait states hold it, and a case
                 without it is made with 85.
===============  ====================================================================

Writes are at least 96 cycles apart, with at least 32 idle input cycles
before each write and 128 after the last write of a group, so that each write
has completed before the next input and applies to everything after its gap.
Three cases are exceptions. The case ``gdata`` lists the writes of each burst
at one cycle, so that the testbench sends them back to back, each address
phase beside the data phase of the write before it. The cases ``gdata_edge``
and ``gdata_edge_lms`` list their writes while input arrives, each ``G_DATA``
write up to 76 cycles before a block's lane start in the model. The model
takes each transfer as ending at most 85 ``clk`` cycles (22 wait states and
three ``hclk`` cycles) after its cycle or after the end of the write before
it, whichever is later. The two ``gdata_edge`` cases use the testbench's own
limit of 18 wait states instead, which gives 71 cycles (``span.hex``). A block
whose lane start comes after that bound gets the new word in ``expect.hex``,
and any other block that the write may meet gets the old word in
``either.hex`` as well.
The final reads start after the last line of ``stim.hex``, which lies at least
200 cycles after the last output vector.
