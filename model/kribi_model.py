#!/usr/bin/env python3
# ============================================================================
# kribi_model.py : bit-exact reference model of Kribi-IRC
# ============================================================================
import argparse
import math
import os
import sys
import time
from fractions import Fraction

# ----------------------------------------------------------------------------
# Sizes and timing
# ----------------------------------------------------------------------------
LANES_RANGE  = range(3, 11)
LANE_START   = 24
BINS         = 1024
ENGINES      = 4
SUBBANDS     = 16

# Quiet-slot window of an engine, from its last vector of the quiet block to
# its first vector of a later block: held below QUIET_HELD, free from
# QUIET_FREE on (set with the size). The top sees it QUIET_LAG cycles later,
# counted from bin 1023, and a STATUS read one cycle after the top. The model
# releases the slot at QUIET_RELEASE, the release with the W port free, and
# refuses every decision inside the window.
QUIET_HELD    = 6521
QUIET_RELEASE = 6861
QUIET_LAG     = 12

# every subband's rebase ends this long after its commit
REBASE_SPAN  = 8192

# A register write listed for cycle c starts at c, or behind the write before
# it, and its transfer ends within WRITE_SPAN cycles of that. The testbench
# drives the address after the first hclk edge past cycle c, the next edge
# takes it, and the data phase ends one hclk cycle after its last wait state.
# With 22 wait states (Interface Specification 5.2, third synchronizer stage)
# that is 25 hclk cycles, 62.5 ns or 84.4 cycles of clk at 740.7 ps.
WRITE_SPAN   = 85

# Bound of the cases that hold span.hex, from the testbench's own limit of 18
# wait states for a G_DATA write (two synchronizer stages): 21 hclk cycles,
# 52.5 ns or 70.9 cycles of clk. Interface Specification 5.2 allows 21 wait
# states during a rebase and at other sizes, but the testbench fails every
# G_DATA transfer over 18, and the other registers wait at most 6 (section
# 4.1), so in a passing run the bound holds at every size.
BENCH_SPAN   = 71


