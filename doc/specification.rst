==========================
Kribi-IRC Specification
==========================

1 Design
========

Kribi-IRC is the co-channel interference-rejection combiner and 4x4 MIMO
equalizer of one sector of an E-band line-of-sight backhaul hub. It takes one
frequency-domain bin vector a cycle from the upstream 1,024-bin FFT, whitens it
against the interference measured in quiet blocks, equalizes it and sends it on
in bin order to the demapper. Every eighth block is quiet: no hub link
transmits, so the block holds interference and noise alone.

The block is built on ASAP7 for a core clock of 1.35 GHz (``clk``, 740.7 ps)
with an AHB-Lite register port on ``hclk`` (2.5 ns, asynchronous to ``clk``).
It has one top level, ``kribi``, and four copies of one hardened engine,
``kribi_engine``, placed as ``u_engine0`` (north-west), ``u_engine1``
(south-west), ``u_engine2`` (north-east) and ``u_engine3`` (south-east).

The sizing parameter ``LANES`` (package ``kribi_pkg``) sets the number of
combiner lanes in each engine, within its range of 3 to 10. It is 3 in this
design and the top never overrides it. The derived constants are listed below.

==================  ===============================================  ==========
constant            definition                                       at 3 lanes
==================  ===============================================  ==========
``SUB_CYCLES``      lane cycles a subband, 4 x ceil(120 / LANES)     160
``BLOCK_CYCLES``    lane cycles a block, 16 x ``SUB_CYCLES``         2,560
``MERGE_OFFSET``    129 + max(0, ``BLOCK_CYCLES`` - 1024)            1,665
``LANE_HOLD``       ``BLOCK_CYCLES`` + 100                           2,660
==================  ===============================================  ==========

The shortest spacing of the input's data blocks is the larger of
``BLOCK_CYCLES`` and the 1,024 bins of a block (section 5.2), so from 8
lanes on it is 1,024 cycles. ``LANE_HOLD`` bounds the time for which the lanes use a data
block's coefficients, from their start of the block to the last LMS
write-back.


2 Data flow and pipeline
========================

2.1 Input and distribution
--------------------------

A block is 1,024 bins. A bin vector holds four complex samples (streams 0 to
3) of 12-bit I and Q. The west end of the top registers the input, applies a
complex gain to each stream, measures the mean power of each stream and runs
the quiet-block sequencer. Subband k (bins 16k to 16k+15) goes to engine
k mod 4, so each engine receives a 16-bin burst every 64 bins and holds 16
subbands of 16 bins. In engine e, bin b has the local subband j = b >> 6 and
the local address a = 16j + (b & 15), 0 to 255.

The distributor drives a 101-bit broadcast bus (96 data bits, valid, block
start, quiet flag and a two-bit engine select) east along the spine,
registered at the west end, at the centre and at the east pair. An engine sees
a block start with the first vector of the block that is addressed to it (bin
16e for engine e).

2.2 Engine
----------

Every engine port is registered at the pin. The engine contains the units
below.

==================  ======================================================
unit                function
==================  ======================================================
input buffer        three slots of 256 x 96 bits. A block start takes the
                    first free slot, or the slot of the block that it
                    abandons, and a quiet block keeps its slot until its
                    update and refresh are done. A data block that
                    completes while another still waits for the lanes
                    replaces it and frees its slot. A start finds no slot
                    free only while a quiet block holds one, the lanes hold
                    a data block and another waits. It then overwrites the
                    lanes' slot and sets ``STATUS.overflow``, so data
                    blocks 1,024 cycles apart without a quiet block never
                    set it. Both cases need input against the pacing rule
                    (section 5.2).
Sherman-Morrison    folds each quiet bin into its subband's 4x4 inverse
                    covariance P with a forgetting factor
Cholesky refresh    factors each subband's final P as P = W^H W and writes
                    the upper triangular W to the factor memory
rebase              at each commit of W, rewrites the G of every committed
                    subband so that G W is unchanged, with one or two
                    divider pairs by ``LANES``
combiner lanes      ``LANES`` complex multiply-accumulate lanes computing
                    z = W x and y = G z
LMS                 decision-directed update of G on vectors 0, 4, 8 and 12
                    of each subband, written back at the subband's end
output buffer       two slots of 256 x 96 bits, read by the merge. Lane
                    writes pass a 17-entry queue and wait while the merge
                    pops the same slot, so a pop never meets a write.
control             memory initialisation, port registers, commit of W,
                    status pulses
==================  ======================================================

A data block is processed while the next block arrives. The lanes start it
3 + 21 cycles after its 256th vector reaches the engine pins, or
``BLOCK_CYCLES`` cycles after they started the previous block, whichever is
later. With the lanes idle, a refresh's burst of W writes (section 5.3) may
start in the cycle in which the block is taken, and its 15 further writes
then hold the W prefetch of subband 0, so that the lanes start the block up
to 14 cycles later. Blocks that then wait for the lanes start
``BLOCK_CYCLES`` apart and keep that delay, and the next block found with
the lanes idle starts on time again (``make lane-late``, at every size from
3 to 10). A block that waits keeps its slot and its lane configuration (section
4.3) until the lanes start it, unless a later data block replaces it, and the
lanes release the previous block's slot before they start it. The lanes take
the subbands in order 0 to 15,
spend ``SUB_CYCLES`` cycles on each and start the next at once, because the
next subband's W and G are prefetched. After a commit the rebase keeps ahead
of that prefetch at every size, with ``G_DATA`` writes too (section 5.6). Each subband's 16 outputs are in the
output buffer within ``SUB_CYCLES`` + 40 cycles of its start, and the engine
then pulses ``sts_sub_done`` once the subband's last write has left the output
queue.

The engine's fixed latencies are listed below, in cycles at the engine pins.
None of them depends on ``LANES``.

=====================================================  ===========
path                                                   latency
=====================================================  ===========
``in_*`` to the input buffer write                     2
block's last vector to the lanes' start, lanes free    3 + 21
``out_pop`` to ``out_valid`` and ``out_data``          4
``in_start`` to the W commit at the lanes              2
lanes' subband start to its last output write          ``SUB_CYCLES`` + 30 or less
=====================================================  ===========

A quiet block stays in its slot. When it is complete the Sherman-Morrison unit
applies the update of section 4.4 to each of its bins, and after each
subband's last update the refresh of section 4.6 computes that subband's new
W. The refresh writes only W. G is written by the LMS, by ``G_DATA`` and by
the rebase that goes with each commit of W (sections 4.7 and 5.4).

2.3 Lanes and coefficient delivery
----------------------------------

The lanes work on groups of four vectors (a = 0 to 3) of one subband. A group
costs 120 complex terms: the 10 terms of z for each vector, the 16 terms of y
for each vector and, with the LMS on, the 16 terms e_i conj(z_k) of its
vector 0. A group period lasts P = ceil(120 / ``LANES``) cycles, so a subband
of four groups takes ``SUB_CYCLES`` = 4P cycles. Each period issues the z
terms of one group and the y and LMS terms of the group before it, so a group
spends two periods in the lanes.

The schedule is fixed for a size and is built when the design is elaborated.
A list scheduler places the 48 items of a period (y(a, i) of 4 terms, z(a, i)
of 4 - i terms and LMS(i, k) of one term) one after the other, each in one
lane and in consecutive cycles, and checks every pipeline distance below. In
cycle c of every period, lane l therefore takes the same pair of words, given
in the table below for the item that the schedule places there. An idle
(lane, cycle) takes zeros.

==============  ===================================  ==============================
term of         coefficient word                     data word
==============  ===================================  ==============================
z(a, i), k      W_ik of the subband's W slot         x_k(a) of the issued group
y(a, i), k      G_ik of the subband's G slot         z_k(a) of the group before
LMS(i, k)       e_i of vector 0 of the group before  z_k(0) of the group before
==============  ===================================  ==============================

Each lane selects both words in every cycle by an AND-OR over the cycles of
the period, each cycle with the one word that the schedule gives it, into its
operand registers. In the synthesis of release 1.2's RTL this select (the
cells between the slots and buffers and the operand registers) came to 4,300
cells at 3 lanes and 3,900 at 8, because the 120 terms of a period are
shared out among the lanes, while the lane datapaths grew by about 4,000
cells a lane. The words are therefore not passed from lane to lane.
A lane forms the complex product in two stages. The first forms the real
and the imaginary part on the low and on the high byte of the data word, each
as the sum of two real products, and the second adds the high part, shifted
by 8 bits, to the low part. The product then goes to the lane's sum, and the
sum is rounded and saturated by the formats of section 4.2. All of it is
exact integer arithmetic, so the result does not depend on the split. A
term's result is in the lane's sum 4 cycles after the term is issued. The
distances that the schedule keeps are listed below, counted from the issue of
the last term that is needed.

=========================================================  ===========
use                                                        cycles
=========================================================  ===========
z_k(a) of the group, first y or LMS term that reads it     5 or more
y_i(0), LMS terms of row i (through the slicer)            6 or more
accumulator of LMS(i, k), next read by a lane              5 or more
=========================================================  ===========

Each lane's data words come from two buffers. The four x vectors of the next
group are read from the input buffer while the current group runs, shifted
into a staging register in vector order and moved as a whole into the x
buffer in the cycle in which that group issues. The z results go into one of
two sets of 16 entries by the parity of their group, so that the y terms of a
group read its z while the next group writes the other set. The results of y
go into 16 entries, from which the output queue takes them one vector at a
time and the slicer takes vector 0.

A subband's W and G are held in slots, two for W and two for G, which
subbands use by the parity of their number. A W slot holds the 16 words of
the subband's current half (by the bank snapshot that the block took when the
lanes started it), and a G slot the 16 words G_ik at 4i + k. A prefetch reads
the 16 words of a slot from memory in address order, one a cycle, and each
word shifts in at the top of the slot as it returns, so that once the 16th
word has returned, word n is at position n. That is the cycle in which the
slot becomes valid, the same as when each word was written to its own place.
The lanes never read a slot before it is valid. A group issues only with its
subband's W slot valid, and its G is first read one period after its z
period, so a G prefetch may still run at the issue if at most P - 4 of its
words remain to be read. The rebase uses the memories, never a slot.

A ``G_DATA`` write goes to the G memory. From the block's start by the
sequencer (``blk_go``) to its lane start, the cycle in which its first group
issues, the lanes may already have prefetched its subband 0, and with the
lanes idle subband 1 too. A ``G_DATA`` write performed in that time to a
subband whose slot the block has begun to fetch is also copied into that
slot: into word n of the slot at the cycle in which the prefetch's 16th word
returns, or in the cycle after the write when the slot is already valid. So
every write performed before the lane start is in the block's copy before
its first y read. A write performed after the lane start reaches the memory
only. One copy is held at a time, and the engine's next ``G_DATA`` write
waits while it is held, which is longer than a cycle only when a write that
had waited 40 cycles fell inside the prefetch.

At the end of a subband's last z period its W slot is handed back, and at
the end of its last y period its G slot. With the LMS off the G slot is free
at once. With the LMS on the slot is held for the update, which starts 5
cycles after the hand-back at every size (the schedule's update delay of 4
and one cycle to start). The update reads the slot two words a cycle, pairs
0 to 7 in order, and writes each updated pair back in place two cycles after
its read. The write-back to memory starts 3 cycles after the update and
takes one word a cycle in address order, each word at least one cycle after
its pair was written. Only a ``G_DATA`` write
that has waited 40 cycles goes ahead of it. The slot is free after the 16th
word is written, and only then can the prefetch of the next subband of the
same parity use it. A prefetch never fills a slot that is valid or held, so
the shifts of a fill never move a word that the lanes, the update or the
write-back still reads.

The refill of a G slot is tightest at 10 lanes (P = 12). With the hand-back
of subband j - 1 in boundary cycle B, the cycles are listed below, as the
engine's rebase bench traces them at 10 lanes with ``+chain``.

=======================================================  ================
step                                                     cycles
=======================================================  ================
update of subband j - 1 starts                           B + 5
write-back of subband j - 1 to memory                    B + 8 to B + 23
prefetch of subband j + 1 into the freed slot, reads     B + 25 to B + 40
issue test of subband j + 1's first group, 5 words left  B + 36
slot valid after the 16th word                           B + 43
first y read of that group, after its z period           B + 49
=======================================================  ================

The issue test allows P - 4 = 8 words left, so the chain has 3 cycles of
slack, and no word is in place before the 16th returns, so the slot must be
complete before the first y read, which it is by 6 cycles. A ``G_DATA``
write that has waited 40 cycles can take one of the 3 cycles. Such writes
come at least 40 cycles apart, so one write-back and the prefetch that
follows it lose at most one cycle to them.