# The size constants are module globals, read where they are used, so
# set_lanes applies to every run that follows it.
def set_lanes(lanes):
    global LANES, SUB_CYCLES, BLOCK_CYCLES, MERGE_OFFSET, LANE_HOLD, QUIET_FREE
    if lanes not in LANES_RANGE:
        raise ValueError("LANES must be 3 to 10, not %d" % lanes)
    LANES        = lanes
    SUB_CYCLES   = 4 * -(-120 // LANES)
    BLOCK_CYCLES = 16 * SUB_CYCLES
    MERGE_OFFSET = 129 + max(0, BLOCK_CYCLES - 1024)
    LANE_HOLD    = BLOCK_CYCLES + 100
    QUIET_FREE   = 6892 + 5 * SUB_CYCLES // 4


set_lanes(3)

FINAL_WAIT   = 200
READ_SPAN    = 1000

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
ID_VALUE    = 0x4B524943
REG_ID      = 0x000
REG_CTRL    = 0x004
REG_QUIET   = 0x008
REG_LAMBDA  = 0x00C
REG_MU      = 0x010
REG_STATUS  = 0x014
REG_DROPS   = 0x018
REG_BLOCKS  = 0x01C
REG_GAIN    = 0x020
REG_PWR_D   = 0x030
REG_PWR_Q   = 0x040
REG_G_ADDR  = 0x050
REG_G_DATA  = 0x054

ST_OVERFLOW   = 1 << 0
ST_LATE       = 1 << 1
ST_PIVOT      = 1 << 2
ST_FRAMING    = 1 << 3
ST_QUIET_DROP = 1 << 4
ST_SM_LATE    = 1 << 5
ST_PACE       = 1 << 6
ST_SKIP       = 1 << 7
ST_QUIET_BUSY = 1 << 8
ST_PENDING    = 1 << 9


class Undefined(Exception):
    """Stimulus whose outcome the design leaves open."""


class PacingError(Undefined):
    """A data block's bin 1023 closer than BLOCK_CYCLES to the previous one."""


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------
def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat(value, bits):
    top = 1 << (bits - 1)
    return clamp(value, -top, top - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def nearest_div(num, den):
    quotient = (abs(num) + (den >> 1)) // den
    return -quotient if num < 0 else quotient


def trunc_div(num, den):
    quotient = abs(num) // abs(den)
    return -quotient if (num < 0) != (den < 0) else quotient


def unpack_vector(word):
    out = []
    for s in range(4):
        lane = word >> (24 * s)
        out.append((signed(lane, 12), signed(lane >> 12, 12)))
    return out


def pack_vector(vector):
    word = 0
    for s, (re, im) in enumerate(vector):
        word |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * s)
    return word


# ----------------------------------------------------------------------------
# Matrix word layout (P and W)
# ----------------------------------------------------------------------------
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
PAIR_INDEX = {pair: 4 + 2 * n for n, pair in enumerate(PAIRS)}


def element(words, i, k):
    if i == k:
        return words[i], 0
    if i < k:
        n = PAIR_INDEX[(i, k)]
        return words[n], words[n + 1]
    n = PAIR_INDEX[(k, i)]
    return words[n], -words[n + 1]


def identity_words(diagonal):
    return [diagonal] * 4 + [0] * 12


def identity_g():
    return [(2048, 0) if n % 5 == 0 else (0, 0) for n in range(16)]


# ----------------------------------------------------------------------------
# Sherman-Morrison update of one subband
# ----------------------------------------------------------------------------
P_CEILING = (1 << 33) - 1


def sm_downdate(P, x, m):
    gain = []
    for i in range(4):
        re = 0
        im = 0
        for c in range(4):
            pr, pi = element(P, i, c)
            xr, xi = x[c]
            re += pr * xr - pi * xi
            im += pr * xi + pi * xr
        gain.append((re, im))

    largest = max((v if v >= 0 else ~v) for pair in gain for v in pair)
    sh = max(0, largest.bit_length() - 17)
    kn = [(re >> sh, im >> sh) for re, im in gain]

    sn = 0
    for (xr, xi), (kr, ki) in zip(x, kn):
        sn += xr * kr + xi * ki

    lam = (1 << 40) - (1 << (40 - m))
    D = (lam >> sh) + sn
    if D < 1:
        D = 1
    e = D.bit_length() - 18
    Dm = D >> e if e >= 0 else D << -e
    rm = (1 << 35) // Dm
    t = sh - e - 18

    def correction(q):
        p = (q >> 17) * rm
        if t >= 0:
            c = p << t
        else:
            c = (p + (1 << (-t - 1))) >> -t
        return clamp(c, -(1 << 35), (1 << 35) - 1)

    Pp = [0] * 16
    for i in range(4):
        kr, ki = kn[i]
        Pp[i] = P[i] - correction(kr * kr + ki * ki)
    for (i, c), idx in PAIR_INDEX.items():
        ar, ai = kn[i]
        br, bi = kn[c]
        Pp[idx] = P[idx] - correction(ar * br + ai * bi)
        Pp[idx + 1] = P[idx + 1] - correction(ai * br - ar * bi)

    return Pp


def forget(Pp, m):
    near_m = 1 << (m - 1)
    near_2m = 1 << (2 * m - 1)
    return [v + ((v + near_m) >> m) + ((v + near_2m) >> (2 * m)) for v in Pp]


def sm_update(P, x, m):
    Pp = sm_downdate(P, x, m)
    Ps = forget(Pp, m)
    at_ceiling = any(Ps[i] > P_CEILING for i in range(4))
    chosen = Pp if at_ceiling else Ps
    return [sat(v, 34) for v in chosen], at_ceiling


# ----------------------------------------------------------------------------
# Cholesky refresh of one subband
# ----------------------------------------------------------------------------
def refresh(P):
    W = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        a = P[i]
        for k in range(i):
            wr, wi = W[k][i]
            a -= wr * wr + wi * wi
        if a < 1:
            return None
        diag = min(math.isqrt(a), 65535)
        W[i][i] = (diag, 0)
        for j in range(i + 1, 4):
            nr, ni = element(P, i, j)
            for k in range(i):
                ar, ai = W[k][i]
                br, bi = W[k][j]
                nr -= ar * br + ai * bi
                ni -= ar * bi - ai * br
            W[i][j] = (clamp(trunc_div(nr, diag), -65536, 65535),
                       clamp(trunc_div(ni, diag), -65536, 65535))

    words = [0] * 16
    for i in range(4):
        words[i] = W[i][i][0]
    for (i, j), idx in PAIR_INDEX.items():
        words[idx], words[idx + 1] = W[i][j]
    return words


# ----------------------------------------------------------------------------
# Rebase of G at a commit: G M with M = Wo Wn^-1
# ----------------------------------------------------------------------------
def upper(words):
    return [[element(words, i, k) if k >= i else (0, 0) for k in range(4)]
            for i in range(4)]


def rebase_matrix(old_words, new_words):
    Wo = upper(old_words)
    Wn = upper(new_words)
    M = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        for c in range(i, 4):
            nr = Wo[i][c][0] << 12
            ni = Wo[i][c][1] << 12
            for k in range(i, c):
                ar, ai = M[i][k]
                br, bi = Wn[k][c]
                nr -= ar * br - ai * bi
                ni -= ar * bi + ai * br
            den = Wn[c][c][0]
            M[i][c] = (clamp(nearest_div(nr, den), -65536, 65535),
                       clamp(nearest_div(ni, den), -65536, 65535))
    return M


def rebase(G, M):
    out = []
    for i in range(4):
        for k in range(4):
            re = 0
            im = 0
            for c in range(k + 1):
                gr, gi = G[4 * i + c]
                mr, mi = M[c][k]
                re += gr * mr - gi * mi
                im += gr * mi + gi * mr
            out.append((sat((re + 2048) >> 12, 16), sat((im + 2048) >> 12, 16)))
    return out


# ----------------------------------------------------------------------------
# Slicer
# ----------------------------------------------------------------------------
def slice_rail(r, qam):
    unit = 1 << (9 - qam)
    shift = 10 - qam
    limit = ((1 << (qam + 1)) - 1) * unit
    return clamp(((r >> shift) << shift) + unit, -limit, limit)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Engine:

    def __init__(self, index, top):
        self.index = index
        self.top = top
        self.P = [identity_words(1 << 18) for _ in range(SUBBANDS)]
        self.W = [[[w, w] for w in identity_words(512)] for _ in range(SUBBANDS)]
        self.bank = [0] * SUBBANDS
        self.pending = [0] * SUBBANDS
        self.G = [identity_g() for _ in range(SUBBANDS)]
        self.slot = None
        self.slot_quiet = False
        self.quiet_block = None
        self.quiet_last = None
        self.since_quiet = None
        self.lane_start = None
        self.lanes_free = 0
        self.rebase_end = 0
        self.outputs = []
        self.running = []
        self.last_block = None
        self.g_writes = []
        self.unsettled = {}
        # G writes against the lane start, for the case generator: cycle, start,
        # subband, word, either, and whether the old and the new word differ
        self.placed = []
        self.ceiling_hits = 0
        self.pivots = 0
        self.lane_starts = []
        self.commits = []
        self.late = []

    # block start at the engine
    def block_start(self, cycle, quiet, block):
        if quiet:
            self.commit(cycle, "quiet")
            self.since_quiet = 0
            self.quiet_block = block
        elif self.since_quiet is not None:
            self.since_quiet += 1
            if self.since_quiet == 8:
                self.commit(cycle, "eighth")
                self.since_quiet = None
        self.slot = []
        self.slot_quiet = quiet

    def commit(self, cycle, point):
        # The lanes take their copy of the bank bits when they start, so a
        # commit before a waiting block starts would change its W.
        if self.lane_start is not None and cycle < self.lane_start:
            raise Undefined("engine %d commits while a block waits for its lanes" % self.index)
        if self.quiet_last is not None:
            distance = cycle - self.quiet_last
            if QUIET_HELD <= distance < QUIET_FREE:
                raise Undefined("engine %d: commit point %d cycles after its last vector of quiet"
                                " block %d, inside the quiet-slot window of %d to %d cycles"
                                % (self.index, distance, self.quiet_block.number,
                                   QUIET_HELD, QUIET_FREE))

            # The refresh still runs, so nothing commits and every pending
            # bit waits for the next quiet block start at this engine.
            if distance < QUIET_HELD:
                self.top.sticky |= ST_SM_LATE
                self.late.append({"cycle": cycle, "point": point, "lane_start": self.lane_start})
                return
        identity = identity_g()
        rebased = 0
        trained = 0
        for j in range(SUBBANDS):
            if self.pending[j]:
                old = [pair[self.bank[j]] for pair in self.W[j]]
                new = [pair[self.bank[j] ^ 1] for pair in self.W[j]]
                rebased += 1
                trained += self.G[j] != identity
                self.G[j] = rebase(self.G[j], rebase_matrix(old, new))
                self.rebase_end = cycle + REBASE_SPAN
            self.bank[j] ^= self.pending[j]
            self.pending[j] = 0

        # for the case generator: what the commit found
        self.commits.append({"cycle": cycle, "point": point, "rebased": rebased,
                             "trained": trained, "lane_start": self.lane_start,
                             "lanes_free": self.lanes_free})

    def vector(self, cycle, x):
        self.slot.append(x)
        if len(self.slot) == 256:
            if self.slot_quiet:
                self.quiet_last = cycle
                self.quiet_complete()
            else:
                self.data_complete(cycle)
            self.slot = None

    # quiet block: Sherman-Morrison and refresh
    def quiet_complete(self):
        m = self.top.lambda_m
        for j in range(SUBBANDS):
            P = self.P[j]
            for n in range(16):
                P, at_ceiling = sm_update(P, self.slot[16 * j + n], m)
                self.ceiling_hits += at_ceiling
            self.P[j] = P
            words = refresh(P)
            if words is None:
                self.pivots += 1
                self.top.sticky |= ST_PIVOT
                continue
            half = self.bank[j] ^ 1
            for idx in range(16):
                self.W[j][idx][half] = words[idx]
            self.pending[j] = 1

    # data block: lanes and LMS
    def data_complete(self, cycle):
        if self.lane_start is not None and cycle < self.lane_start:
            raise Undefined("engine %d completes a block while another waits for its lanes"
                            % self.index)
        start = cycle + LANE_START
        if self.lane_start is not None:
            start = max(start, self.lane_start + BLOCK_CYCLES)
        self.lane_start = start
        self.lanes_free = start + LANE_HOLD
        self.lane_starts.append(start)

        # Writes that met no running block. One that may end after the lane
        # start leaves the block the old word as well, and a word that the
        # memory may hold in two values after a block with the LMS on stays
        # unsettled until a write that no block can miss.
        other = {}
        before = []
        for written, done, j, w, old, unsure, met in self.g_writes:
            if done < start:
                if not met:
                    before.append((written, j, w, old))
                continue
            if met or unsure or j in other:
                raise Undefined("G write to engine %d at cycle %d may end after its lanes start"
                                " at cycle %d and meets another value of subband %d"
                                % (self.index, written, start, j))
            words = list(self.G[j])
            words[w] = old
            other[j] = (words, w, written)
        self.g_writes = []
        for j, (w, value) in self.unsettled.items():
            if j in other:
                raise Undefined("engine %d: a G write to subband %d meets an unsettled word"
                                % (self.index, j))
            words = list(self.G[j])
            words[w] = value
            other[j] = (words, w, None)

        top = self.top
        block = LaneBlock(start, self.slot, top.mu, top.qam, top.lms_en)
        for j in range(SUBBANDS):
            half = self.bank[j]
            block.W.append([pair[half] for pair in self.W[j]])
            block.G.append(list(self.G[j]))
            ys, G = block.subband(j, block.G[j])
            block.result.extend(ys)
            if j in other:
                words, w, written = other[j]
                ys_other, G_other = block.subband(j, words)
                if ys_other != ys:
                    block.other[j] = words
                    block.either[j] = ys_other
                if written is not None:
                    self.placed.append((written, start, j, w, True, ys_other != ys))
                if block.lms:
                    self.settle_check(j, w, block.G[j], words, G, G_other)
                    self.unsettled[j] = (w, G_other[w])
            if block.lms:
                self.G[j] = G
        for written, j, w, old in before:
            words = list(block.G[j])
            words[w] = old
            self.placed.append((written, start, j, w, False,
                                block.subband(j, words)[0] != block.result[16 * j:16 * j + 16]))
        self.running = [old for old in self.running if old.free > cycle] + [block]
        self.outputs.append(block)
        self.last_block = block

    # The two updates of a subband may differ in the written word alone, and
    # the LMS must leave that word as it was, or the memory would hold more
    # than two values after the block.
    def settle_check(self, j, w, first, second, first_after, second_after):
        same = all(a == b for n, (a, b) in enumerate(zip(first_after, second_after)) if n != w)
        if not same or first_after[w] != first[w] or second_after[w] != second[w]:
            raise Undefined("engine %d: the LMS update of subband %d depends on G word %d"
                            % (self.index, j, w))

    # A G write sets the word for every block whose lanes start after its
    # transfer has ended. A block that still reads or writes back the subband
    # may use the old or the new word, and with the LMS on the memory may keep
    # its update of either.
    def g_write(self, cycle, done, address, data):
        if cycle < self.rebase_end:
            raise Undefined("G write to engine %d during a rebase" % self.index)
        j = address >> 4
        w = address & 15
        word = (signed(data, 16), signed(data >> 16, 16))
        readers = [block for block in self.running
                   if cycle < block.free and cycle < block.subband_end(j)]
        if not readers:
            unsure = j in self.unsettled and self.unsettled[j][0] == w
            if unsure:
                del self.unsettled[j]
            self.g_writes.append((cycle, done, j, w, self.G[j][w], unsure, False))
            self.G[j][w] = word
            return

        block = readers[0]
        old = list(block.G[j])
        new = list(old)
        new[w] = word
        self.g_writes.append((cycle, done, j, w, self.G[j][w], False, True))

        # the same word again, LMS off
        if not block.lms and (new == old or new == block.other.get(j)):
            self.G[j][w] = word
            return
        if len(readers) > 1 or block is not self.last_block or j in block.other \
                or j in self.unsettled:
            raise Undefined("G write to engine %d at cycle %d meets subband %d of a block with"
                            " another value open" % (self.index, cycle, j))
        ys_old, after_old = block.subband(j, old)
        ys_new, after_new = block.subband(j, new)

        # before the lane start: the new word, or either where the transfer
        # may end after the start
        if cycle < block.start:
            block.G[j] = new
            block.replace(j, ys_new)
            self.G[j] = after_new
            self.placed.append((cycle, block.start, j, w, done >= block.start, ys_old != ys_new))
            if done < block.start:
                return
            if ys_old != ys_new:
                block.other[j] = old
                block.either[j] = ys_old
            if block.lms:
                self.settle_check(j, w, new, old, after_new, after_old)
                self.unsettled[j] = (w, after_old[w])
            return

        # after the lane start: old or new, and with the LMS on the memory may
        # keep the block's update of the word used
        if ys_old != ys_new:
            block.other[j] = new
            block.either[j] = ys_new
        if block.lms:
            self.settle_check(j, w, old, new, after_old, after_new)
            self.unsettled[j] = (w, after_old[w])
        self.G[j] = list(after_old)
        self.G[j][w] = word


class LaneBlock:
    """One data block at one engine, kept while its lanes may run."""

    def __init__(self, start, slot, mu, qam, lms):
        self.start = start
        self.free = start + LANE_HOLD
        self.x = slot
        self.mu = mu
        self.qam = qam
        self.lms = lms
        self.W = []
        self.G = []
        self.result = []
        self.other = {}
        self.either = {}

    # last cycle in which the block may still read or write back subband j
    def subband_end(self, j):
        return self.start + (4 * j + 5) * (SUB_CYCLES // 4) + 40

    def replace(self, j, ys):
        self.result[16 * j:16 * (j + 1)] = ys

    # outputs of subband j with equalizer Gj, and Gj after the LMS update
    def subband(self, j, Gj):
        Wj = self.W[j]
        W = [[element(Wj, i, k) if k >= i else (0, 0) for k in range(4)]
             for i in range(4)]
        A = [[0, 0] for _ in range(16)]
        ys = []
        for n in range(16):
            x = self.x[16 * j + n]
            z = []
            for i in range(4):
                re = 0
                im = 0
                for k in range(i, 4):
                    wr, wi = W[i][k]
                    xr, xi = x[k]
                    re += wr * xr - wi * xi
                    im += wr * xi + wi * xr
                z.append((sat((re + 128) >> 8, 16), sat((im + 128) >> 8, 16)))
            y = []
            for i in range(4):
                re = 0
                im = 0
                for k in range(4):
                    gr, gi = Gj[4 * i + k]
                    zr, zi = z[k]
                    re += gr * zr - gi * zi
                    im += gr * zi + gi * zr
                y.append((sat((re + 8192) >> 14, 12), sat((im + 8192) >> 14, 12)))
            ys.append(y)

            if self.lms and n % 4 == 0:
                for i in range(4):
                    er = slice_rail(y[i][0], self.qam) - y[i][0]
                    ei = slice_rail(y[i][1], self.qam) - y[i][1]
                    for k in range(4):
                        zr, zi = z[k]
                        acc = A[4 * i + k]
                        acc[0] += er * zr + ei * zi
                        acc[1] += ei * zr - er * zi

        if not self.lms:
            return ys, Gj
        shift = 10 + self.mu
        half_lsb = 1 << (9 + self.mu)
        return ys, [(sat(g[0] + ((a[0] + half_lsb) >> shift), 16),
                     sat(g[1] + ((a[1] + half_lsb) >> shift), 16))
                    for g, a in zip(Gj, A)]


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
class Block:

    def __init__(self, number, kind):
        self.number = number
        self.kind = kind
        self.count = 0
        self.power = [0] * 4
        self.last_bin = None


class Kribi:

    def __init__(self, span=WRITE_SPAN):
        self.engines = [Engine(e, self) for e in range(ENGINES)]
        self.seq_en_written = 0
        self.seq_en = 0
        self.lms_en = 1
        self.qam = 0
        self.phase_written = 0
        self.phase = 0
        self.lambda_m = 5
        self.mu = 6
        self.gain = [(1024, 0)] * 4
        self.gain_word = [1024] * 4
        self.g_addr = 0
        self.sticky = 0
        self.drops = 0
        self.blocks_done = 0
        self.pwr_data = [0] * 4
        self.pwr_quiet = [0] * 4
        self.started = 0
        self.last_data_bin = None
        self.block = None
        self.quiet_sent = None
        self.out_blocks = []
        self.out_parts = []
        self.out_vectors = []
        self.out_either = []
        self.bus_end = 0
        self.span = span
        self.kinds = []

    # configuration
    def pending(self):
        return (self.seq_en_written != self.seq_en) or (self.phase_written != self.phase)

    def write(self, cycle, address, data, done=None):
        data &= 0xFFFFFFFF
        done = cycle + self.span if done is None else done
        if address == REG_CTRL:
            self.seq_en_written = data & 1
            self.lms_en = (data >> 1) & 1
            self.qam = (data >> 2) & 3
        elif address == REG_QUIET:
            self.phase_written = data & 7
        elif address == REG_LAMBDA:
            self.lambda_m = clamp(data & 15, 3, 10)
        elif address == REG_MU:
            self.mu = data & 15
        elif address == REG_STATUS:
            self.sticky &= ~(data & 0xFF)
        elif REG_GAIN <= address < REG_GAIN + 16 and address % 4 == 0:
            s = (address - REG_GAIN) >> 2
            self.gain_word[s] = data & 0x0FFF0FFF
            self.gain[s] = (signed(data, 12), signed(data >> 16, 12))
        elif address == REG_G_ADDR:
            self.g_addr = data & 0x3FF
        elif address == REG_G_DATA:
            self.engines[self.g_addr >> 8].g_write(cycle, done, self.g_addr & 0xFF, data)

    def read(self, address, cycle):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.seq_en_written | (self.lms_en << 1) | (self.qam << 2)
        if address == REG_QUIET:
            return self.phase_written
        if address == REG_LAMBDA:
            return self.lambda_m
        if address == REG_MU:
            return self.mu
        if address == REG_STATUS:
            busy, unsure = self.quiet_busy(cycle, QUIET_LAG + 1)
            later, unsure_later = self.quiet_busy(cycle + READ_SPAN, QUIET_LAG + 1)
            if unsure or unsure_later or busy != later:
                raise Undefined("STATUS read %d cycles after bin 1023 of quiet block %d, within"
                                " %d cycles of the quiet-slot window of %d to %d cycles"
                                % (cycle - self.quiet_sent.last_bin, self.quiet_sent.number,
                                   READ_SPAN, QUIET_HELD + QUIET_LAG + 1,
                                   QUIET_FREE + QUIET_LAG + 1))
            return self.sticky | (ST_QUIET_BUSY if busy else 0) | (ST_PENDING if self.pending() else 0)
        if address == REG_DROPS:
            return self.drops
        if address == REG_BLOCKS:
            return self.blocks_done
        if REG_GAIN <= address < REG_GAIN + 16:
            return self.gain_word[(address - REG_GAIN) >> 2]
        if REG_PWR_D <= address < REG_PWR_D + 16:
            return self.pwr_data[(address - REG_PWR_D) >> 2]
        if REG_PWR_Q <= address < REG_PWR_Q + 16:
            return self.pwr_quiet[(address - REG_PWR_Q) >> 2]
        if address == REG_G_ADDR:
            return self.g_addr
        return 0

    def in_window(self, cycle):
        return ("%d cycles after bin 1023 of quiet block %d, inside the quiet-slot window of"
                " %d to %d cycles" % (cycle - self.quiet_sent.last_bin, self.quiet_sent.number,
                                      QUIET_HELD + QUIET_LAG, QUIET_FREE + QUIET_LAG))

    # Quiet slot held, as seen lag cycles after bin 1023 of the quiet block,
    # and whether that falls inside the window. Engine 3's last vector is bin
    # 1023, and the other engines release within its bound.
    def quiet_busy(self, cycle, lag=QUIET_LAG):
        quiet = self.quiet_sent
        if quiet is None:
            return False, False
        if quiet.last_bin is None:
            return True, False
        distance = cycle - quiet.last_bin - lag
        return distance < QUIET_RELEASE, QUIET_HELD <= distance < QUIET_FREE

    # input stream, one cycle
    def cycle(self, cycle, start, valid, word):
        if not valid:
            return
        if start:
            self.start_block(cycle)
        elif self.block is None:
            if self.started:
                raise Undefined("vector without in_start after a complete block")
            return

        block = self.block
        raw = unpack_vector(word)
        x = []
        for s in range(4):
            gi, gq = self.gain[s]
            xi, xq = raw[s]
            re = gi * xi - gq * xq
            im = gi * xq + gq * xi
            x.append((sat((re + 512) >> 10, 12), sat((im + 512) >> 10, 12)))
            block.power[s] += x[s][0] * x[s][0] + x[s][1] * x[s][1]

        bin_number = block.count
        block.count += 1
        if block.kind != "dropped":
            engine = self.engines[(bin_number >> 4) & 3]
            if bin_number == 16 * engine.index:
                engine.block_start(cycle, block.kind == "quiet", block)
            engine.vector(cycle, x)

        if block.count == BINS:
            self.finish_block(cycle)

    def start_block(self, cycle):
        if self.block is not None:
            old = self.block
            self.sticky |= ST_FRAMING
            if old.kind == "quiet":
                raise Undefined("quiet block %d abandoned" % old.number)
            if old.kind == "data" and old.count >= 976:
                raise Undefined("block %d abandoned after an engine completed it"
                                % old.number)

        number = self.started
        self.started += 1
        busy, unsure = self.quiet_busy(cycle)
        if self.pending():
            if unsure:
                raise Undefined("phase change at block %d, %s" % (number, self.in_window(cycle)))
            if not busy:
                self.seq_en = self.seq_en_written
                self.phase = self.phase_written
        quiet = self.seq_en and number % 8 == self.phase
        kind = "data"
        if quiet:
            if unsure:
                raise Undefined("quiet block %d start, %s" % (number, self.in_window(cycle)))
            if busy:
                kind = "dropped"
                self.drops = min(self.drops + 1, 0xFFFF)
                self.sticky |= ST_QUIET_DROP
            else:
                kind = "quiet"
        self.block = Block(number, kind)
        if kind == "quiet":
            self.quiet_sent = self.block
        self.kinds.append(kind)

    def finish_block(self, cycle):
        block = self.block
        block.last_bin = cycle
        self.blocks_done = (self.blocks_done + 1) & 0xFFFFFFFF
        power = [acc >> 10 for acc in block.power]
        if block.kind == "data":
            if self.last_data_bin is not None and cycle - self.last_data_bin < BLOCK_CYCLES:
                raise PacingError("block %d: bin 1023 %d cycles after the previous data block's,"
                                  " under %d" % (block.number, cycle - self.last_data_bin,
                                                 BLOCK_CYCLES))
            self.last_data_bin = cycle
            self.pwr_data = power
            self.merge(block, cycle)
        else:
            self.pwr_quiet = power
        self.block = None

    # merge: engine k serves bins 16k..16k+15 of every 64
    def merge(self, block, cycle):
        self.out_parts.append([engine.outputs.pop(0) for engine in self.engines])
        self.out_blocks.append(cycle)

    # Output words, made once no G write can change them any more. Where a
    # block may use either of two G words, out_either holds the other output.
    def assemble(self):
        self.out_vectors = []
        self.out_either = []
        for parts in self.out_parts:
            for b in range(BINS):
                part = parts[(b >> 4) & 3]
                j = b >> 6
                y = part.result[16 * j + (b & 15)]
                self.out_vectors.append(pack_vector(y))
                if j in part.either:
                    y = part.either[j][b & 15]
                self.out_either.append(pack_vector(y))

    # A write starts at its cycle or behind the one before it, so its
    # transfer ends at the latest span cycles after the later of the two.
    def bus_write(self, cycle, address, data):
        self.bus_end = max(cycle, self.bus_end) + self.span
        self.write(cycle, address, data, self.bus_end)

    # whole run
    def run(self, stim, writes, reads=None):
        writes = sorted(writes, key=lambda w: w[0])
        pointer = 0
        for cycle, (start, valid, word) in enumerate(stim):
            while pointer < len(writes) and writes[pointer][0] <= cycle:
                self.bus_write(cycle, writes[pointer][1], writes[pointer][2])
                pointer += 1
            self.cycle(cycle, start, valid, word)
        while pointer < len(writes):
            self.bus_write(writes[pointer][0], writes[pointer][1], writes[pointer][2])
            pointer += 1
        self.assemble()
        end = self.final_cycle(len(stim))
        reads = reads if reads is not None else FINAL_READS
        return end, [(address, self.read(address, end)) for address in reads]

    def final_cycle(self, stim_length):
        last_output = self.out_blocks[-1] + MERGE_OFFSET + BINS - 1 if self.out_blocks else 0
        return max(stim_length, last_output + FINAL_WAIT)


FINAL_READS = ([REG_ID, REG_CTRL, REG_QUIET, REG_LAMBDA, REG_MU, REG_STATUS,
                REG_DROPS, REG_BLOCKS]
               + [REG_GAIN + 4 * s for s in range(4)]
               + [REG_PWR_D + 4 * s for s in range(4)]
               + [REG_PWR_Q + 4 * s for s in range(4)]
               + [REG_G_ADDR, REG_G_DATA])


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def read_case(folder):
    stim = []
    with open(folder + "/stim.hex") as handle:
        for line in handle:
            value = int(line, 16)
            stim.append(((value >> 97) & 1, (value >> 96) & 1, value & ((1 << 96) - 1)))
    writes = []
    with open(folder + "/ahb.hex") as handle:
        for line in handle:
            value = int(line, 16)
            writes.append((value >> 64, (value >> 32) & 0xFFFFFFFF, value & 0xFFFFFFFF))
    return stim, writes


def check_case(folder):
    stim, writes = read_case(folder)
    with open(folder + "/final.hex") as handle:
        final = [(int(line[:8], 16), int(line[8:16], 16)) for line in handle]
    span = WRITE_SPAN
    if os.path.exists(folder + "/span.hex"):
        with open(folder + "/span.hex") as handle:
            span = int(handle.read(), 16)
    model = Kribi(span)
    try:
        _, reads = model.run(stim, writes, [address for address, _ in final])
    except Undefined as fault:
        print("%s: %s" % (folder, fault))
        return 1
    with open(folder + "/expect.hex") as handle:
        expect = [int(line, 16) for line in handle]
    with open(folder + "/blocks.hex") as handle:
        blocks = [int(line, 16) for line in handle]
    either = expect
    if os.path.exists(folder + "/either.hex"):
        with open(folder + "/either.hex") as handle:
            either = [int(line, 16) for line in handle]
    faults = 0
    if expect != model.out_vectors:
        faults += 1
        print("%s: output differs" % folder)
    if either != model.out_either:
        faults += 1
        print("%s: other allowed output differs" % folder)
    if blocks != model.out_blocks:
        faults += 1
        print("%s: block timing differs" % folder)
    if reads != final:
        faults += 1
        print("%s: final registers differ" % folder)
    return faults


# ----------------------------------------------------------------------------
# Ceiling and definiteness checks (model only)
# ----------------------------------------------------------------------------
def hermitian(words):
    return [[element(words, i, k) for k in range(4)] for i in range(4)]


def definite(words):
    # leading pivots of exact Gaussian elimination on the Hermitian matrix
    size = 4
    A = [[(Fraction(re), Fraction(im)) for re, im in row] for row in hermitian(words)]
    smallest = None
    for i in range(size):
        pivot = A[i][i][0]
        smallest = pivot if smallest is None else min(smallest, pivot)
        if pivot <= 0:
            return False, pivot
        for r in range(i + 1, size):
            fr, fi = A[r][i]
            # row r -= (A[r][i] / pivot) * row i
            for c in range(i, size):
                ar, ai = A[i][c]
                A[r][c] = (A[r][c][0] - (fr * ar - fi * ai) / pivot,
                           A[r][c][1] - (fr * ai + fi * ar) / pivot)
    return True, smallest


def words_from_real(matrix):
    words = [0] * 16
    for i in range(4):
        words[i] = matrix[i][i]
    for (i, j), idx in PAIR_INDEX.items():
        words[idx] = matrix[i][j]
    return words


def diagonal_only_rule(P, x, m):
    # rejected alternative: only a diagonal over the ceiling skips 1/lambda
    Pp = sm_downdate(P, x, m)
    Ps = forget(Pp, m)
    out = [Pp[i] if i < 4 and Ps[i] > P_CEILING else Ps[i] for i in range(16)]
    return [sat(v, 34) for v in out]


def wind_up(x_of, m, blocks):
    P = identity_words(1 << 18)
    ceiling = pivot = lost = None
    for block in range(1, blocks + 1):
        for n in range(16):
            P, hit = sm_update(P, x_of(block, n), m)
            if hit and ceiling is None:
                ceiling = block
        if refresh(P) is None and pivot is None:
            pivot = block
        if lost is None and not definite(P)[0]:
            lost = block
    return ceiling, pivot, lost, max(P[:4])


def ceiling_check():
    mark = lambda value: "-" if value is None else str(value)
    print("Subband wind-up, 16 updates a quiet block (first quiet block at which")
    print("the ceiling is met, the refresh meets a pivot fault, P is not definite)")
    print("%-30s %3s %7s %8s %7s %6s %12s" % ("quiet bins", "m", "blocks", "ceiling",
                                              "pivot", "not PD", "max diag"))
    rng = __import__("random").Random(7)
    signature = [(rng.gauss(0, 0.2), rng.gauss(0, 0.2)) for _ in range(4)]

    def interferer(block, n):
        s = (rng.gauss(0, 0.7), rng.gauss(0, 0.7))
        out = []
        for vr, vi in signature:
            re = (s[0] * vr - s[1] * vi + rng.gauss(0, 0.03)) * 2048
            im = (s[0] * vi + s[1] * vr + rng.gauss(0, 0.03)) * 2048
            out.append((clamp(round(re), -2048, 2047), clamp(round(im), -2048, 2047)))
        return out

    rows = [("zero power", lambda b, n: [(0, 0)] * 4, (3, 5, 10), 40),
            ("(1,1,1,1) x 1536", lambda b, n: [(1536, 0)] * 4, (3,), 40),
            ("(1,1,0,0) x 700", lambda b, n: [(700, 0), (700, 0), (0, 0), (0, 0)],
             (3, 5, 8, 10), 200),
            ("(1,1,0,0) x 2047", lambda b, n: [(2047, 0), (2047, 0), (0, 0), (0, 0)],
             (3, 5, 8, 10), 200),
            ("interferer 0.5 + noise 0.03", interferer, (5, 10), 200)]
    failed = 0
    for name, source, lambdas, blocks in rows:
        for m in lambdas:
            ceiling, pivot, lost, top = wind_up(source, m, blocks)
            failed += lost is not None
            print("%-30s %3d %7d %8s %7s %6s %12d" % (name, m, blocks, mark(ceiling),
                                                     mark(pivot), mark(lost), top))

    print()
    print("P = [[1, 0.99], [0.99, 1]] on streams 0 and 1, x = (a, -a), m = 6,")
    print("2,000 updates (update at which the ceiling is first met)")
    print("%-24s %5s %8s %12s %12s %7s" % ("ceiling rule", "a", "ceiling", "max diag",
                                           "min pivot", "PD"))
    one = 1 << 18
    near = round(0.99 * one)
    start = words_from_real([[one, near, 0, 0], [near, one, 0, 0],
                             [0, 0, one, 0], [0, 0, 0, one]])
    for rule in ("all 16 words", "that diagonal only"):
        for amplitude in (2047, 256):
            P = list(start)
            first = None
            smallest = None
            kept = True
            x = [(amplitude, 0), (-amplitude, 0), (0, 0), (0, 0)]
            for step in range(1, 2001):
                if rule == "all 16 words":
                    P, hit = sm_update(P, x, 6)
                else:
                    before = P
                    P = diagonal_only_rule(P, x, 6)
                    hit = any(forget(sm_downdate(before, x, 6), 6)[i] > P_CEILING
                              for i in range(4))
                if hit and first is None:
                    first = step
                if step % 20 == 0 or (first is not None and step - first < 40):
                    ok, pivot = definite(P)
                    kept = kept and ok
                    smallest = pivot if smallest is None else min(smallest, pivot)
            print("%-24s %5d %8s %12d %12.4g %7s"
                  % (rule, amplitude, mark(first), max(P[:4]), float(smallest) / one,
                     "yes" if kept else "no"))
            if rule == "all 16 words" and not kept:
                failed += 1

    # the diagonal-only rule is the rejected alternative and may lose definiteness
    print()
    print("CEILING %s: %d row(s) of the specified rule lose definiteness"
          % ("FAIL" if failed else "PASS", failed))
    return failed


# ----------------------------------------------------------------------------
# Equalizer across a fourfold rise in interference (model only)
# ----------------------------------------------------------------------------
REBASE_AMPLITUDE = 0.5
REBASE_SIGMA     = 0.015
REBASE_MIXING    = 0.08
REBASE_BLOCKS    = 48
REBASE_RISE      = 16
REBASE_JUDGED    = 33
REBASE_LIMIT     = 0.001


def inverse4(matrix):
    size = 4
    rows = [list(row) + [1.0 if r == c else 0.0 for c in range(size)]
            for r, row in enumerate(matrix)]
    for i in range(size):
        best = max(range(i, size), key=lambda r: abs(rows[r][i]))
        rows[i], rows[best] = rows[best], rows[i]
        pivot = rows[i][i]
        rows[i] = [v / pivot for v in rows[i]]
        for r in range(size):
            if r != i:
                factor = rows[r][i]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[i])]
    return [row[size:] for row in rows]


def rebase_check():
    rng = __import__("random").Random(11)
    m = 5
    mu = 8
    levels = (-3, -1, 1, 3)
    scale = REBASE_AMPLITUDE / 3

    channel = []
    for k in range(64):
        channel.append([[(1.0 if r == c else 0.0)
                         + complex(rng.gauss(0, REBASE_MIXING), rng.gauss(0, REBASE_MIXING))
                         for c in range(4)] for r in range(4)])

    # converged start: steady P for the base interference, W its factor,
    # G the channel inverse scaled to the slicer's outer level of 1.5
    model = Kribi()
    model.lambda_m = m
    model.mu = mu
    model.qam = 1
    model.lms_en = 1
    model.seq_en = model.seq_en_written = 1
    diagonal = round((2.0 ** -m) / (2 * REBASE_SIGMA ** 2) * (1 << 18))
    for engine in model.engines:
        for j in range(SUBBANDS):
            P = identity_words(diagonal)
            W = refresh(P)
            engine.P[j] = P
            engine.W[j] = [[w, w] for w in W]
            inverse = inverse4(channel[4 * j + engine.index])
            gain = 1.5 / REBASE_AMPLITUDE / (W[0] / 512.0)
            engine.G[j] = [(sat(round((inverse[i][c] * gain).real * 2048), 16),
                            sat(round((inverse[i][c] * gain).imag * 2048), 16))
                           for i in range(4) for c in range(4)]

    def quantize(value):
        return (clamp(round(value.real * 2048), -2048, 2047),
                clamp(round(value.imag * 2048), -2048, 2047))

    stim = []
    sent = []
    for number in range(REBASE_BLOCKS):
        sigma = REBASE_SIGMA * (2 if number >= REBASE_RISE else 1)
        quiet = number % 8 == 0
        symbols = []
        for b in range(BINS):
            H = channel[b >> 4]
            x = [complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for _ in range(4)]
            if not quiet:
                s = [complex(rng.choice(levels), rng.choice(levels)) for _ in range(4)]
                symbols.append(s)
                x = [x[r] + sum(H[r][c] * s[c] * scale for c in range(4)) for r in range(4)]
            stim.append((1 if b == 0 else 0, 1, pack_vector([quantize(v) for v in x])))
        stim.extend([(0, 0, 0)] * (BLOCK_CYCLES - BINS))
        if not quiet:
            sent.append((number, symbols))
    model.run(stim, [])

    def decide(rail):
        return clamp(2 * math.floor(rail / 512) + 1, -3, 3)

    print("16-QAM, interference %.3f a rail, x2 from block %d, m = %d, MU = %d"
          % (REBASE_SIGMA, REBASE_RISE, m, mu))
    print("%6s %8s %8s" % ("block", "errors", "gain"))
    wrong = judged = 0
    for n, (number, symbols) in enumerate(sent):
        block = model.out_vectors[BINS * n:BINS * (n + 1)]
        errors = 0
        gain = 0.0
        for b in range(BINS):
            y = unpack_vector(block[b])
            for s in range(4):
                want = symbols[b][s]
                errors += decide(y[s][0]) != want.real
                errors += decide(y[s][1]) != want.imag
                gain += (y[s][0] * want.real + y[s][1] * want.imag) / 256 / abs(want) ** 2
        print("%6d %8d %8.3f" % (number, errors, gain / (4 * BINS)))
        if number >= REBASE_JUDGED:
            wrong += errors
            judged += 8 * BINS
    rate = wrong / judged
    print()
    print("REBASE %s: %.4f of the decisions of blocks %d to %d wrong (limit %.4f)"
          % ("FAIL" if rate > REBASE_LIMIT else "PASS", rate, REBASE_JUDGED,
             REBASE_BLOCKS - 1, REBASE_LIMIT))
    return rate > REBASE_LIMIT