A refresh's W write keeps the current half of each word. It reads the 16
words in address order in cycles that the W port has free, shifts the kept
halves into a 16-word register as they return, and then writes the 16 words
in one burst in address order, each with its new half, taking the kept half
from the bottom of that register and shifting it down by one word a cycle.

After ``rst_n`` the slots, buffers and sums hold no defined value. Every slot
and buffer entry is read only after it was loaded for the group that reads
it, and the valid bits of the slots, the periods and the lanes are reset, so
no undefined word reaches a result. The schedule differs from size to size,
but none of the slot and buffer operations above depends on ``LANES``.

2.4 Merge
---------

The merge at the east end reads a data block a fixed time after its last bin
was sampled at the input: 16 vectors from engine 0, then 16 from engine 1 and
so on, one vector a cycle, and drives ``out_*`` in bin order. The engines'
``sts_sub_done`` pulses are a check only. A subband whose pulse has not
arrived when the merge reads it sets ``STATUS.late``, and its data is read
anyway. Quiet blocks give no output.


3 Number formats
================

All quantities are two's complement integers with the value int x 2^-f. The
formats are listed below.

===============================  =====  ==  =================================
quantity                         bits   f   range of the value
===============================  =====  ==  =================================
input and gained vector x        12     11  -1 to 1 - 2^-11
gain g (I and Q)                 12     10  -2 to 2 - 2^-10
inverse covariance P (word)      34     18  -32768 to 32768 - 2^-18
whitening factor W (word)        17     9   -128 to 128 - 2^-9
rebase matrix M (rail)           17     12  -16 to 16 - 2^-12
whitened vector z                16     12  -8 to 8 - 2^-12
equalizer G (I and Q)            16     11  -16 to 16 - 2^-11
output y                         12     9   -4 to 4 - 2^-9
error e = d - y                  13     9   -8 to 8 - 2^-9
power (``PWR_*``)                24     22  mean of I^2 + Q^2 of x
===============================  =====  ==  =================================

A vector word carries stream s in bits 24s+23 to 24s, with I in the low 12
bits and Q in the high 12 bits. The same layout is used on ``in_data``,
``out_data``, every 96-bit bus and every buffer word. A buffer word is kept as
bits 63 to 0 in a 256x64 SRAM and bits 95 to 64 in a 256x32 SRAM.

P and W are stored as 16 words a subband at addresses 16j + idx. Words 0 to 3
hold the real diagonal elements 00, 11, 22 and 33. Words 4 to 15 hold the
real and imaginary parts of elements 01, 02, 03, 12, 13 and 23 in that order
(word 4 is the real part of element 01, word 5 its imaginary part, word 6 the
real part of element 02 and so on). P is Hermitian, so P_ji = conj(P_ij), and
W is upper triangular with a real diagonal. Each 34-bit W word holds two
17-bit copies, half 0 in bits 16 to 0 and half 1 in bits 33 to 17, and a bank
bit B_j for each subband selects the current half (section 5.4). G is stored
with element G_ik (row i, column k) at address 16j + 4i + k as
{Q[15:0], I[15:0]}.


4 Arithmetic
============

Every step below is exact integer arithmetic. ``>>>`` is an arithmetic shift
right (floor), sat_n clamps to the n-bit signed range, and a complex product is
(a + jb)(c + jd) = (ac - bd) + j(ad + bc). The reference model implements
these steps and nothing else.

4.1 Gain and power
------------------

Register ``GAIN_s`` holds gI and gQ of stream s. Each input sample (xI, xQ) of
stream s becomes::

    re  = gI*xI - gQ*xQ
    im  = gI*xQ + gQ*xI
    x.I = sat12((re + 512) >>> 10)
    x.Q = sat12((im + 512) >>> 10)

Both engines and power measurement use the gained x. For each stream, the sum
of x.I^2 + x.Q^2 over the 1,024 bins of a block (34 bits, exact) is shifted
right by 10 when the block completes and written to ``PWR_QUIET_s`` if the
block was quiet, dropped or not, and to ``PWR_DATA_s`` otherwise. A block that
is abandoned updates neither.

4.2 Lanes
---------

For each vector x of local subband j, with W the current half of subband j and
G its equalizer::

    z_i = sat16((sum over k >= i of W_ik * x_k + 2^7) >>> 8)     i = 0..3
    y_i = sat12((sum over k of G_ik * z_k + 2^13) >>> 14)

Sums are complex and exact, and the rounding and saturation act on each rail.

4.3 LMS and slicer
------------------

With ``CTRL.lms_en`` set, the vectors 0, 4, 8 and 12 of each subband (vector
number = bin & 15) feed the update. Each rail r of y_i is sliced for the QAM
order q of ``CTRL.qam`` (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM)::

    u   = 2^(9-q)
    s   = 10 - q
    lim = (2^(q+1) - 1) * u
    d   = clamp(((r >>> s) << s) + u, -lim, lim)

The error e_i = d_i - y_i is accumulated as A_ik += e_i * conj(z_k) for
i, k = 0..3 over the four vectors. After the subband's 16th vector, with m the
value of ``MU``::

    G_ik = sat16(G_ik + ((A_ik + 2^(9+m)) >>> (10+m)))     on each rail

G is written back and A cleared. All 16 vectors of a subband use the G that
was current at its start. ``MU``, ``CTRL.qam`` and ``CTRL.lms_en`` are sampled
once a block at each engine, in the cycle in which the engine receives the
block's 256th vector, and are kept with the block. A block that waits for the
lanes therefore uses the values of that cycle, whatever is written while it
waits. With ``lms_en`` clear nothing is accumulated or written.

4.4 Sherman-Morrison update
---------------------------

For each quiet bin of subband j, in bin order, with x the gained vector and m
the value of ``LAMBDA`` latched when the quiet block completes::

    1  k_i  = sum over c of P_ic * x_c                   (complex, exact)
    2  M    = max over the 8 rails v of k of (v >= 0 ? v : ~v)
       sh   = max(0, bitlen(M) - 17)
       kn   = k >>> sh                                   (each rail, 18 bits)
    3  sn   = sum over i of (x_i.re * kn_i.re + x_i.im * kn_i.im)
    4  LAM  = 2^40 - 2^(40-m)
       D    = (LAM >> sh) + sn,  D = 1 if D < 1
    5  e    = bitlen(D) - 18
       Dm   = e >= 0 ? D >> e : D << -e                  (2^17 <= Dm < 2^18)
       rm   = floor(2^35 / Dm)
    6  for each stored element, i <= c:
         q   = kn_i * conj(kn_c)                         (|kn_i|^2 for i = c)
         p   = (q >>> 17) * rm                           (each rail)
         t   = sh - e - 18
         cor = t >= 0 ? p << t : (p + 2^(-t-1)) >>> -t
         cor = clamp(cor, -2^35, 2^35 - 1)
    7  Pp   = P - cor                                    (each word, exact)
    8  Ps   = Pp + ((Pp + 2^(m-1)) >>> m)
               + ((Pp + 2^(2m-1)) >>> 2m)                (each word)
    9  P    = Pp if any diagonal word of Ps > 2^33 - 1, else Ps
   10  P    = sat34(P)

bitlen(0) is 0 and bitlen(v) is the number of bits of v >= 0. Subbands are
independent, so their interleaving in the unit does not change the result.
Steps 4 and 8 give the forgetting factor lambda = 1 - 2^-m. Each shift of step
8 rounds to the nearest integer, with halves rounded up, so that the scaling
adds no bias to P. A scaling that rounded down would remove about one unit
from every word at every update, and along a strongly excited direction that
outweighs the growth by 1/lambda at m = 8 and above (section 10.2). The range
of m and the resulting memory of the estimate are listed below.

===  ===============  ======================================
m    lambda           memory (1 / (1 - lambda)), quiet bins
===  ===============  ======================================
3    0.875            8
4    0.9375           16
5    0.96875          32 (reset value)
6    0.984375         64
7    0.9921875        128
8    0.99609375       256
9    0.998046875      512
10   0.9990234375     1,024
===  ===============  ======================================

``LAMBDA`` holds m within this range, and a write outside it is clamped
(Kribi-IRC Interface Specification, section 4.2).

4.5 Ceiling of P
----------------

A direction that the quiet bins never excite grows by 1/lambda at every
update. Step 9 stops this: when any diagonal word of the scaled result would
exceed 2^33 - 1, the update keeps the unscaled Pp for all 16 words. Because the
rank-one downdate of a positive definite P is positive definite and the
scaling is dropped for the whole matrix, the rule keeps P positive definite
in exact arithmetic, where a rule that held back only the diagonal at the
ceiling would not (section 10.2). In the fixed-point update the rounding of
one large downdate at the ceiling can still leave a small negative
eigenvalue (-12,727 LSB in the case ``p_floor``, ``runs/pmin.rst``). Nothing
flags it, and the refresh reports only a pivot below 1 (section 4.6).
From the reset value, a subband with no quiet power reaches the ceiling in the
5th quiet block at m = 3, the 21st at m = 5 and the 666th at m = 10.

4.6 Cholesky refresh
--------------------

After a subband's last update of a quiet block, its W is computed from P::

    for i = 0..3:
      a = P_ii - sum over k < i of (W_ki.re^2 + W_ki.im^2)
      if a < 1: pivot fault
      W_ii = min(isqrt(a), 65535)
      for c = i+1..3:
        num  = P_ic - sum over k < i of conj(W_ki) * W_kc
        W_ic = clamp(trunc(num / W_ii), -65536, 65535)      each rail

isqrt is the floor square root and trunc rounds toward zero. On a pivot fault
the subband keeps its old W (nothing is written, B_j and the pending bit are
unchanged) and the engine pulses ``sts_pivot``, which sets ``STATUS.pivot``.
Otherwise the 16 words are written into half !B_j of the subband with the other
half kept, and the subband's pending bit is set.

4.7 Rebase of G
---------------

A commit of W (section 5.4) gives every subband whose pending bit is set a
new W. In the same commit the G of each such subband is replaced, so that the
product G W, and with it the output for a given x, does not change:
G_new W_new = G W_old. A converged equalizer therefore stays converged, and
the LMS continues from it in the new whitened coordinates. The rebase of a
subband depends only on its W and G, so the result is the same at every
``LANES``, whichever divider pair of the rebase unit computes an element.

With Wo the current half of subband j before the commit and Wn the refreshed
half, both as integer matrices, the rebase forms the upper triangular matrix
M = Wo Wn^-1 with 12 fractional bits and then G M::

    for i = 0..3, and for c = i..3 in order:
      num  = Wo_ic * 2^12 - sum over k = i..c-1 of M_ik * Wn_kc    (complex, exact)
      M_ic = clamp(sign(num) * ((|num| + (Wn_cc >> 1)) / Wn_cc),
                   -65536, 65535)                                  each rail
    for i = 0..3 and k = 0..3:
      G_ik = sat16((sum over c = 0..k of G_ic * M_ck + 2^11) >>> 12)    each rail

The division in M is that of integers, so each quotient is rounded to
nearest with halves away from zero. A quotient that was only truncated would
lower M_ii by half a unit on average and shrink G W by about 1.2e-4 at every
commit, 12% over 1,000 commits, which the LMS hides but a fixed G does not.
The G on the right is the subband's G after the LMS update of every block
that used Wo. M_ii is real, and Wn_cc is at least 1, because a refresh that is
written has every pivot at 1 or more. When Wn equals Wo, M is 4096 times the
identity and G is unchanged. The rebase acts whatever the value of
``CTRL.lms_en``, so a G loaded through ``G_DATA`` keeps its meaning across a
refresh. A subband whose refresh met a pivot fault has no pending bit, and
its W and G stay as they are.

4.8 Memory contents after reset
-------------------------------

Each engine initialises its memories in the 256 cycles after its reset ends.
The contents are listed below.

======  ===============================================================
memory  contents after initialisation
======  ===============================================================
P       2^18 (1.0) on the diagonal words, 0 elsewhere
W       512 (1.0) on the diagonal words in both halves, 0 elsewhere, so
        W is the factor of the initial P. B_j = 0, pending = 0.
G       2048 (1.0) on the diagonal, 0 elsewhere
======  ===============================================================


5 Timing
========

5.1 Latency
-----------

For a data block, ``out_start`` and ``out_valid`` rise with output bin 0
exactly ``MERGE_OFFSET`` cycles (1,665 at 3 lanes) after the cycle in which
the block's bin 1023 is driven on ``in_*``, and 1,024 vectors follow on
consecutive cycles. A block whose bins arrive on consecutive cycles therefore
leaves its bin 0 1,023 + ``MERGE_OFFSET`` cycles after it entered, 2,688
cycles (1.99 us) at 3 lanes. Gaps in the input move the output with bin 1023
and never split an output block.