# ----------------------------------------------------------------------------
# Pacing check (model only)
# ----------------------------------------------------------------------------
def paced_stimulus(spacings, holes=None):
    # Blocks of zero vectors. spacings[n] is the distance of block n+1's bin
    # 1023 from block n's, holes maps a block to the idle cycles before its
    # bin 1023.
    holes = holes or {}
    stim = []
    end = None
    for n in range(len(spacings) + 1):
        hole = holes.get(n, 0)
        first = len(stim)
        target = first + BINS - 1 + hole
        if end is not None:
            target = max(target, end + spacings[n - 1])
        lead = target - (first + BINS - 1 + hole)
        stim.extend([(0, 0, 0)] * lead)
        for b in range(BINS):
            if b == BINS - 1:
                stim.extend([(0, 0, 0)] * hole)
            stim.append((1 if b == 0 else 0, 1, 0))
        end = len(stim) - 1
        if end != target:
            raise ValueError("block %d ends at %d, not %d" % (n, end, target))
    return stim


def starts_apart(spacing, count, hole):
    # blocks started spacing cycles apart, the first with a hole before bin 1023
    stim = []
    for n in range(count):
        stim.extend([(0, 0, 0)] * (n * spacing - len(stim)))
        for b in range(BINS):
            if n == 0 and b == BINS - 1:
                stim.extend([(0, 0, 0)] * hole)
            stim.append((1 if b == 0 else 0, 1, 0))
    return stim


def pacing_check():
    # A block lasts 1,024 cycles, so a spacing under BLOCK_CYCLES can be
    # reached only where BLOCK_CYCLES exceeds 1,024, and with a quiet block
    # between only where it exceeds 2,048.
    binds = BLOCK_CYCLES > BINS
    binds_around_quiet = BLOCK_CYCLES > 2 * BINS
    quiet_second = [(0, REG_CTRL, 3), (0, REG_QUIET, 1)]
    rows = [
        ("spacing BLOCK_CYCLES", paced_stimulus([BLOCK_CYCLES] * 2), [], False),
        ("spacing BLOCK_CYCLES - 1", paced_stimulus([BLOCK_CYCLES, BLOCK_CYCLES - 1]), [], binds),
        ("quiet block between, not counted",
         paced_stimulus([BINS, BLOCK_CYCLES - BINS]), quiet_second, False),
        ("quiet block between, 1 short",
         paced_stimulus([BINS, BLOCK_CYCLES - BINS - 1]), quiet_second, binds_around_quiet),
        ("starts BLOCK_CYCLES apart, 900 hole", starts_apart(BLOCK_CYCLES, 3, 900), [], binds),
        ("hole before bin 1023, then paced", paced_stimulus([BLOCK_CYCLES] * 2, {0: 900}),
         [], False),
    ]
    faults = 0
    print("%d lanes, BLOCK_CYCLES %d" % (LANES, BLOCK_CYCLES))
    print("%-36s %-9s %-9s %s" % ("stimulus", "expected", "result", "message"))
    for name, stim, writes, expect_error in rows:
        model = Kribi()
        message = ""
        try:
            model.run(stim, writes)
            refused = False
        except PacingError as fault:
            refused = True
            message = str(fault)
        good = refused == expect_error
        faults += not good
        print("%-36s %-9s %-9s %s" % (name, "error" if expect_error else "accepted",
                                      "error" if refused else "accepted", message))
    print("pacing check %s" % ("passed" if faults == 0 else "FAILED, %d rows" % faults))
    return faults