Engine 3 receives its last vector of a block with bin 1023, so its lanes are
the last to start and set the offset. At 8 lanes and more the merge reads a
block in 1,024 cycles and the lanes finish it in fewer, so the merge's read of
each engine's first subband is the one nearest the lanes' writes, and 129
cycles leave it a margin. Below 8 lanes the lanes need ``BLOCK_CYCLES`` for a
block, so the offset grows by ``BLOCK_CYCLES`` - 1024 and the read of each
engine's last subband keeps the same margin.

5.2 Throughput and pacing
-------------------------

A vector costs 30 complex multiply-accumulates (10 for W, 16 for G, and 16 for
the LMS on one vector in four), so four engines of L lanes accept
min(1, 4L/30) vectors a cycle. At 3 lanes a subband needs 160 lane cycles
against 64 cycles of input, so the block accepts 0.4 vectors a cycle, 540 M
vectors/s. The rounding of ``SUB_CYCLES`` sets the figures for other sizes,
which are listed below.

=====  ============  ==============  ==============  ===================
LANES  SUB_CYCLES    BLOCK_CYCLES    MERGE_OFFSET    vectors a cycle
=====  ============  ==============  ==============  ===================
3      160           2,560           1,665           0.400
4      120           1,920           1,025           0.533
5      96            1,536           641             0.667
6      80            1,280           385             0.800
7      72            1,152           257             0.889
8      60            960             129             1
9      56            896             129             1
10     48            768             129             1
=====  ============  ==============  ==============  ===================

Below 8 lanes the input must be paced. The rule is stated at bin 1023,
because the lanes and the merge both count from there: the bin 1023 of each
data block must be driven at least ``BLOCK_CYCLES`` cycles (2,560 at 3 lanes)
after the bin 1023 of the previous data block. ``in_valid`` is otherwise free,
so a block may arrive in a burst and be followed by idle cycles. Only data
blocks are counted. A quiet block, sent or dropped, and an abandoned block
use neither the lanes nor the merge, so their bins need no spacing and do not
start one. The first data block after ``rst_n`` has no predecessor. At 8 lanes
and more ``BLOCK_CYCLES`` is under 1,024 and the rule holds by itself.

A data block whose bin 1023 comes less than ``BLOCK_CYCLES`` cycles after the
previous data block's sets ``STATUS.pace``. Its lanes may then start too late
for the merge, which sets ``STATUS.late``. When the spacing is
``MERGE_OFFSET`` - 15 cycles or less (1,650 at 3 lanes), the merge is still
waiting to read the previous data block. It then restarts its wait for the new
block, sets ``STATUS.skip`` and gives no output for the previous block, whose
data stays in the engines' output slots. The results that stay specified
after such a block, among them ``pace``, ``skip`` and the output blocks'
timing, are listed in the Kribi-IRC Interface Specification, section 3.1.
All others, the output data among them, are free until ``rst_n``.

5.3 Quiet-block schedule
------------------------

Every update of a subband depends on the one before it. The unit therefore
holds the P of two subbands in two working register sets, issues one update
every 24 cycles to them in turn and writes each P back once. The loop of one
update, from reading the working P to writing the corrected P, is at most 48
cycles. The figures of the schedule are listed below.

========================================================  ============
step                                                      cycles
========================================================  ============
update issue interval                                     24
one update, working P read to corrected P written         48 or less
256 updates of a quiet block                              6,144
write-back and load between subband pairs                 about 34
refresh of one subband, start to W write request          166
W write of one refresh, W port free                       35
next quiet block at the fastest legal input, from the     16,385
quiet block's last bin, 1,025 + 6 x max(1024,
``BLOCK_CYCLES``)
========================================================  ============

The engine's quiet slot is held (``sts_quiet_busy``) from the quiet block's
start until its updates and refresh writes are all done. The figures below,
counted on the RTL, give the release in cycles after the engine's last vector
of the quiet block (bin 975 + 16e for engine e) is driven on ``in_*``. A later
block start at the engine finds the slot free when its first vector for that
engine (bin 16e) is driven at least that many cycles after that last vector,
because both vectors pass the same pipeline.

==================================================  ==============================
case                                                quiet slot released after
                                                    the engine's last vector
==================================================  ==============================
every refresh written, W port free                  6,861
shortest, the refreshes of subbands 14 and 15       6,521
both ended by a pivot fault in their first row
longest, the last W write held by the lanes         6,892 + 5 x ``SUB_CYCLES`` / 4
                                                    (7,092 at 3 lanes)
==================================================  ==============================

The Sherman-Morrison unit starts 2 cycles after the engine's control sees the
last vector and writes subband 14 back to P 6,490 cycles later. The refreshes
of subbands 14 and 15 follow one after the other, the W write of subband 15 is
acknowledged 35 cycles after its request and the slot is free 2 cycles later,
which gives 2 + 6,490 + 2 x 166 + 35 + 2 = 6,861. With the W port free none
of these steps depends on the data or on ``LANES``, except that a pivot fault
ends a subband's refresh at the row that meets it and a diagonal of 2^32 or
more skips that row's square root. The earliest release, 6,521, comes 5
cycles after subband 15 is written back, when both last refreshes fault in
their first row.

A refresh's W write waits while the lanes prefetch W. It also waits while
they finish a block, from the staging of its third-last group of four vectors
until the lanes are idle, because a write burst there would hold off the next
block's first prefetch. The wait is longest when the write becomes ready as
that finish begins with no block waiting, and the next block starts as it
ends. The 5 x ``SUB_CYCLES`` / 4 - 1 cycles of the finish and the 32 cycles of
the next block's prefetches of subbands 0 and 1 then add to the 6,861.
Simulation of one engine reached this bound at 3 to 7 lanes, with the data
blocks started at every phase against the quiet block in steps of one cycle,
singly, paced back to back, and in pairs whose second block starts as the
first one's finish ends. At 8 to 10 lanes the longest release seen was 32 to
42 cycles under it.

5.4 Commit of W
---------------

A refresh writes the inactive half of W, so the lanes never see a part-written
factor. The new W becomes current for all subbands with a pending bit at one of
two commit points, whichever comes first:

* the start (at the engine) of the 8th block that the engine receives after
  the quiet block, counting quiet and data blocks, or
* the start of the next quiet block at the engine.

At the commit B_j ^= pending_j, every pending bit is cleared and each subband
whose B_j changes is rebased (section 4.7). The lanes take a copy of B when
they start a block, so a block in progress never changes W. Under the pacing
rule of section 5.2 each engine's lanes start a data block before that
engine's next block start, which is the earliest commit point, so a block that
waits for the lanes still uses the B of the cycle in which its 256th vector
arrived. With the sequencer's period of eight blocks the commit falls at the
next quiet block, at least 16,385 cycles after the quiet block's last bin at 3
lanes, and the data blocks of that period use the W of the quiet block before.

The rebase belongs to the commit. At the ports the order is that of the
reference model: every block that took its copy of B before the commit uses
the old W and G of the subband and its LMS update is applied first, and every
later block uses the new W and the rebased G. The engine keeps that order in
time by the rules below.

* The rebase of subband j reads G only after every block that took its copy
  of B before the commit has written subband j back, or passed it with the
  LMS off.
* The lanes' prefetch of subband j for a block that took its copy of B after
  the commit waits until the rebase of subband j has written its 16 words.
* The rebase takes the subbands in rising order (section 5.6), each at most
  once a commit.
* A refresh of subband j writes W only after the rebase has read that
  subband's W, since the refresh replaces the old half that the rebase needs.

A ``G_DATA`` write to a subband between a commit and the end of that
subband's rebase is order free: the written word is rebased or stands as
written. A write that falls between the rebase's read and write of the same
word is lost, and the word holds the rebased old value. The rebase of every
subband ends within 8,192 cycles of its commit.

A commit is made only while the engine's quiet slot is free, that is once the
refresh of the quiet block before has written its last subband. A commit point
reached while the slot is still held commits nothing and pulses
``sts_sm_late`` (``STATUS.sm_late``). The pending bits stay set and the
refresh runs on. All pending subbands are then committed at the next quiet
block start at that engine, and no other block start is a commit point until
then, so the 8th block's commit point is disabled while the engine waits. No
commit is therefore made while a refresh runs, one rebase runs at a time, and
the committed set holds all subbands whose refresh was written, whatever the
refresh's timing. The data blocks up to that quiet block start keep the
current W, which is the W of the quiet block before the one being refreshed.
Through the top a commit point meets a held slot only at the 8th block.
Because the engine counts all blocks that it receives, short abandoned blocks
bring the 8th block forward, and the engines can reach it at different times
(section 9.3). A quiet block never starts at an engine while its slot is
held, because the top drops it (section 5.5).

The outcomes of the events that can follow ``sm_late`` before the deferred
commit are listed below.

=========================  ======================================================
event after ``sm_late``    outcome
=========================  ======================================================
the next quiet block is    It is not sent, so the engines see no block start and
dropped by the top         commit nothing. The pending subbands are committed at
                           the first quiet block that the top sends, and every
                           data block until then uses the current W.
a quiet block starts at    The start is a commit point that meets a held slot. It
an engine whose slot is    pulses ``sts_sm_late`` again, commits nothing, and the
still held (engine         engine goes on waiting. The block is dropped if the slot
ports alone)               is still held when its 256th vector arrives, and is
                           taken by the Sherman-Morrison unit if the slot has come
                           free by then. Its refresh then rewrites the inactive
                           half of every subband that it refreshes. The pending
                           subbands are committed at the next quiet block start
                           that finds the slot free, each with the W of its
                           latest refresh that was written.
``CTRL.seq_en`` cleared    The write takes effect at the first block start with
                           every quiet slot free (section 5.5), and no quiet block
                           follows. The pending subbands stay uncommitted and every
                           data block uses the current W until a quiet block
                           reaches the engine after the sequencer is enabled again,
                           or until ``rst_n``.
``QUIET.phase`` changed    The new phase takes effect at the first block start with
                           every quiet slot free (section 5.5). The first quiet
                           block of the new phase commits the pending subbands.
the lanes hold a data      The block took its copy of B when the lanes started it,
block at the deferred      so it uses the old W of every subband and the G that its
commit                     own LMS updates leave, and the rebase of each subband
                           reads G after the block has written that subband back.
                           Every block that the lanes start after the commit uses
                           the new W and the rebased G, as at any commit.
a ``G_DATA`` write         ``sm_late`` rebases nothing, so the word stands as
                           written, in the coordinates of the current W. The
                           deferred commit rebases it with the rest of the
                           subband's G (section 4.7). A write after the deferred
                           commit follows the paragraph above on writes during a
                           rebase.
``rst_n``                  The reset clears the wait and every pending bit, and
                           each engine reinitialises P, W and G (section 4.8), so
                           the refreshed halves are discarded and nothing is
                           committed. ``STATUS.sm_late`` is cleared with the other
                           status bits. The first quiet block after the reset is
                           not a commit point.
=========================  ======================================================

Whether a block start finds the slot held depends on when the refresh ends,
which varies with the data and with the lanes' use of the W port (section
5.3). Outside the windows below the outcome is fixed. Inside them either
outcome can occur, and the reference model's cases keep out of them (section
10.1). Both windows are counted between cycles in which vectors are driven on
``in_*``.

* An 8th block at engine e whose first vector (bin 16e) comes less than 6,521
  cycles after the engine's last vector of the quiet block (bin 975 + 16e)
  finds the slot held and pulses ``sts_sm_late``. From 6,892 + 5 x
  ``SUB_CYCLES`` / 4 cycles on (7,092 at 3 lanes) it finds the slot free and
  commits.
* A block whose bin 0 comes less than 6,533 cycles after the quiet block's
  bin 1023 finds engine 3's slot held at the top. From 6,904 + 5 x
  ``SUB_CYCLES`` / 4 cycles on (7,104 at 3 lanes) it finds every slot free.
  Within this window it is not fixed whether a quiet block at that start is
  dropped, and with it whether the engines commit at it, nor whether a held
  ``QUIET`` or ``CTRL.seq_en`` write takes effect at it. ``STATUS.quiet_busy``
  follows the same window one cycle later, counted to the ``clk`` cycle in
  which the read is sampled.

The top's window is that of engine 3, whose last vector is bin 1023 itself,
moved by 12 cycles. Engine 3's control sees a vector 9 cycles after it is
driven on ``in_*``, its ``sts_quiet_busy`` reaches the sequencer through 4
registers, and the sequencer decides a block start in the cycle after its bin
0 is driven. The slots of the other engines come free within engine 3's
bound, because their last vectors are driven at least 16 cycles before bin
1023 and take no longer to reach them.

5.5 Quiet-block sequencer
-------------------------

The top counts blocks n from 0 at the first block start after reset, every
started block included. Block n is quiet when ``CTRL.seq_en`` is set and
n mod 8 equals the active phase. No block is quiet until the sequencer is
enabled. A write to ``QUIET`` or to ``CTRL.seq_en`` is held and takes effect at
the first block start at which no engine reports ``sts_quiet_busy``, and that
block's quiet decision uses the new values. A quiet block that starts while any
engine's quiet slot is held is dropped: it is not sent to the engines and gives
no output, ``QUIET_DROPS`` counts it and ``STATUS.quiet_drop`` is set. With
input that keeps the rules of section 5.2 the slot is free again before the
next quiet block, so drops only follow short abandoned blocks. A start near
the end of a refresh may find the slots held or free, within the window given
in section 5.4.


5.6 Rebase schedule
-------------------

The rebase runs in a unit of its own beside the coefficient memories. It
takes the committed subbands one at a time in rising order, in two stages
that overlap from one subband to the next. The M stage reads the subband's
16 W words in one burst into a W buffer, each word holding both halves, and
forms M with ``REBASE_PAIRS`` divider pairs (one divider for each rail) and
one multiplier that the pairs share. Each quotient replaces the old half of
its own element's word in the W buffer, since no other element reads that
Wo value. The G stage copies the finished M into a buffer of its own, reads
G a row of four words at a time, forms that row of G M in place with
``REBASE_PAIRS`` multipliers and writes it back. It holds ``REBASE_PAIRS`` + 1
rows, so that rows are read and written while another is computed. The M
stage reads the next subband's W once the G stage has copied M, and the G
stage reads the next subband's rows as soon as it has issued the last read
of the one before. The unit shares the W and G ports of the coefficient
memories with the lanes and the refresh, and has the lowest priority at the
W port. At the G port a ``G_DATA`` write waits for the unit as well until
it has waited 40 cycles, and then goes ahead of every other request. A write
inside the G stage's free stretch would split a row, which then keeps its
buffer until the next stretch, and so cost the stage more than the write's
one cycle.

``REBASE_PAIRS`` is 1 at 3 and 4 lanes (``SUB_CYCLES`` of 120 or more) and
2 from 5 lanes on. The elements of one row of M form a chain, since each
quotient enters the products of the next, while the rows are independent.
One pair divides the elements in the order 00, 11, 22, 33, 01, 12, 23, 02,
13, 03, so that the products of each element are formed while the element
before it is divided. Of two pairs the first takes 00, 33, 01, 02 and 03,
because the chain of row 0 sets the stage's length, and the second takes 11,
22, 12, 23 and 13. The multiplier serves the first pair when both ask.

The steps of one subband with free ports are listed below, in cycles.

===============================================  ===========  ===========
step                                             one pair     two pairs
===============================================  ===========  ===========
M stage start to the last W word in the buffer   18           18
division of one element, both rails              11           11
multiplier, operands to product                  2            2
M stage start to the last quotient               123          77
G M of one row                                   32           16
M copied to the subband's hold cleared           136          72
interval between subbands                        129          80
===============================================  ===========  ===========

One pair is limited by the G stage, whose four rows take 128 cycles, and two
pairs by the chain of row 0 in the M stage, in which each quotient reaches
the division of the next element 8 cycles after it is written, four products
included. With free ports subband j ends at the cycles below after the
commit, as the unit testbench measures them.

======  =====================  ===============
pairs   end of subband j       16 subbands
======  =====================  ===============
1       133 + 129 (j + 1)      2,197
2       72 + 80 (j + 1)        1,352
======  =====================  ===============

No prefetch waits for the rebase at any size. After a commit at the 8th
block the lanes start the new block at least 999 cycles after the commit
(engine 0 receives its 256th vector with bin 975, and the lanes start
3 + 21 cycles later) and fetch subband j at that start for j of 0 and 1 and
``SUB_CYCLES`` (j - 1) cycles after it for j of 2 or more. With free ports
the margin of subband j would be 999 + ``SUB_CYCLES`` (j - 1) less its end
for j of 1 or more. That figure is least at subband 1 where the rebase's
interval is shorter than ``SUB_CYCLES``, 608 cycles with one pair at 3 lanes
and 767 with two at 5 lanes, and at subband 15 where it is longer, 482
cycles with one pair at 4 lanes, 487 with two at 8 and 319 at 10. It is not
a bound. From 999 cycles after the commit the new block's own prefetches
take 16 cycles of each ``SUB_CYCLES`` at the W port and 32 at the G port
while the rebase is still on its last subbands, and a block from before the
commit may hold both ports earlier. The bound is the measured table below,
whose lanes-idle column gives 458 at 4 lanes and 264 at 10 against the
figures above.

While a block runs, its fetches and write-backs take 32 of every
``SUB_CYCLES`` cycles of the G port, which leaves the rebase one subband in
32 / (1 - 32 / ``SUB_CYCLES``) cycles, 69 at 8 lanes and 96 at 10, so the
rebase must finish most subbands before the next block starts. The free
cycles come mostly in one stretch, since the lanes fetch the next subband
right after writing one back, and the G stage uses a stretch in full only
if enough rows are ready to write and free to read. With two rows it moves
two rows in each stretch, so it holds three with two pairs. The lanes also
take 16 of every ``SUB_CYCLES`` cycles of the W port. A lanes' prefetch that
takes the port before a burst's first read delays the whole M stage of that
subband, since every element waits for its words, and one that comes later
delays only the rest of the burst. The tightest
case is a commit at the 8th block while the previous data block is still in
the lanes, which happens when the sequencer is turned off after a quiet
block. That block holds the G port from the commit, the G stage reads a
subband only after the block has written it back (section 5.4), and the
rebase has only the gap between the two blocks at the full port. The second
case is a commit at the 8th block with the lanes idle, and the third a
commit at a quiet block's start with a data block in the lanes, after which
the next data block starts at least 2,023 cycles later because the quiet
block's 1,024 bins come between.

The fourth case repeats the first with ``G_DATA`` writes to the engine from
reset on, sent back to back as the register file allows, each reaching the
engine 29 cycles after the one before and 27 cycles after the one before was
acknowledged. A write waits for the unit for up to 40 cycles and then takes
one cycle from the unit or from the lanes. Such writes come at least 40
cycles apart, so the lanes lose at most one cycle of a write-back and the
prefetch that follows it, which the slack of the G slot's refill takes
(section 2.3). Ranked above the unit, the same writes held the last
prefetch at 10 lanes for 106 cycles (least margin -54).

The table below gives the least margin of each case, from the end of a
subband's rebase to the first cycle at which the next block could fetch it,
over the 16 subbands of engine 0 at the fastest legal input with the LMS on,
as measured by the engine's rebase bench (``make rebase-margins``). Below 8
lanes the first three columns give the lesser of two pacings, a late block
start and a hole before bin 1023, and the ``G_DATA`` column the late block
start. The figures are those of ``make rebase-margins`` on commit 78e684f,
the RTL with the G port rule above.

=====  =====  ==============  ==============  ===============  ==============
LANES  pairs  8th block,      8th block,      quiet block      8th block,
              block in the    lanes idle      start, block     block in the
              lanes                           in the lanes     lanes, G_DATA
=====  =====  ==============  ==============  ===============  ==============
3      1      669             603             2,060            669
4      1      339             458             1,399            339
5      2      807             762             1,689            807
6      2      780             762             1,734            780
7      2      623             666             1,636            594
8      2      452             512             1,506            452
9      2      372             428             1,439            372
10     2      123             264             1,274            119
=====  =====  ==============  ==============  ===============  ==============

When a block that took its copy of B before the commit is still in the
lanes, the G stage reads subband j only after that block has written it
back, and the M stage of subband j + 1 starts only once the G stage has
finished subband j - 1, since the unit has one W buffer. Subband j therefore
ends within 136 cycles (one pair) or 72 (two pairs) of the block's
write-back of j, or within the interval of 129 or 80 cycles of the end of
subband j - 1, whichever is later, plus the cycles that the unit waits at
the ports. The block's write-backs come ``SUB_CYCLES`` apart. Only at 3
lanes, where they are 160 cycles apart and the block started just before
the commit, does the write-back set the later of the two, for 2 of the 15
subbands after the first, and the unit then ends a subband every 160 cycles
on average. In the other cases of the table the interval sets it, and the
waits at the ports add at most 62 cycles to a subband (10 lanes). The
block takes 32 of every ``SUB_CYCLES`` cycles of the G port. In the
8th-block case at 4 lanes the waits come to 177 cycles over the 15
intervals, and the subbands end 141 cycles apart on average against 129
with free ports, so that traffic costs one pair 12 cycles a subband. At 5
lanes they come to 133 cycles, 89 cycles apart against 80, or 9 cycles a
subband with two pairs. These figures are from the same bench with
``+subbands`` on the same commit. One pair at 5 lanes would leave 146
cycles at subband 15 with free ports, less than the 177 that the traffic
costs at 4 lanes, where the block takes a smaller share of the port, so two
pairs are used from 5 lanes on.

After a commit at a quiet block's start the rebase runs for up to 2,776
cycles at 3 lanes.

The unit does not share the divider pairs and multipliers of the refresh,
since that quiet block's first refresh can start about 1,800 cycles after
the commit. Sharing would hold up either the lanes or the quiet-block
schedule. The unit instantiates the same divider and multiplier designs.
The arithmetic of an element does not depend on the pair that divides it,
so the result is the same at every size.

6 Resets
========

``rst_n`` resets the ``clk`` domain. It is asynchronous at the port and enters
a two-stage synchronizer. It clears the input framing, the block counter and
sequencer, the merge, the configuration and status registers and every engine
(through a register near each engine, which drives the engine's synchronous
``rst_n``). Each engine then reinitialises its memories (section 4.8) and
ignores input vectors until its first block start. While the core is in reset
the AHB slave answers every access with ERROR.

``hresetn`` resets the ``hclk`` domain, which is the AHB slave alone. It is a
synchronous input of that domain and follows the AHB convention, so the slave
accepts a transfer in the first ``hclk`` cycle after its release. The
configuration and the core's traffic are not affected.

Each reset is also synchronized into the other domain and clears that side of
the access handshake. An access in flight at a reset of either domain is
therefore neither performed later nor left waiting. The minimum lengths that
clear every clock, pipeline and handshake are listed below.

===========  ======================================  =========
reset        minimum asserted length                 basis
===========  ======================================  =========
``rst_n``    16 ``hclk`` cycles (54 ``clk`` cycles)  see 7.4
``hresetn``  8 ``hclk`` cycles (27 ``clk`` cycles)   see 7.4
===========  ======================================  =========

The ``clk`` counts in parentheses are the ``hclk`` counts at 2.5 ns. Both
lengths hold at every ``hclk`` period of 2.5 ns or longer, because a longer
``hclk`` cycle only lengthens the pulse against the ``clk`` cycles that it
must span.


7 Floorplan and clocking
========================

7.1 Floorplan
-------------

The block is a strip of about 4:1 between the LDPC decoder array to the north
and the next sector's combiner to the south, so no pin stands on those edges.
Input, AHB-Lite, clock, reset and scan inputs are on the west edge, and the
output and scan outputs on the east edge. The outline is set from synthesis
so that the engine starts at 62% utilization. The outlines of both levels at
each sizing are listed below.

=============================  ===========  ==================  ====================  =======
netlist                        engine       engine outline      top outline           aspect
                               cells        (um)                (um)
=============================  ===========  ==================  ====================  =======
first estimate                 65,000       320 x 82            710 x 176             4.0
8 lanes                        99,114       355.824 x 92.88     781.776 x 198.72      3.93
3 lanes, rebase, clock gates   89,787       339.84 x 92.07      749.808 x 197.10      3.80
3 lanes, area recovery         77,516       339.84 x 85.86      749.808 x 184.68      4.06
=============================  ===========  ==================  ====================  =======

The engine's synthesized cells by unit and structure at 3 lanes and at three
other sizes are listed below, counted by ``flow/measure/unit_cells.py`` on
netlists of ``make synth-sizes`` at commit e78ffbc, the RTL of release
1.3. The rebase has one divider pair at 3
lanes and two at 5 to 10 (section 5.6). Only the 3-lane engine has a layout.
The other sizes are figures for a later derivative, whose outline would be
set again from its synthesis. Release 1.2's RTL gave 89,995 cells at 3 lanes
and 133,647 at 8 by the same counting. The count counts each SRAM as a
cell, so sign-off's count of the same netlist is 13 lower.