# ----------------------------------------------------------------------------
# Quiet-slot window (model only)
# ----------------------------------------------------------------------------
def window_stimulus(distance, kind):
    # Quiet block 0, then for a commit point or a quiet start blocks 1 to 7
    # abandoned at bin 60, all of zero vectors. For a commit point quiet block
    # 8 follows at once and is dropped, and block 9, the 8th block that the
    # engines receive, starts distance cycles after each engine's last quiet
    # vector. For a quiet start, quiet block 8 starts distance cycles after
    # bin 1023 of block 0. For a STATUS read, the final reads start distance
    # cycles after that bin.
    def block(count):
        return [(1 if b == 0 else 0, 1, 0) for b in range(count)]

    stim = block(BINS)
    if kind == "read":
        return stim + [(0, 0, 0)] * (distance - 1)
    for _ in range(7):
        stim.extend(block(60))
    if kind == "commit":
        stim.extend(block(BINS))
        start = BINS - 1 - 48 + distance
    else:
        start = BINS - 1 + distance
    stim.extend([(0, 0, 0)] * (start - len(stim)))
    stim.extend(block(BINS))
    return stim


def window_check():
    # Edges of Specification 5.4, kept apart from the model's own constants
    held = 6521
    free = 6892 + 5 * SUB_CYCLES // 4
    lag = 12

    rows = []
    for distance in (held - 1, held, free - 1, free):
        inside = held <= distance < free
        expected = "refused" if inside else "sm_late" if distance < held else "commit"
        rows.append(("commit point at %d" % distance, "commit", distance, expected))
    for distance in (held + lag - 1, held + lag, free + lag - 1, free + lag):
        inside = held + lag <= distance < free + lag
        expected = "refused" if inside else "dropped" if distance < held + lag else "sent"
        rows.append(("quiet block start at %d" % distance, "quiet", distance, expected))

    # the read may be sampled anywhere in READ_SPAN cycles from its start
    busy = held + lag + 1 - READ_SPAN
    for distance, expected in ((busy - 1, "busy"), (busy, "refused"),
                               (free + lag, "refused"), (free + lag + 1, "free")):
        rows.append(("STATUS read at %d" % distance, "read", distance, expected))

    faults = 0 if held <= QUIET_RELEASE < free else 1
    print("%d lanes: quiet slot held below %d and free from %d cycles after the engine's last"
          " vector, %d later at the top" % (LANES, held, free, lag))
    print("model releases it after %d cycles, %s the window"
          % (QUIET_RELEASE, "inside" if faults == 0 else "OUTSIDE"))
    print("%-30s %-9s %-9s %s" % ("stimulus", "expected", "result", "message"))
    for name, kind, distance, expected in rows:
        model = Kribi()
        message = ""
        try:
            end, reads = model.run(window_stimulus(distance, kind),
                                   [(0, REG_CTRL, 3), (0, REG_QUIET, 0)], [REG_STATUS])
            if kind == "commit":
                eighths = [[c for c in engine.commits if c["point"] == "eighth"]
                           for engine in model.engines]
                late = all(engine.late and not found
                           for engine, found in zip(model.engines, eighths))
                committed = all(len(found) == 1 and not engine.late
                                for engine, found in zip(model.engines, eighths))
                result = "sm_late" if late else "commit" if committed else "mixed"
            elif kind == "quiet":
                result = "dropped" if model.kinds[8] == "dropped" else "sent"
            else:
                result = "busy" if reads[0][1] & ST_QUIET_BUSY else "free"
        except Undefined as fault:
            result = "refused"
            message = str(fault)
        faults += result != expected
        print("%-30s %-9s %-9s %s" % (name, expected, result, message))
    print("window check %s" % ("passed" if faults == 0 else "FAILED, %d rows" % faults))
    return faults