================================  =======  =======  =======  ========
unit                              3 lanes  5 lanes  8 lanes  10 lanes
================================  =======  =======  =======  ========
input buffer                      768      767      767      767
Sherman-Morrison and refresh      31,179   31,011   31,192   31,149
  update lanes                    12,317   12,130   12,278   12,168
  update tails                    2,426    2,455    2,379    2,367
  reciprocal                      564      547      548      553
  Cholesky refresh                5,515    5,551    5,635    5,607
  own logic                       10,357   10,328   10,352   10,454
lanes, LMS and sequencing         41,431   52,655   63,884   69,997
  lane datapaths                  13,566   19,431   30,390   36,110
  LMS                             3,636    3,694    3,708    3,707
  coefficient memories and slots  5,903    5,978    6,875    5,948
  rebase                          10,433   15,200   15,332   15,194
  own logic                       7,893    8,352    7,579    9,038
output buffer                     3,278    3,274    3,281    3,284
control                           204      197      194      197
port registers and glue           656      672      666      663
engine                            77,516   88,576   99,984   106,057
================================  =======  =======  =======  ========

At 3 lanes the engine synthesizes to 17,720 um2, of which 6,235 um2 are
SRAM, and its core of 338.76 x 84.78 um (314 rows) holds that at 62%. Its
width puts the centre lines of the two engine pairs 349.92 um apart, a whole
number of half bump pitches and of the M7 and M9 strap pitches (section 7.3),
so the engine keeps release 1.2's width and shrinks in height. The engine's
die is 29,179 um2 and the top's 138,475 um2.
The four engines stand in two mirrored pairs about a spine along the long
axis, the top's logic takes 40 um at the west end and 20 um at the east end,
and engines 1 and 3 are mirrored about the spine (MX), so one outline and one
pin set serve all four. The spine and the channel between
the pairs are at most 12 um wide. The west end holds the gain and power
units, the input registers, the distributor's first stage, the AHB slave and
the registers, and the east end the merge and the output registers. A fence
at each end keeps them there during global placement, with the port
registers and the cells that reach only that end in its group and a strip
along the edge left free for the port buffers. The fences are taken away
before the first repair, so that repair, port and clock buffers are
legalized where they are made.

Engine pins stand on the spine edge on M5 and M3, the input group at the west
part of that edge, the output group at the east part and the clock pin at its
centre. Inside an engine the SRAMs stand in R0 and MY pairs along the outer
edge, each pair facing a shared pin channel. The input buffer group is at the
west end, the coefficient memories in the middle beside the Sherman-Morrison
and refresh units, and the output buffer group at the east end, with the lanes
between them and the pins. The spine carries about 230 bits (the input bus of
101 bits, the output bus of 97 bits, configuration, status, reset and scan)
east-west on M4 and M6, which is under half of the 250 M4 and 187 M6 tracks
of a 12 um spine. The output bus is on M6 for its lower resistance. Each bus
hop is at most about 350 um.

7.2 Clock
---------

``clk`` enters on the west edge. A trunk runs along the spine to the block's
centre and splits equally to the two pairs, so the four engine clock pins see
the same arrival. Top registers at the west end are reached by a branch
delayed to the engines' register latency. Every flip-flop and SRAM is on
``clk``, directly or through a clock gate (section 7.5), except the AHB slave
and its handshake, which are on ``hclk``. The access request passes two
flip-flops into ``clk``. The word address is then taken into a ``clk``
register and the access is performed from the next cycle, so that the
register decode and the read multiplexer are timed on ``clk`` and only wires
are held to the crossing bound of 740 ps. The latency budget at the slow
corner is listed below. It holds in every engine placement because the
engine's tree is the same in all four.

==========================================================  ==================
segment                                                     budget
==========================================================  ==================
``clk`` port to each engine clock pin                       300 ps, the four
                                                            within 20 ps
engine clock pin to its registers and SRAM clock pins       180 to 240 ps,
                                                            skew 60 ps or less
``clk`` port to top registers                               engine pin arrival
                                                            + 150 to 270 ps
longest insertion delay (required 650 ps or less)           600 ps or less
skew across the hierarchy                                   120 ps or less
==========================================================  ==================

The engine's window holds for the edge that the top's trunk gives its clock
pin. The engine's tree is built of SLVT buffers, since with RVT buffers and
the clock gates' level (section 7.5) it put the registers 283 to 316 ps after
the pin (engine run R20). The tree's delay depends on the edge at the pin.
The table below gives the range of arrivals after the pin at the slow
corner, early and late averaged, for the engine's routed database of run C6
timed alone with three drives at its ``clk`` port (``make engine-drive``)
and timed flat inside the top (latency table).

=============================================  ====================
drive at the engine's ``clk`` port              arrivals after pin
=============================================  ====================
BUFx4 of the engine's constraints               205.1 to 241.9 ps
BUFx16f, the trunk's cell                       195.5 to 232.3 ps
ideal edge, as the timing model is written      191.7 to 228.5 ps
the top's trunk, flat                           193.3 to 230.3 ps
=============================================  ====================

The window is placed on the last row: 180 to 240 ps, 60 ps wide as the
engine's skew budget. The engine's own sign-off drives the port with a
BUFx4 and so reads its registers about 12 ps later than the top clocks
them; its port budgets count from that mean arrival, and the spine hops that
they budget are timed flat as well.

The top's registers are not in the engine's window. The window stood in for
the spine hops: each hop joins a top register and an engine pin register,
and the skew between those two clocks moves the hop's slack between setup
and hold one for one. The engine's port budgets give the top's side of each
hop 555.5 ps of the period and a minimum delay of 30 ps, counted from the
engine's mean arrival; the top's flow times the hops against the engine's
timing model and repairs their hold, and flat timing checks them with each
copy's parasitics in all four placements at SS and FF. The hops' setup and
hold therefore bound the top's registers where they cross the spine, and no
fixed window does. What is left for a window is the hierarchy's skew of
120 ps: the engine takes 60 ps of it, and the top's registers may lie up to
30 ps before or after the engine's window, 150 to 270 ps after the pins. In
run C6 the top's registers sit 178.2 to 199.6 ps after the pins, the hops
meet at SS with at least 78.8 ps of setup and at FF with at least 35.2 ps of
hold, and the hierarchy's skew is 52.8 ps.

The trunk is built before the tree builder runs. SLVT buffers (BUFx16f)
stand at even spacing along the spine from the port to the split, midway
between the centres of the two pairs, and more on each branch lead to one
buffer between the clock pins of each pair, so the two branches have the
same cells over the same length. The trunk's wires are routed at double
spacing on M5 to M7, each pair of branch wires to one length. The top's
registers hang on a tree of their own, whose root is fed from the last trunk
buffer ahead of the split, and the nets behind the top's clock gates join
that tree, which is built of SLVT buffers as the engine's is. A chain of
BUFx2 delay buffers ahead of the root then brings the top registers' mean
arrival nearest 200 ps after the engine pins at the slow corner when the
tree is built (``CLOCK_TOP_LATENCY``), to set them near the window's centre
of 210 ps once routed. In run C6 their mean came out at 187.5 ps, 22.5 ps
below the centre and 12.5 ps before the aim, inside the window. The chain's
length and its
mix of RVT and SLVT buffers are chosen among all mixes of the two shortest
lengths, which moves the arrival in steps of 11 to 20 ps where one buffer is
35 ps. With RVT buffers the top's tree alone put its registers 234 ps after
the pins (top layout L1), too late to be aimed at the centre.

The measured arrivals at each engine pin and SRAM group are kept in the
latency table of the sign-off records.

7.3 Power grid
--------------

Engines route signals on M1 to M6 and end their grid with M6 straps, which
are the engine's supply pins. The top routes signals up to M7, joins the
engines' M6 pins with M7 straps and carries its mesh on M8 and M9, fed at
bumps on a 50 um pitch for each rail, each modelled as its pad footprint on
the M9 straps. The static IR-drop limit of 3% of each rail is shared out as
0.5% inside the engine and 2.5% in the top, because the drops of the two
levels add. The analysis counts 1.5 mW for each 256x64 SRAM and 0.9 mW for
each other SRAM (estimates).

The top's grid is set from the current that it carries. Each engine draws
94.8 mW on the workload at 3 lanes (run C6), 135.4 mA on each rail
at 0.7 V, against 131 mW at 8 lanes. The drop check feeds each engine's
current into the top's grid on the engine's vertical centre line, at one
point on each of its 20 M6 supply straps of a rail. The straps of the top
that run nearest that line carry most of the current, so the drop follows
where the M7 and M9 straps of each rail fall against it, as the figures
below show.

=========================================================  ====================
grid                                                       top drop VDD / VSS
=========================================================  ====================
M8/M9 2.0 um every 8 um, bumps off centre, 131 mW (I1)     2.97% / 3.86%
M7 every 2.88 um, M8/M9 every 6.4 um, 104 mW (IR24)        2.98% / 2.66%
M7 every 2.916 um, M9 every 6.48 um, 104 mW (S10)          2.00% / 1.98%
=========================================================  ====================

The bump columns stand 12.5 um either side of each pair's centre line, which
needs the two pairs' centres a whole number of half pitches apart (section
7.1). M7 straps of 0.544 um every 2.916 um and M9 straps of 2.0 um every
6.48 um divide the 349.92 um between the two engine columns (120 and 54
pitches), so all four engines meet the same straps. Each rail's M7 strap
stands 0.352 um and its M9 strap 1.6 um to one side of each centre line.
M8 straps are 2.0 um every 6.4 um. Each rail holds 31% of M8 and M9, and M7
(37% taken, which also carries the top's signals) joins the engines' M6
straps wherever they cross, each crossing with a via array at the cut pitch
of 0.078 um that the rules allow. The drop of both levels together is
2.232% on VDD and 2.131% on VSS (run C6).

The engine's width is chosen with this grid. The two pairs' centre lines
stand W + c apart, where W is the engine's width and c the channel between
the pairs, from 2.016 um (the two macro halos) to 12 um, both on the 0.144 um
grid of the engine pins. The bumps stand alike about both centre lines when
W + c lies within 0.25 um of a whole number of half bump pitches (25 um), and
all four engines meet the same M7 and M9 straps when W + c lies within
0.072 um of a whole number of each strap pitch. The flow derives the top's
outline from the engine's LEF and takes the narrowest channel that meets all
three, and it stops when no channel does. The engine widths that meet the
rule are listed below for each spacing of the centre lines, with straps
that divide it.

==================  ====================  =============  =============  ================
centre spacing      engine width W        M7 pitch       M9 pitch       east pair's
(um)                (um)                  (um, count)    (um, count)    bumps
==================  ====================  =============  =============  ================
349.92              337.968 to 347.904    2.916 (120)    6.48 (54)      as the west pair
275.04              263.088 to 273.024    3.125 (88)     6.25 (44)      mirrored
299.952             288.000 to 297.936    3.125 (96)     6.25 (48)      as the west pair
325.008             313.056 to 322.992    3.125 (104)    6.25 (52)      mirrored
350.064             338.112 to 348.048    3.125 (112)    6.25 (56)      as the west pair
374.976             363.024 to 372.960    3.125 (120)    6.25 (60)      mirrored
400.032             388.080 to 398.016    3.125 (128)    6.25 (64)      as the west pair
==================  ====================  =============  =============  ================

The first row is the grid of release 1.2. It needs the spacing of 349.92 um
exactly, since the common multiples of 2.916 and 6.48 um (every 58.32 um)
come within 0.25 um of a whole number of half bump pitches nowhere else
between 250 and 400 um. Pitches of 3.125 and 6.25 um
divide every multiple of 25 um, so they serve any engine width whose spacing
falls in one of the other rows. Widths between the rows (for example 298 to
313 um) meet no grid of this kind within the 12 um channel. M8 and M9 carry
no signals, and M7 straps need not stand on the 0.064 um tracks: the top
routes on 0.7% of the M7 tracks, so a new M7 pitch costs the router nothing.

Two M9 straps of 2.0 um with 1.2 um between them need a pitch of 6.4 um at
least, so at 6.25 um the rails stand 1.1 um apart, still over the 1.0 um
that wide straps need. At 3.125 um each rail's M7 straps cover 17.4% of M7
against 18.7% at 2.916 um, and at 6.25 um each rail's M9 straps cover 32.0%
of M9 against 30.9% at 6.48 um, with M8 unchanged. The straps stand in the same place
against each centre line as in release 1.2, so the drop should stay close
to that grid's at the same current. This has not been measured. An odd
number of half pitches puts the east pair's VDD bumps on the other side of
its centre line, which is the arrangement of trial D in run R26 (about 0.4%
more drop than trial C), so an even number is preferred. The drop scales
with the engine's current (1.94% at 94.8 mW in run C6), so the strap widths
and pitches are set again from the new engine's measured workload power,
and the first drop check of each new outline measures them. The top of
release 1.3 keeps release 1.2's grid, because the engine's measured workload
power fell from 104.1 mW (run C4) to 94.8 mW (run C6) and the top's drop is
1.94% on VDD and 1.88% on VSS (run C6), within its share of 2.5%.


7.4 Reset synchronization
-------------------------

``rst_n`` passes a two-stage synchronizer into ``clk`` and a registered copy
drives each engine. The core's reset state is synchronized into ``hclk`` for
the slave, so that it answers ERROR while the core is in reset. ``hresetn`` is
synchronized into ``clk`` to clear the ``clk`` side of the access handshake.
``hresetn`` is registered once on ``hclk`` before its synchronizer, so that
the AHB input budget does not count against the crossing bound. The core reset
leaves its synchronizer into three registered copies (west end, centre, east
end). Each engine's reset register is fed from the west copy (engines 0 and
1) or the centre copy (engines 2 and 3) and drives the engine's ``rst_n``
pin. The pins therefore follow the fourth ``clk`` edge after ``rst_n``
changes, behind the two synchronizer stages, the copy and the reset register.
An ``rst_n`` pulse must reach the slave through two ``hclk`` stages and then
clear the request and the acknowledge, which takes about 5 ``hclk`` cycles
and 17 ``clk`` cycles. An ``hresetn`` pulse must cross
into ``clk`` after its own register, clear the acknowledge and return through
the ``hclk`` synchronizer, about 6 ``hclk`` cycles. The minimum lengths of
section 6 add margin to both figures, and the testbench applies each reset at
exactly that length.


7.5 Clock gating
----------------

Register groups that idle for long stretches are clocked through clock gates,
so that their flip-flops see no edge while they hold. Every gate is an
instance of one wrapper module, ``kribi_clock_gate``, around the kit's
integrated clock gate ``ICGx1_ASAP7_75t_R``. The gate's latch is transparent
while ``clk`` is low, so an enable that is high in a cycle passes the rising
edge that ends that cycle, and the group's registers load at that edge. Every
enable is formed from registers of the same clock.

The test enable of every gate (pin ``SE``) is ``scan_en``. The top's
``scan_en`` reaches each engine's ``scan_en`` pin and every gate inside it, so
that in the ``shift`` mode every gate passes every edge and the chains shift
through gated and free flip-flops alike. In the ``func`` mode ``scan_en`` is
low and the enables alone decide.

A gated group is clocked in every cycle in which one of its registers loads a
new value under the behaviour of this specification, in every cycle of the
logic's reset if the group holds a register with a reset value, and in every
cycle with ``scan_en`` high. A data register without a reset, whose value is
read only after a qualified load, loads only in the cycles of that
qualification. Register writes through AHB-Lite load only registers that are
never gated (the configuration registers, the engines' configuration pin
registers, the gain copy at the multipliers, the LMS step size and the
latched ``LAMBDA``), so no write needs an enable. The one exception is a
``G_DATA`` write copied into a G slot (section 2.3), which is held in a
register on the free clock and loads the slot word through its enable. The SRAMs, the pin
registers, the reset registers, the valid and control pipelines that the
enables are formed from and every register with a reset outside the
Sherman-Morrison group stay on the free clock.

The gated groups of each engine and their enables are listed below, with
the signal names of the engine's RTL. The count gives the gates of a group.

=========================  =====  ==========================================  ==================================
group                      gates  registers                                   enable
=========================  =====  ==========================================  ==================================
Sherman-Morrison unit      1      every register of the update unit and the   engine reset asserted, or
                                  refresh, the working sets of P and the      ``sm_start``, or the unit's
                                  refresh's W included, except the memory     ``busy``
                                  initialisation counter, ``busy`` and the
                                  latched ``LAMBDA``
LMS error                  1      slicer errors ``e_re``, ``e_im``            any bit of ``slice_en``
LMS accumulators           16     accumulator n of ``acc_re``, ``acc_im``     ``a_we[n]``
LMS update                 1      update pipeline ``sel_*`` and ``rnd_*``     ``update_start``, ``update_run``
                                                                              or ``sel_valid``
input buffer write         1      write data register                         ``in_valid`` of the engine's pin
                                                                              register
input buffer lane read     1      lane read data                              any bit of ``lane_pick``
input buffer quiet read    1      quiet read data                             any bit of ``sm_pick``
lanes x staging            1      staged x vectors ``x_next``                 ``x_pipe2``
lanes x group              1      x buffer ``x_buf``                          ``boundary`` and ``issue``
lanes z buffer             32     entry (a, i) of set q of ``z_buf_re``,      ``z_we`` of entry (a, i) with its
                                  ``z_buf_im``                                result's parity q
lanes y buffer             16     entry (a, i) of ``y_buf_re``, ``y_buf_im``  ``y_we[a][i]``
W slots                    2      ``w_slot[q]``                               a prefetch word returning to slot q
W kept half                1      ``rmw_keep``                                a refresh read returning, or the
                                                                              refresh's write burst
G slot words               32     word n of ``g_slot[q]``                     a prefetch word returning to slot q,
                                                                              the LMS writing the pair of word n
                                                                              of slot q, or a ``G_DATA`` write
                                                                              copied to word n of slot q
output queue               17     slot, address and data of entry e           ``y_wr`` with the tail pointer at
                                                                              entry e
output read                1      pop data register                           any bit of ``read_pick``
=========================  =====  ==========================================  ==================================

The Sherman-Morrison unit and its refresh work only between a quiet block's
start at the unit (``sm_start``) and the end of its last refresh write, and
``busy`` spans that time, so with the engine's reset the enable covers every
cycle in which their state machines, working sets and pipelines advance. The
unit's ``busy`` falls only after both working sets are written back, the
refresh has sent its last W and any ``sts_pivot`` pulse has been cleared, so
no register of the group is left in a state that it would leave on its own.
The memory initialisation after reset writes P from the free-running counter
and needs no gated register. The LMS groups load on the items of vectors 0,
4, 8 and 12 and during the update of G at a subband's end, and are held for
the rest of the subband. The lanes' buffers and the coefficient slots load
once a group period or less and hold in between, and their gates take the
place of a hold multiplexer at every flip-flop, which the kit's flip-flops
do not have.

The engine's tree builder takes each gate's output net as a net of its own
below the gate, so the 125 gates of the engine add levels to the tree but
are not balanced against the free branches (section 7.2). The engine's skew
budget of 60 ps holds the gated and free registers together. In the first
layout of the recovered RTL (layout I3 of the run records) the register
arrivals at SS after the tree spread over 27.5 ps, and after routing the
flat skew of the engine is measured with every sign-off run. A layout whose
spread exceeds the budget removes the gates of the lanes' z and y buffer
entries first, which are the smallest groups, and gives those registers
their hold multiplexers back.

The top has no clock gates. Gates on its gain stages, power stages and bus
fields (4,172 registers, 2,751 of them gated) were built and taken out
again: the tree builder builds each gated net as a tree of its own below a
leaf of the top's register tree and does not balance them, so the top's
registers came 113 to 146 ps after the aim of section 7.2, with gated trees
of 137 to 303 ps below their gates (top runs R22 and R23). The top draws
about 4% of the block's power, so its gates would save little against that
risk.


8 Memories
==========

Each engine has 13 single-port SRAMs of the kit and the block 52. None stands
at the top. Every SRAM is used through a wrapper module. They are listed below.

==========================  ===================  ==========  ==============
use                         kit macro            per engine  size (um)
==========================  ===================  ==========  ==============
input buffer, wide part     ``fakeram_256x64``   3           16.72 x 42.0
input buffer, narrow part   ``fakeram7_256x32``  3           8.36 x 42.0
output buffer, wide part    ``fakeram_256x64``   2           16.72 x 42.0
output buffer, narrow part  ``fakeram7_256x32``  2           8.36 x 42.0
equalizer G                 ``fakeram7_256x32``  1           8.36 x 42.0
inverse covariance P        ``fakeram7_256x34``  1           8.93 x 42.0
whitening factor W          ``fakeram7_256x34``  1           8.93 x 42.0
==========================  ===================  ==========  ==============

The SRAMs have a typical view only (read data 218 ps after the clock, 50 ps
setup and hold), so sign-off derates them by 10% and every SRAM timing figure
is an estimate. Every read is registered before any arithmetic.


9 Errors and limits
===================

9.1 Status events
-----------------

The sticky bits of ``STATUS`` record the events below.

=============  ================================================================
bit            event
=============  ================================================================
overflow       a block started at an engine with no free input slot. The slot
               being read by the lanes is overwritten and the output is
               undefined until reset.
late           a subband's ``sts_sub_done`` had not arrived when the merge read
               it
pivot          a refresh met a pivot fault and kept the old W of that subband
framing        ``in_start`` came at a bin count other than 0 and abandoned the
               block in progress
quiet_drop     a quiet block was dropped because a quiet slot was held
sm_late        a commit point came while the engine's quiet slot was held. Nothing
               was committed, and the pending subbands are committed at that
               engine's next quiet block start (section 5.4).
pace           a data block's bin 1023 came less than ``BLOCK_CYCLES`` cycles
               after the previous data block's (section 5.2)
skip           the merge restarted its wait for a data block before it had
               read the previous one, which gave no output (section 5.2)
=============  ================================================================

9.2 Overflow, late and skip
---------------------------

Engine e completes data block n with bin 975 + 16e. Its lanes start the block
3 + 21 cycles later, or ``BLOCK_CYCLES`` cycles after they started block
n - 1, whichever is later, each up to 14 cycles more after a refresh burst
(section 2.2), and they have released the slot of block n - 1 by
then. Counted at the input ports,
with the bus delay to the engine taken off, bin 975 + 16e comes at least
48 - 16e cycles before bin 1023, and the bins 1023 of successive data blocks
are at least ``BLOCK_CYCLES`` apart. By induction over the blocks, the lanes
of engine e therefore start every data block at most 16e - 24 cycles after
its bin 1023, or 16e - 10 after a refresh burst, for every pacing that
keeps the rule. They
have thus released block n - 1 before the engine's next block start, which
comes with bin 16e of the next block. At any
block start an engine then holds at most the slot of the previous data block
and one quiet slot, so one of its three slots is free. An abandoned block
reuses its own slot, and a quiet block never meets a held quiet slot at an
engine, because the top drops it. Overflow therefore cannot occur with input
that keeps the rules of the Kribi-IRC Interface Specification, section 3.

The lanes of engine 3 start a block at most 24 cycles after its bin 1023
(38 after a refresh burst) and write subband j within (j + 1) x
``SUB_CYCLES`` + 30 cycles of that start, while the merge reads it
``MERGE_OFFSET`` + 64j + 48 cycles after bin 1023. At 3 lanes the last
subband is the nearest (section 5.1), and it is written before it is read.
With the burst's delay the least margin of a subband's ``sts_sub_done``
against the merge's read was 25 cycles at 3 lanes and 33 or more at the
other sizes, against 38 or more without it (``runs/lane_late.rst``). At every size the lanes meet no wait for the rebase after
a commit, with or without ``G_DATA`` writes (section 5.6). A commit that ``sm_late`` defers is made at a quiet
block's start, which is one of the cases there. Each subband is therefore
written on this schedule and ``late`` cannot occur. ``skip`` needs a spacing
of at most ``MERGE_OFFSET`` - 15 cycles, under ``BLOCK_CYCLES`` at every size, so it
cannot occur either. The three bits remain as checks, and ``pace`` reports the
input that could set them.

9.3 Undefined input
-------------------

The outcome of the inputs below is not specified, and the output may stay
undefined until ``rst_n``:

* abandoning a quiet block (an ``in_start`` before its bin 1023),
* abandoning a data block after bin 975, when engine 0 has already completed
  its part and the engines' output slots would fall out of step,
* a valid vector without ``in_start`` after a complete block.

A ``G_DATA`` write while the lanes run is not among them. Its outcome is given
in the Kribi-IRC Interface Specification, section 5.2. Nor is a data block
whose bin 1023 breaks the pacing rule. It sets ``STATUS.pace`` and leaves the
results listed in the Kribi-IRC Interface Specification, section 3.1,
specified, and the rest free until ``rst_n``.

9.4 Numerical limits
--------------------

The ceiling rule bounds P, but two limits of the fixed-point formats remain.
First, when P's largest and smallest eigenvalues differ by about 10^4 or more,
the integer factor W cannot represent the small direction and the refresh
meets a pivot fault, which keeps the last good W. Interference that leaves
noise in every direction, as in operation, does not show this (section 10.2).
Second, an element of M is clamped at 16, so a rebase keeps G W only while
the new W is no smaller than 1/16 of the old one in any direction, that is
for a rise of the quiet-block power of up to 256 times between two commits.