# ----------------------------------------------------------------------------
# Fixed G across many commits (model only)
# ----------------------------------------------------------------------------
DRIFT_COMMITS = 1000
DRIFT_LIMIT   = 0.01


def drift_check():
    rng = __import__("random").Random(17)
    m = 5
    sigma = 0.015

    def sample():
        return (clamp(round(rng.gauss(0, sigma) * 2048), -2048, 2047),
                clamp(round(rng.gauss(0, sigma) * 2048), -2048, 2047))

    def gain(G, W):
        out = []
        for i in range(4):
            re = 0
            for k in range(i + 1):
                gr, gi = G[4 * i + k]
                wr, wi = element(W, k, i)
                re += gr * wr - gi * wi
            out.append(re)
        return out

    P = identity_words(round((2.0 ** -m) / (2 * sigma ** 2) * (1 << 18)))
    W = refresh(P)
    G = [(2048, 0) if n % 5 == 0 else (0, 0) for n in range(16)]
    start = gain(G, W)
    worst = 0.0
    print("G loaded as the identity, LMS off, white interference %.3f a rail, m = %d"
          % (sigma, m))
    print("%8s  %s" % ("commits", "diag(G W) / start, streams 0 to 3"))
    for commit in range(1, DRIFT_COMMITS + 1):
        for _ in range(16):
            P, _ = sm_update(P, [sample() for _ in range(4)], m)
        new = refresh(P)
        if new is None:
            continue
        G = rebase(G, rebase_matrix(W, new))
        W = new
        ratio = [now / before for now, before in zip(gain(G, W), start)]
        worst = max([worst] + [abs(r - 1) for r in ratio])
        if commit in (10, 100, 300, 1000):
            print("%8d  %s" % (commit, "  ".join("%.4f" % r for r in ratio)))
    print()
    print("DRIFT %s: largest change of diag(G W) %.4f (limit %.2f)"
          % ("FAIL" if worst > DRIFT_LIMIT else "PASS", worst, DRIFT_LIMIT))
    return worst > DRIFT_LIMIT


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Kribi-IRC reference model")
    parser.add_argument("--lanes", type=int, default=3, choices=LANES_RANGE,
                        help="combiner lanes per engine (default 3)")
    sub = parser.add_subparsers(dest="command", required=True)
    check = sub.add_parser("check", help="rerun cases and compare with their files")
    check.add_argument("folders", nargs="+")
    sub.add_parser("ceiling", help="wind-up and definiteness of P")
    sub.add_parser("pacing", help="pacing rule of the input")
    sub.add_parser("window", help="decisions near the release of the quiet slot")
    sub.add_parser("rebase", help="16-QAM equalizer across a rise in interference")
    sub.add_parser("drift", help="fixed G across many commits")
    args = parser.parse_args()
    set_lanes(args.lanes)

    if args.command == "pacing":
        sys.exit(1 if pacing_check() else 0)
    if args.command == "window":
        sys.exit(1 if window_check() else 0)

    if args.command == "check":
        faults = 0
        for folder in args.folders:
            if os.path.exists(folder.rstrip("/") + "/vectors.hex"):
                print("%-32s unit vectors, compared by its unit testbench" % folder)
                continue
            # a case made at another size names it in lanes.hex
            size = folder.rstrip("/") + "/lanes.hex"
            set_lanes(int(open(size).read(), 16) if os.path.exists(size) else args.lanes)
            began = time.time()
            faults += check_case(folder.rstrip("/"))
            print("%-32s %.1f s" % (folder, time.time() - began))
        sys.exit(1 if faults else 0)
    if args.command == "rebase":
        sys.exit(1 if rebase_check() else 0)
    if args.command == "drift":
        sys.exit(1 if drift_check() else 0)
    sys.exit(1 if ceiling_check() else 0)


if __name__ == "__main__":
    main()