10 Reference model and test cases
=================================

10.1 Test cases
---------------

The reference model (``model/kribi_model.py``) implements sections 4 and 5
bit-exactly and is cycle-level where this specification makes the result
depend on time: block starts, gaps, register writes, output timing and the
commit points. It starts an engine's lanes on a data block 24 cycles after the
block is complete there or ``BLOCK_CYCLES`` cycles after their previous start,
whichever is later, and stops with an error on a data block that breaks the pacing rule
of section 5.2, so that no case can hold one. It places each ``G_DATA`` write
against the lanes by the rule of the Kribi-IRC Interface Specification,
section 5.2, taking the transfer as ending at most 85 cycles after its cycle
or after the end of the write before it. The ``gdata_edge`` cases take 71
cycles instead, from the testbench's own limit of 18 wait states for a
``G_DATA`` write, which fails every longer transfer at every size. A block
whose lane start in the model comes after that end uses the new word, with
the LMS on as well. A write that may end after the lane start gives the block
the old or the new word, and so does a write after the lane start until the
block has written that subband back. With the LMS on, a word that the memory
may hold in either of two values after a block stays open, also for the next
block, until a write that no block can miss. The model stops with an error on a
write that meets a subband with another value open, a second changed word
of one subband while one block runs, or an LMS update that depends on the
written word. It releases each engine's quiet slot at the figure of section
5.3 for every refresh written with the W port free, which lies inside the
windows of section 5.4 at every size. It stops with an error on each decision
that depends on the release and falls inside those windows: a commit point at
the 8th block, a quiet block start, a held ``QUIET`` or ``CTRL.seq_en`` write,
and a ``STATUS`` read, which it takes as sampled anywhere in the 1,000 cycles
after its listed cycle. The case generator starts a block that must find every
slot free 7,150 cycles after the quiet block's bin 1023, 46 cycles past the
top's window at 3 lanes. The case generator paces every data
block at the highest legal rate. It spreads the block's bins evenly so that its
bin 1023 comes exactly ``BLOCK_CYCLES`` cycles after the previous data block's. A block whose own
holes already make it later gets no added gaps, and quiet and abandoned blocks
get none either. The cases are listed below (cycles counted from the
end of reset, to the first final register read).

==============  =======  ======  ====================================================
case            cycles   output  content
                         blocks
==============  =======  ======  ====================================================
workload        32,711   12      14 blocks, quiet blocks 2 and 10, LMS with QPSK,
                                 an interferer in 24 subbands, a silent subband,
                                 stream gains
gaps            11,256   3       vectors before the first start, ``in_valid`` holes
                                 inside and between blocks, two abandoned blocks,
                                 a gain write inside a block, 16-QAM
quiet_phase     14,684   3       a ``QUIET`` write in every block of a quiet period,
                                 a dropped quiet block, the held phase applied at
                                 the first free start, ``LAMBDA`` clamped,
                                 ``STATUS.quiet_drop`` cleared
gload           11,239   2       ``lms_en`` = 0, 23 G words loaded through
                                 ``G_ADDR`` and ``G_DATA``, writes to a read-only
                                 and an unmapped address, then data
ceiling_pivot   45,548   1       m = 3, five quiet blocks, a silent subband reaching
                                 the ceiling and a subband excited in one direction
                                 meeting a pivot fault, committed by the 8th block
rebase          23,265   7       16-QAM with the LMS on, a commit at a quiet block's
                                 start while the lanes hold the block before, the
                                 interference doubled, a commit at the 8th block
                                 with the lanes idle
definiteness    290,678  36      m = 10, 35 quiet blocks each followed by a data
                                 block, one subband in each engine driven by two
                                 alternating full-scale vectors (the R21 case),
                                 full-rank noise elsewhere
lane_wait       9,351    3       16-QAM with the LMS on, block 1 complete at engines
                                 0 to 2 while their lanes still run block 0, a
                                 ``MU`` write during that wait
saturation      9,703    2       ``lms_en`` = 0, G of one subband in each engine
                                 loaded as a diagonal of 8, -8, 8j and -8j, inputs
                                 that saturate y on both rails in both directions
                                 in every lane, some within one LSB of the edge
rebase_swing    24,967   8       16-QAM with the LMS on, m = 3, a weak quiet block
                                 with correlated pairs of streams, then one at full
                                 scale. Both commits meet the lanes holding the
                                 block before, and the second returns the epoch of
                                 the bank bits to 0 with M up to about 11
gdata           16,967   6       LMS off, six blocks at the pacing limit. In each of
                                 blocks 1 to 4, while that block alone is in the
                                 lanes, 12 G words (three subbands of every engine)
                                 are written back to back, three of them twice.
                                 ``either.hex`` gives the other allowed output of
                                 the written subbands in that block
rebase_pair     48,108   2       ``lms_en`` = 0, m = 3, five quiet blocks in which
                                 one pair of streams of each subband carries a
                                 common source with little noise of its own, so that
                                 the commit at the 8th block rebases G onto a W with
                                 an off-diagonal word of 2^15 or more in every
                                 subband
lambda_latch    15,416   2       ``lms_en`` = 0, m = 3, one quiet block with an
                                 interferer in every subband, ``LAMBDA`` written
                                 as 10 at 1,000 cycles after its bin 1023, while
                                 the Sherman-Morrison units still update P, then
                                 seven blocks abandoned at bin 60, so blocks 8 and
                                 9 use the W of m = 3 (section 4.4)
sm_late_short   18,297   4       16-QAM with the LMS on, m = 3, blocks 1 to 7
                                 abandoned (one at bin 975), quiet block 8
                                 dropped, and block 9, the 8th at the engines,
                                 starting during the refresh (``sm_late``). Blocks
                                 9 and 10 keep the old W, and quiet block 16
                                 commits all 16 subbands with the lanes idle
sm_late_lanes   17,938   4       as ``sm_late_short``, with block 7 whole and held
                                 by the lanes at ``sm_late`` and block 9 abandoned.
                                 A phase write brings block 18 to the count of the
                                 8th block again, where nothing commits, and quiet
                                 block 19 commits while the lanes hold block 18
sm_late_drop    18,647   4       as ``sm_late_short`` to block 9, then quiet block
                                 16 while the slot is still held, dropped by the
                                 top. Block 17 keeps the old W, and quiet block 24,
                                 the first sent, commits all 16 subbands
sm_late_seq_en  21,647   4       as ``sm_late_short`` to block 9, then
                                 ``CTRL.seq_en`` cleared, held at block 10 and taken
                                 at block 11, so block 16 is data. Block 18 meets
                                 the count of the 8th block again with the slot free
                                 and keeps the old W. The sequencer is enabled
                                 again, and quiet block 24 commits
sm_late_gdata   23,595   4       as ``sm_late_short`` to block 9, then 12 G words
                                 written with the lanes idle and the slot free.
                                 Block 10 uses them as written, and quiet block 16
                                 commits and rebases them with the rest of G
sm_late_reset   8,971    1       as ``sm_late_short`` to block 9, ending once the
                                 refresh has written every subband, so that the
                                 reset before the next case of a run falls between
                                 ``sm_late`` and the deferred commit
gdata_edge      157,155  59      16-QAM with the LMS off, 59 blocks sent as bursts
                                 with bin 1023 at the pacing limit, every 4th after
                                 a gap. Before each of blocks 1 to 40 one word of
                                 column e of engine e's subband 0 is written, the
                                 ``G_DATA`` write listed up to 76 cycles before the
                                 model's lane start. About half end surely before
                                 it, and the block must use the new word. Before
                                 each of blocks 41 to 56 a word of one of the
                                 engine's subbands 2 to 12 is written so that the
                                 G port takes it after the prefetch of subband 0
                                 began and before the lane start, and subbands 0
                                 and 1 must keep the memory's words. Also made at
                                 10 lanes (``tests/cases/L10``, 62,947 cycles)
gdata_edge_lms  114,907  43      as ``gdata_edge`` with the LMS on, without the
                                 writes to subbands 2 to 12. Stream e is zero in
                                 the LMS vectors of subband 0, and the word is
                                 written again after the next block's write-back.
                                 Also made at 10 lanes
p_floor         53,721   1       m = 3, LMS off, six quiet blocks that wind streams
                                 2 and 3 up to the ceiling, lose definiteness along
                                 (1, 1) by rounding and walk the real part of P23
                                 of every subband to exactly -2^33 + 1, once with
                                 the ceiling clear and once with it set, then a W
                                 that depends on that unit and one data block
==============  =======  ======  ====================================================

No case is given for overflow, ``late``, ``skip`` or ``pace``, which paced
input cannot set (section 9.2). The testbench's own ``pacing`` run sets
``pace`` and ``skip`` (section 10.4). After ``sm_late`` the model follows
section 5.4 and gives W bit for bit, and the testbench compares every output
after it as after any other event. The six ``sm_late`` cases end with
``STATUS.sm_late``, ``quiet_drop`` and ``framing`` set and every other bit
clear, with ``DROPS`` at 2 in ``sm_late_drop`` and 1 in the others. In the
last four cases every block start and ``STATUS`` read after ``sm_late`` comes
less than 6,300 or at least 7,500 cycles after bin 1023 of the last quiet
block sent, clear of both windows of section 5.4.

The cases above are made at 3 lanes. The four cases below are made at every
size from 3 to 10 lanes (``gen_cases.py --lanes N``, folder
``tests/cases/LN``) and run on the design built at that size. Each must end
with every bit of ``STATUS`` clear, and in each the commit rebases all 16
subbands of every engine from a G that the LMS has moved off the identity.
Their cycles are given at 3 and at 10 lanes.

==============  ===============  ======  ====================================================
case            cycles           output  content
                                 blocks
==============  ===============  ======  ====================================================
idle_commit     29,596, 13,980   10      16-QAM with the LMS on, quiet block 0, blocks 1 to 7
                                         at the pacing limit, the sequencer switched off,
                                         block 8 in a burst once the lanes are idle (commit
                                         at the 8th block, lanes started 999 cycles later),
                                         blocks 9 and 10 at the pacing limit
busy_commit     17,818, 17,818   3       16-QAM with the LMS on, quiet block 0, block 1,
                                         block 2 once the quiet slot is free and quiet block
                                         3 at once after it (commit at a quiet block's start,
                                         25 cycles into block 2's lanes), block 4 at the
                                         pacing limit
paced           26,125, 16,909   8       10 blocks at the pacing limit, quiet blocks 0 and
                                         8, LMS with QPSK, an interferer in 20 subbands, a
                                         silent subband, a stream gain
eighth_commit   28,423, 13,223   10      16-QAM with the LMS on, quiet block 0, blocks 1 to 7
                                         at the pacing limit, the sequencer switched off in
                                         block 7, block 8 at the pacing limit (commit at the
                                         8th block, 25 cycles into block 7's lanes at engine
                                         0), blocks 9 and 10 at the pacing limit
==============  ===============  ======  ====================================================

10.2 Ceiling and definiteness
-----------------------------

The model's own check (``kribi_model.py ceiling``) follows one subband over
many quiet blocks of 16 identical-source updates, tests P for positive
definiteness with exact rational elimination after every quiet block and
records the first quiet block at which the ceiling, a pivot fault or a loss of
definiteness occurs. It exits with status 1 when P loses definiteness in any
row. A pivot fault is a stated limit (section 9.4) and does not fail the
check. The rows at full scale along (1, 1, 0, 0) are the case in which the
scaling of step 8, when it rounded down, lost definiteness at m = 8 and 10.
The results are listed below.

===========================  ==  ======  =======  =====  ======
quiet bins                   m   blocks  ceiling  pivot  not PD
===========================  ==  ======  =======  =====  ======
zero power                   3   40      5        none   none
zero power                   5   40      21       none   none
zero power                   10  40      none     none   none
(1, 1, 1, 1) at 0.75         3   40      6        5      none
(1, 1, 0, 0) at 0.34         3   200     5        33     none
(1, 1, 0, 0) at 0.34         5   200     21       20     none
(1, 1, 0, 0) at 0.34         8   200     167      90     none
(1, 1, 0, 0) at 0.34         10  200     none     160    none
(1, 1, 0, 0) at 1.0          3   200     5        none   none
(1, 1, 0, 0) at 1.0          5   200     21       17     none
(1, 1, 0, 0) at 1.0          8   200     167      34     none
(1, 1, 0, 0) at 1.0          10  200     none     40     none
interferer 0.5, noise 0.03   5   200     none     none   none
interferer 0.5, noise 0.03   10  200     none     none   none
===========================  ==  ======  =======  =====  ======

A second check starts from P = [[1, 0.99], [0.99, 1]] on streams 0 and 1
(identity elsewhere) and applies x = (a, -a, 0, 0) 2,000 times at m = 6, so
that the direction (1, 1) winds up to the ceiling. Its results are listed
below.

=============================  ======  ============  ==========  ==========
ceiling rule                   a       ceiling met   min pivot   definite
                                       at update
=============================  ======  ============  ==========  ==========
scaling dropped for all words  1.0     661           0.0027      yes
scaling dropped for all words  0.125   661           0.027       yes
scaling dropped for that       1.0     661           -32768      no
diagonal only
=============================  ======  ============  ==========  ==========

10.3 Equalizer across a refresh
-------------------------------

The model's check ``kribi_model.py rebase`` runs the whole model on a 16-QAM
link and counts the slicer's decisions that differ from the sent symbols. Each
of the 64 subbands has its own 4x4 channel, the identity plus complex
Gaussian terms of standard deviation 0.08, and symbols of 0.5 at the outer
points. The quiet blocks hold spatially white interference of 0.015 on each
rail. The model starts converged: P at its steady state for that
interference, both halves of W its factor, and G the channel's inverse scaled
to the slicer's levels. ``LAMBDA`` is 5, ``MU`` is 8, the LMS is on and
block 0 of every 8 is quiet. From block 16 the interference on both quiet and
data blocks is twice as large, a fourfold rise in power. The check runs 48
blocks and exits with status 1 when more than 1 in 1,000 of the decisions of
blocks 33 to 47 are wrong, after the second commit that follows the rise.

The model's check ``kribi_model.py drift`` loads G as the identity with the
LMS off and applies 1,000 commits of quiet blocks with the white interference
of 0.015 at m = 5. It exits with status 1 when the diagonal of G W moves more
than 1% from its start. With the rounding of section 4.7 the largest change
is 0.0069. With truncated quotients it is 0.1193.

The case generator's entry ``rebase`` (``gen_cases.py rebase``) is the
testbench's short form of the same link: it starts from reset, has a commit while the lanes hold a data block
that took its copy of B before it and a commit at the 8th block with the
lanes idle, and compares the output bit for bit.

10.4 Testbench runs
-------------------

The self-checking testbench runs once for each entry below (``+test=NAME``).
In every run it compares each output vector and the rise of ``out_start``
with the case, and checks that ``out_valid``, ``out_start``, ``hreadyout``
and ``hresp`` are never unknown once reset has acted. The sign-off
configurations of the top and of the engine run the same list. They allow
twelve runs, so a run may name several cases of section 10.1, separated by
commas (``+test=gload,saturation``), and each case then starts from both
resets.

==================================================  =========================================================
run                                                 content and checks
==================================================  =========================================================
``workload``                                        the workload case against the model, the sustained
                                                    throughput, and each quiet slot, which
                                                    ``STATUS.quiet_busy`` must show free by 64 cycles
                                                    (one polling read) after the end of the window of
                                                    section 5.4 for a read, 7,105 cycles after the quiet
                                                    block's bin 1023 at 3 lanes
``gaps,sm_late_drop,sm_late_seq_en``,               the cases named against the model, one after the other,
``sm_late_reset,quiet_phase,sm_late_short``,        each with its final register reads. The reset before
``gload,saturation,lambda_latch,p_floor``,          ``quiet_phase`` falls between ``sm_late`` and the
``ceiling_pivot,definiteness``,                     deferred commit of ``sm_late_reset``, and the final
``rebase,rebase_swing,rebase_pair,sm_late_lanes``   ``STATUS`` read of ``quiet_phase`` expects ``sm_late``
                                                    clear
``registers``                                       reset values, read-write fields, the ``LAMBDA`` clamp,
                                                    writes to read-only and unmapped addresses, ERROR for
                                                    sizes other than a word, IDLE and unselected transfers,
                                                    a pipelined write and read, and one block with an
                                                    abandoned start, stream gains and power
``resets``                                          the ``gaps`` case with ``hresetn`` alone in
(``+case=gaps``)                                    mid-traffic, ``rst_n`` alone in mid-output, blocks and
                                                    accesses after ``rst_n`` and after both, accesses while
                                                    ``rst_n`` is low, and each reset in every cycle of a
                                                    register write and read
``random_start``                                    both resets together from the simulator's start state,
                                                    then a block and register accesses
``reset_edges``                                     the reset cases of section 10.5 at the exact minimum
                                                    lengths
``pacing``                                          data blocks with bins 1023 ``BLOCK_CYCLES`` apart and
                                                    then one cycle less, and blocks whose bins 0 to 1022
                                                    come at once with a hole of 900, 908, 909 or 910 cycles
                                                    before bin 1023 and the next block ``BLOCK_CYCLES``
                                                    after the first. Output is compared up to the bin 1023
                                                    that breaks the rule. ``STATUS.pace`` must then be set,
                                                    ``STATUS.skip`` exactly for a spacing of
                                                    ``MERGE_OFFSET`` - 15 or less, both must clear on a
                                                    write of 1, and one block must pass after ``rst_n``
``lane_wait,gdata,sm_late_gdata``                   the ``lane_wait`` case against the model, whose ``MU``
                                                    write falls between engines 0 to 2 receiving block 1's
                                                    256th vector and their lanes starting it, then the
                                                    ``gdata`` case, whose outputs of a written subband may
                                                    take the value of ``either.hex`` for all 16 vectors of
                                                    that subband in the block that runs during the write,
                                                    and whose ``G_DATA`` transfers must end within 18 wait
                                                    states (Kribi-IRC Interface Specification, section 5.2),
                                                    then the ``sm_late_gdata`` case
==================================================  =========================================================

Seven make targets run benches outside sign-off, in four states. They are
listed below.

=====================  =========================================================
target                 content and checks
=====================  =========================================================
``reset-check``        ``random_start`` with both resets together, with
                       ``hresetn`` first and with ``rst_n`` first, each from
                       unknown values and from three random two-state starts,
                       then ``registers`` and ``quiet_phase`` from unknown
                       values
``bench-lanes``        the cases of ``tests/cases/LN`` at every size from 3 to
                       10 lanes, each on the design built at its size, and
                       ``pacing`` at 3 to 7 lanes. Every output is compared
                       and the final reads include ``STATUS``. From 4 lanes on
                       no spacing can reach the ``skip`` threshold, and
                       ``pacing`` then checks that ``skip`` stays clear.
``pace-lanes``         ``kribi_pace_tb`` and ``kribi_engine_pace_tb`` on the
                       design built at 3, 4, 5, 8 and 10 lanes, each with the
                       figures of section 1 for its size. The first spaces two
                       data blocks' bins 1023 by ``BLOCK_CYCLES`` and one
                       less, by ``MERGE_OFFSET`` - 14 and - 15, and by
                       ``BLOCK_CYCLES`` and one less with a quiet block
                       between. A spacing under 1,024 cycles (2,048 with the
                       quiet block), which no input can give, runs at that
                       least value with the blocks back to back. ``STATUS``
                       and each ``out_start`` are expected by the rule of
                       section 5.2 at the spacing run, so ``skip`` is set
                       only at 3 lanes and ``pace`` only below 8. The second
                       checks the lanes' start, subband writes, last
                       write-back and ``MU`` of section 2.2, with bins 1023
                       ``BLOCK_CYCLES`` apart and each ``MU`` write inside a
                       block's wait. It fails at 8 and 10 lanes, where a
                       block that waits starts a group period after
                       ``BLOCK_CYCLES``, a wait that the top's input cannot
                       cause at those sizes.
``rebase-margins``     ``kribi_engine_rebase_tb`` and ``kribi_rebase_tb`` on the
                       design built at each size from 3 to 10 lanes. The first
                       drives one engine as engine 0 at the fastest legal input
                       with the LMS on and all 16 subbands pending, and commits
                       at the 8th block with the lanes idle, at a quiet block's
                       start and at the 8th block with the previous block in
                       the lanes, below 8 lanes with the pacing by a late start
                       and by a hole before bin 1023. It fails on a prefetch
                       held by the rebase, a negative margin between a
                       subband's rebase end and its prefetch, or a subband
                       written more than (j + 1) x ``SUB_CYCLES`` + 30 cycles
                       after its block's lane start. In every case a shadow of
                       the G port must match each G read, each valid G slot in
                       every cycle and the G memory at the end, and each
                       ``G_DATA`` request must be granted once. A slot word
                       holds what its prefetch read, or the last ``G_DATA``
                       write to it granted after that read and before the
                       block's lane start (section 2.3), taken as the cycle
                       after the lanes issue the block's first group. The
                       ``G_DATA`` case runs with the LMS on and again with it
                       off. The window cases, with the LMS on and off, add 40
                       data blocks to the 8th-block case, paced by a hole
                       below 8 lanes and every 4th after a gap, with one
                       ``G_DATA`` write placed from the prefetch of each
                       block's subband 0 to two cycles after its lane start,
                       and at the committing block one write that goes ahead
                       inside the prefetch and a second one cycle after its
                       acknowledgement. They fail with fewer than 20 writes
                       between a prefetch read and the lane start. The second
                       bench checks each subband's rebase end with free ports.
                       The least margins and the writes of the window cases
                       are written to ``build/rebase_margins.rst``.
``gdata-wait``         ``kribi_gdata_wait_tb`` at 3 and 8 lanes over twelve
                       quiet periods, each committing at a quiet block's start
                       with ``G_DATA`` writes sent through its rebase. It
                       fails when ``hreadyout`` stays low longer than the
                       figures of the Kribi-IRC Interface Specification,
                       section 5.2, with two-stage synchronizers, or when
                       fewer than 24 writes a period meet a rebase. ``make
                       unit`` runs it for one period at 3 lanes.
``unit``               among the unit benches, ``kribi_engine_ceiling_tb``,
                       which sets P words at the smallest diagonal value whose
                       scaling passes 2^33 - 1, one below it, and values with
                       halves to round, at every m from 3 to 10, and checks P
                       after a quiet block of zeros
``gate-activity``      every bench run and the reset check's runs with a probe
                       on each clock gate, listing the runs that enable each
                       gated group once reset has passed
=====================  =========================================================

10.5 Reset cases
----------------

The testbench holds ``hresetn`` low for exactly 8 ``hclk`` cycles. In
``reset_edges`` and in the reset check, ``rst_n`` is held for exactly 40.0 ns,
the longer of the two figures of section 6. The ``resets`` run releases
``rst_n`` at the first falling ``clk`` edge after the 16th ``hclk`` edge, so
its pulses last 37.5 to 40.7 ns. Cycle 0 after an ``rst_n`` release is the
``clk`` cycle that begins at the first rising ``clk`` edge at which the
synchronizer samples ``rst_n`` high, so a start in cycle 0 is sampled at the
second such edge. A block start in cycle 0 or 1 may be ignored, and is then
ignored as a whole with all its vectors. From cycle 2 on a start must be
taken, since the framing logic is held only by the two synchronizer stages of
section 7.4. The RTL ignores a start in cycle 0 and takes one in cycle 1. A
register access
after an ``rst_n`` release is repeated while it ends in ERROR, at most four
times. The cases and the runs that cover them are listed below.

==========================================================  ===========================
case                                                        run
==========================================================  ===========================
``hresetn`` alone in mid-traffic, output compared with the  ``resets``
model and the configuration read back
``rst_n`` alone in mid-output, the stream running through   ``resets``
``rst_n`` alone at its minimum while an output block        ``reset_edges``
leaves, a quiet block is being folded into P and a
register write is in flight, then two blocks checked
against the initial W and G
a write and a read in the first ``hclk`` cycle after        ``resets``
``hresetn``
an access in the first ``hclk`` cycle after ``hresetn``     ``reset_edges``
while ``rst_n`` is still low, ending in ERROR
a write in the first ``hclk`` cycle after ``hresetn``       ``reset_edges``
while a ``G_DATA`` write from before it waits for the
engines' initialisation
a register write in the first ``hclk`` cycle after          ``reset_edges``
``rst_n``, alone and with ``hresetn``, at the minimum
a block start in each ``clk`` cycle 0 to 2 after ``rst_n``  ``reset_edges``
alone and after both, at the minimum
each reset alone and both together, in every cycle of a     ``resets``, ``reset_edges``
register write and read (``rst_n`` alone stepped in
``clk`` cycles, the others in ``hclk`` cycles)
each reset alone and both together in every cycle of a      ``reset_edges``
``G_DATA`` write, then a block with the last written G
word
both together from the simulator's start state              ``random_start``
both together, and each alone in either order, from         ``make reset-check``
unknown values and from three random two-state starts
==========================================================  ===========================
