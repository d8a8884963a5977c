#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench cases under tests/cases
# ============================================================================
import argparse
import cmath
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kribi_model as km

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SIZE_CASES = CASES

WRITE_LEAD    = 32
WRITE_SPACING = 96
WRITE_TAIL    = 128

# A block start this long after a quiet block's last bin finds every quiet
# slot free at every size, 46 cycles clear of the window at 3 lanes.
QUIET_CLEAR   = 7150

# A LAMBDA write this long after a quiet block's bin 1023 meets every
# engine's Sherman-Morrison unit busy with that block.
LATCH_WRITE   = 1000


# ----------------------------------------------------------------------------
# Stimulus builder
# ----------------------------------------------------------------------------
class Stimulus:

    def __init__(self):
        self.lines = []
        self.writes = []
        self.data_end = None
        self.edge = False
        self.span = km.WRITE_SPAN

    def idle(self, cycles):
        self.lines.extend([(0, 0, 0)] * cycles)

    # writes are WRITE_SPACING apart, the last WRITE_TAIL before any input
    def gap(self, writes=(), cycles=0):
        used = WRITE_LEAD
        self.idle(WRITE_LEAD)
        for n, (address, data) in enumerate(writes):
            self.writes.append((len(self.lines), address, data))
            step = WRITE_TAIL if n == len(writes) - 1 else WRITE_SPACING
            self.idle(step)
            used += step
        self.idle(max(0, cycles - used))

    def idle_until(self, cycle):
        self.idle(max(0, cycle - len(self.lines)))

    # One block of vectors. holes maps a bin to the idle cycles before it,
    # stop ends the block early (the next in_start abandons it).
    def block(self, words, holes=None, stop=None, hole_writes=None, quiet=False):
        holes = holes or {}
        hole_writes = hole_writes or {}
        count = len(words) if stop is None else stop
        first = len(self.lines)
        places = []
        for b in range(count):
            if b in hole_writes:
                self.gap(hole_writes[b], holes.get(b, 0))
            elif holes.get(b):
                self.idle(holes[b])
            places.append(len(self.lines))
            self.lines.append((1 if b == 0 else 0, 1, words[b]))
        if stop is None and not quiet:
            self.pace(first, places)
        return len(self.lines) - 1

    # Spread the idle cycles that the pacing rule needs evenly over the
    # block's bins, so that bin 1023 comes exactly BLOCK_CYCLES after the
    # previous data block's. Writes in the block's holes move with their bin.
    def pace(self, first, places):
        end = places[-1]
        if self.data_end is not None:
            short = self.data_end + km.BLOCK_CYCLES - end
            if short > 0:
                last = len(places) - 1
                extra = [(b * short) // last - ((b - 1) * short) // last if b else 0
                         for b in range(len(places))]
                block_lines = self.lines[first:]
                del self.lines[first:]
                shift = 0
                moves = []
                position = first
                for b, place in enumerate(places):
                    while position < place:
                        self.lines.append(block_lines[position - first])
                        position += 1
                    moves.append((place, shift + extra[b]))
                    self.idle(extra[b])
                    shift += extra[b]
                    self.lines.append(block_lines[place - first])
                    position += 1
                self.writes = [(self.moved(cycle, first, moves), address, data)
                               for cycle, address, data in self.writes]
                end = len(self.lines) - 1
        self.data_end = end

    @staticmethod
    def moved(cycle, first, moves):
        if cycle < first:
            return cycle
        shift = 0
        for place, total in moves:
            if cycle < place:
                break
            shift = total
        return cycle + shift

    def raw(self, words):
        for word in words:
            self.lines.append((0, 1, word))


def random_holes(rng, rate, longest, first=1):
    return {b: rng.randint(1, longest) for b in range(first, km.BINS) if rng.random() < rate}


# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------
def quantize(value):
    return (km.clamp(int(round(value.real * 2048)), -2048, 2047),
            km.clamp(int(round(value.imag * 2048)), -2048, 2047))


def pack(samples):
    return km.pack_vector([quantize(v) for v in samples])


def gaussian(rng, sigma):
    return complex(rng.gauss(0, sigma), rng.gauss(0, sigma))


def unit_vector(rng):
    v = [gaussian(rng, 1.0) for _ in range(4)]
    norm = math.sqrt(sum(abs(a) ** 2 for a in v))
    return [a / norm for a in v]


def symbol(rng, qam):
    levels = 1 << (qam + 1)
    scale = 1.0 / (levels - 1)
    rail = lambda: (2 * rng.randrange(levels) - levels + 1) * scale
    return complex(rail(), rail())


class Scene:
    """Channel, interferer and noise of one sector, per subband."""

    def __init__(self, seed, amplitude=0.3, mixing=0.15, interferer=0.4,
                 interfered=(), silent=(), noise=0.03, qam=0):
        rng = random.Random(seed)
        self.rng = rng
        self.amplitude = amplitude
        self.noise = noise
        self.qam = qam
        self.silent = set(silent)
        self.channel = []
        self.signature = []
        base = [[gaussian(rng, mixing) for _ in range(4)] for _ in range(4)]
        for k in range(64):
            turn = cmath.exp(2j * math.pi * k / 64)
            H = [[(1.0 if r == c else 0.0) + base[r][c] * (turn if (r + c) % 2 else turn.conjugate())
                  for c in range(4)] for r in range(4)]
            self.channel.append(H)
            self.signature.append([interferer * a for a in unit_vector(rng)]
                                  if k in interfered else None)

    def vector(self, b, quiet):
        rng = self.rng
        k = b >> 4
        out = [gaussian(rng, self.noise) for _ in range(4)]
        if self.signature[k] is not None:
            s = gaussian(rng, math.sqrt(0.5))
            out = [o + s * v for o, v in zip(out, self.signature[k])]
        if quiet:
            if k in self.silent:
                return pack([0j] * 4)
            return pack(out)
        data = [self.amplitude * symbol(rng, self.qam) for _ in range(4)]
        H = self.channel[k]
        for r in range(4):
            out[r] += sum(H[r][c] * data[c] for c in range(4))
        return pack(out)

    def block(self, quiet):
        return [self.vector(b, quiet) for b in range(km.BINS)]


def gain_word(gain):
    gi = km.clamp(int(round(gain.real * 1024)), -2048, 2047)
    gq = km.clamp(int(round(gain.imag * 1024)), -2048, 2047)
    return ((gq & 0xFFF) << 16) | (gi & 0xFFF)


def ctrl_word(seq_en, lms_en, qam):
    return seq_en | (lms_en << 1) | (qam << 2)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_workload():
    scene = Scene(1, interfered=set(range(8, 24)) | set(range(40, 48)), silent={5})
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(1, 1, 0)),
              (km.REG_QUIET, 2),
              (km.REG_LAMBDA, 5),
              (km.REG_MU, 4),
              (km.REG_GAIN + 4, gain_word(0.96 - 0.06j)),
              (km.REG_GAIN + 12, gain_word(1.05 + 0.04j))])
    for n in range(14):
        stim.block(scene.block(n % 8 == 2), quiet=(n % 8 == 2))
    text = ("Sustained workload: 14 blocks at the highest legal rate, quiet blocks 2\n"
            "and 10 (phase 2) without gaps, LMS on with QPSK, an interferer in\n"
            "subbands 8-23 and 40-47, subband 5 silent in quiet blocks, gain on\n"
            "streams 1 and 3.\n")
    return stim, text


def case_gaps():
    rng = random.Random(2)
    scene = Scene(2, amplitude=0.45, interfered=set(range(20, 28)), qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(0, 1, 1)), (km.REG_MU, 5)])
    stim.raw(scene.block(False)[:40])
    stim.idle(100)

    holes = random_holes(rng, 0.25, 6)
    holes[512] = 200
    stim.block(scene.block(False), holes, hole_writes={512: [(km.REG_GAIN, gain_word(0.9 + 0.1j))]})
    stim.idle(300)
    stim.block(scene.block(False), random_holes(rng, 0.1, 3), stop=300)
    stim.block(scene.block(False), random_holes(rng, 0.3, 9))
    stim.block(scene.block(False), stop=20)
    stim.block(scene.block(False))
    text = ("Input gaps: vectors before the first in_start, random in_valid holes\n"
            "inside blocks, a 200-cycle hole with a GAIN_0 write in block 0, a gap\n"
            "between blocks, block 1 abandoned at bin 300 and block 3 at bin 20\n"
            "(framing), 16-QAM with LMS.\n")
    return stim, text


def case_quiet_phase():
    scene = Scene(3, interfered=set(range(0, 16)), noise=0.05)
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(1, 1, 0)), (km.REG_QUIET, 1), (km.REG_LAMBDA, 2)])
    stim.block(scene.block(False))

    # phase writes in every block of the quiet period, all held
    stim.block(scene.block(True), {600: 200}, hole_writes={600: [(km.REG_QUIET, 4)]},
               quiet=True)
    quiet_end = len(stim.lines) - 1
    stim.idle(200)
    stim.block(scene.block(False), {300: 200}, hole_writes={300: [(km.REG_QUIET, 5)]})
    for phase in (6, 7, 0, 3, 5, 6):
        stim.block(scene.block(False), {60: 200}, stop=120,
                   hole_writes={60: [(km.REG_QUIET, phase)]})
    stim.gap([(km.REG_QUIET, 0)], 200)

    # block 9 is quiet under the old phase and finds the slot held
    stim.block(scene.block(True), {500: 200}, hole_writes={500: [(km.REG_QUIET, 2)]},
               quiet=True)
    stim.gap([(km.REG_STATUS, km.ST_QUIET_DROP)])
    stim.idle_until(quiet_end + QUIET_CLEAR)

    # phase 2 applies at block 10, which is then quiet
    stim.block(scene.block(True), quiet=True)
    stim.block(scene.block(False))
    text = ("Quiet phase: phase 1 (quiet block 1, lambda written as 2, read 3), a\n"
            "QUIET write in every block of its quiet period (blocks 3-8 abandoned\n"
            "at bin 120), block 9 quiet and dropped, the last written phase (2)\n"
            "applied at block 10, the first start with the slot free, which is quiet.\n"
            "STATUS.quiet_drop is cleared by a write before block 10.\n")
    return stim, text


def case_gload():
    rng = random.Random(6)
    scene = Scene(6, amplitude=0.35, mixing=0.05)
    stim = Stimulus()
    writes = [(km.REG_CTRL, ctrl_word(0, 0, 0)), (km.REG_BLOCKS, 0x1234), (0x7FC, 1)]
    loads = []
    # engine 0 subband 0: swap streams 0 and 1
    for i, j, value in ((0, 0, 0), (0, 1, 2048), (1, 0, 2048), (1, 1, 0)):
        loads.append((0, 4 * i + j, value & 0xFFFF))
    # engine 2 subband 14 (local 3): diag(1, -1, j, 0.5)
    for i, value in ((1, (-2048) & 0xFFFF), (2, 2048 << 16), (3, 1024)):
        loads.append((2, 48 + 5 * i, value))
    # engine 3 subband 63 (local 15): a full random matrix
    for idx in range(16):
        gi = rng.randint(-3000, 3000)
        gq = rng.randint(-3000, 3000)
        loads.append((3, 240 + idx, ((gq & 0xFFFF) << 16) | (gi & 0xFFFF)))
    for engine, address, data in loads:
        writes.append((km.REG_G_ADDR, (engine << 8) | address))
        writes.append((km.REG_G_DATA, data))
    stim.gap(writes)
    stim.block(scene.block(False))
    stim.block(scene.block(False))
    text = ("Equalizer load: LMS off, 23 G words written through G_ADDR and G_DATA\n"
            "(engine 0 subband 0 swaps streams 0 and 1, engine 2 subband 14 is\n"
            "diag(1, -1, j, 0.5), engine 3 subband 63 random), then two data blocks.\n"
            "Writes to BLOCKS and to the unmapped address 0x7FC are ignored.\n")
    return stim, text


def case_ceiling_pivot():
    ones = [0.25 + 0j] * 4
    scene = Scene(5, noise=0.02, silent={5})
    stim = Stimulus()
    stim.gap([(km.REG_LAMBDA, 3), (km.REG_CTRL, ctrl_word(1, 0, 0)), (km.REG_QUIET, 0)])

    def quiet_block():
        words = scene.block(True)
        rng = random.Random(len(stim.lines))
        for b in range(16 * 21, 16 * 22):
            s = rng.choice((1, -1, 1j, -1j)) * 3.0
            words[b] = pack([s * v for v in ones])
        return words

    for number in range(QUIET_FOR_PIVOT):
        stim.block(quiet_block(), quiet=True)
        last = len(stim.lines) - 1
        if number + 1 < QUIET_FOR_PIVOT:
            stim.gap([(km.REG_QUIET, number + 1)])
        else:
            stim.gap([(km.REG_CTRL, ctrl_word(0, 0, 0))])
        stim.idle_until(last + QUIET_CLEAR)

    # seven short blocks with the sequencer off, so the data block is the
    # eighth after the last quiet block and commits its W
    for _ in range(7):
        stim.block(scene.block(False), stop=60)
    stim.block(scene.block(False))
    text = ("Ceiling and pivot: lambda m = 3, %d quiet blocks one after the other\n"
            "(each phase write moves the quiet block to the next block), subband 5\n"
            "silent and subband 21 excited along (1, 1, 1, 1) only. Subband 5 reaches\n"
            "the ceiling and subband 21 meets a pivot fault in the last quiet block.\n"
            "The sequencer is then switched off and seven blocks abandoned at bin\n"
            "60 follow, so the final data block is the eighth after the last quiet\n"
            "block and uses the new W of subband 5 and the old W of subband 21.\n"
            % QUIET_FOR_PIVOT)
    return stim, text


def case_definiteness():
    # Streams 0 and 1 of one local subband in every engine alternate between
    # two full-scale vectors. At m = 10 the rounding of the forgetting step
    # wears P down until it is no longer definite, d falls to its floor of 1
    # and the corrections saturate. Streams 2 and 3 are not excited there, so
    # their pivots stay positive and the refresh result rests on the
    # saturated words.
    first = [(2047, -1023), (2047, -2047), (0, 0), (0, 0)]
    second = [(-2048, -2048), (-2047, 2047), (0, 0), (0, 0)]
    rng = random.Random(9)
    scene = Scene(9, amplitude=0.4, noise=0.03)
    stim = Stimulus()
    stim.gap([(km.REG_LAMBDA, 10), (km.REG_CTRL, ctrl_word(1, 0, 0)), (km.REG_QUIET, 0)])

    def quiet_block():
        words = []
        for b in range(km.BINS):
            if b >> 6 == WORN_SUBBAND:
                words.append(km.pack_vector(second if b % 2 == 0 else first))
            else:
                words.append(km.pack_vector([(km.clamp(round(rng.gauss(0, 1400)), -2048, 2047),
                                              km.clamp(round(rng.gauss(0, 1400)), -2048, 2047))
                                             for _ in range(4)]))
        return words

    # Each quiet block is followed by one data block, which uses the W of the
    # refresh before it.
    for number in range(QUIET_FOR_DEFINITENESS):
        stim.block(quiet_block(), quiet=True)
        last = len(stim.lines) - 1
        stim.block(scene.block(False))
        if number + 1 < QUIET_FOR_DEFINITENESS:
            stim.gap([(km.REG_QUIET, (2 * number + 2) % 8)])
        else:
            stim.gap([(km.REG_CTRL, ctrl_word(0, 0, 0))])
        stim.idle_until(last + QUIET_CLEAR)

    # the eighth block after the last quiet block commits its W
    for _ in range(6):
        stim.block(scene.block(False), stop=60)
    stim.block(scene.block(False))
    text = ("Loss of definiteness: lambda m = 10 and %d quiet blocks, each followed\n"
            "by one data block. Local subband %d of each engine alternates two\n"
            "full-scale vectors on streams 0 and 1, the case in which P lost\n"
            "definiteness before the scaling rounded to nearest (design review R21).\n"
            "The other subbands get full-rank noise.\n"
            "After the last quiet block the sequencer is switched off, and six\n"
            "blocks abandoned at bin 60 make the final data block the eighth after\n"
            "it, so that block uses the W of the last refresh.\n"
            % (QUIET_FOR_DEFINITENESS, WORN_SUBBAND))
    return stim, text


QUIET_FOR_DEFINITENESS = 35
WORN_SUBBAND = 5


QUIET_FOR_PIVOT = 5


def case_rebase():
    scene = Scene(7, amplitude=0.5, mixing=0.08, noise=0.015, qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(1, 1, 1)),
              (km.REG_QUIET, 0),
              (km.REG_LAMBDA, 3),
              (km.REG_MU, 8)])

    stim.block(scene.block(True), quiet=True)
    first_quiet = len(stim.lines) - 1

    # blocks 1 to 3 run almost straight into quiet block 4, so that its
    # commit meets the lanes still holding block 3
    quiet_start = first_quiet + QUIET_CLEAR
    for _ in range(3):
        stim.block(scene.block(False))
    stim.gap([(km.REG_QUIET, 4)])
    stim.idle_until(quiet_start)

    scene.noise *= 2
    stim.block(scene.block(True), quiet=True)
    second_quiet = len(stim.lines) - 1

    # five short blocks and two data blocks make block 12 the 8th after the
    # quiet block, and it commits with the lanes idle
    stim.gap([(km.REG_CTRL, ctrl_word(0, 1, 1))])
    for _ in range(5):
        stim.block(scene.block(False), stop=60)
    stim.block(scene.block(False))
    stim.block(scene.block(False))
    last_data = len(stim.lines) - 1
    stim.idle_until(max(second_quiet + QUIET_CLEAR, last_data + km.LANE_HOLD + 50))
    stim.block(scene.block(False))
    stim.block(scene.block(False))
    text = ("Rebase of G: 16-QAM with the LMS on, lambda m = 3, MU = 8, white\n"
            "interference of 0.015 a rail. Quiet block 0 is refreshed and committed\n"
            "at quiet block 4 (phase 4), whose start meets the lanes still holding\n"
            "block 3. The interference doubles from block 4 on. The sequencer is\n"
            "then switched off, blocks 5 to 9 are abandoned at bin 60, and block 12,\n"
            "the 8th after quiet block 4, commits its W with the lanes idle.\n")
    return stim, text


def case_lane_wait():
    scene = Scene(7, amplitude=0.4, interfered=set(range(4, 12)), qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(0, 1, 1)), (km.REG_MU, 4)])
    stim.block(scene.block(False))

    # Bins 0 to 1007 follow at once, so engines 0 to 2 hold the block while
    # their lanes still run block 0. MU is written in the hole, after their
    # 256th vectors and before engine 3's.
    hole = LANE_WAIT_HOLE
    stim.block(scene.block(False), {1008: hole}, hole_writes={1008: [(km.REG_MU, 9)]})
    stim.block(scene.block(False))
    text = ("Lane wait: 16-QAM with the LMS on, MU 4. Block 1 follows block 0 at\n"
            "once up to bin 1007, so engines 0 to 2 complete it while their lanes\n"
            "still run block 0. MU is written as 9 in a %d-cycle hole before bin\n"
            "1008: engines 0 to 2 keep MU 4 for block 1, engine 3, whose 256th\n"
            "vector is bin 1023, takes 9. Block 2 shows the G that each update\n"
            "left.\n" % hole)
    return stim, text


# Bin 1023 of block 1 then comes 2,624 cycles after block 0's, later than
# the pacing rule needs, so the generator adds no gaps to the block.
LANE_WAIT_HOLE = 1600

CASE_LIST = {
    "workload":      case_workload,
    "gaps":          case_gaps,
    "quiet_phase":   case_quiet_phase,
    "gload":         case_gload,
    "ceiling_pivot": case_ceiling_pivot,
    "rebase":        case_rebase,
    "definiteness":  case_definiteness,
    "lane_wait":     case_lane_wait,
}


# ----------------------------------------------------------------------------
# Cases at every size of LANES
# ----------------------------------------------------------------------------
# Each is written to tests/cases/L<LANES>/NAME and must end with STATUS clear.
def case_idle_commit():
    scene = Scene(11, amplitude=0.5, mixing=0.08, noise=0.015, qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(1, 1, 1)),
              (km.REG_QUIET, 0),
              (km.REG_LAMBDA, 3),
              (km.REG_MU, 6)])
    stim.block(scene.block(True), quiet=True)
    quiet_end = len(stim.lines) - 1

    # blocks 1 to 7 train G at the pacing limit
    for _ in range(7):
        stim.block(scene.block(False))
    last_data = len(stim.lines) - 1

    # The sequencer is switched off after block 7 and after the quiet slot
    # is free, so block 8 is data. It comes in a burst once the lanes are
    # idle, and its start commits W for all 16 subbands.
    start = max(quiet_end + QUIET_CLEAR, last_data + km.LANE_HOLD + 50)
    stim.idle_until(start - WRITE_LEAD - WRITE_TAIL)
    stim.gap([(km.REG_CTRL, ctrl_word(0, 1, 1))])
    for _ in range(3):
        stim.block(scene.block(False))
    text = ("Commit at the 8th block with the lanes idle: 16-QAM with the LMS on,\n"
            "lambda m = 3, MU = 6. Quiet block 0 refreshes W in every subband and\n"
            "blocks 1 to 7 train G at the pacing limit. The sequencer is then\n"
            "switched off, and block 8 comes in a burst once the lanes are idle.\n"
            "Its start commits W, so the rebase has all 16 subbands to do while\n"
            "block 8 enters. Blocks 9 and 10 follow at the pacing limit.\n")
    return stim, text


def case_busy_commit():
    scene = Scene(12, amplitude=0.5, mixing=0.08, noise=0.015, qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(1, 1, 1)),
              (km.REG_QUIET, 0),
              (km.REG_LAMBDA, 3),
              (km.REG_MU, 6)])
    stim.block(scene.block(True), quiet=True)
    quiet_end = len(stim.lines) - 1
    stim.block(scene.block(False))

    # Block 2 comes once the quiet slot is free, with the phase moved to 3,
    # and quiet block 3 follows at once, so its commit meets the lanes
    # still holding block 2.
    stim.idle_until(quiet_end + QUIET_CLEAR - WRITE_LEAD - WRITE_TAIL)
    stim.gap([(km.REG_QUIET, 3)])
    stim.block(scene.block(False))
    stim.block(scene.block(True), quiet=True)
    second_quiet = len(stim.lines) - 1
    stim.block(scene.block(False))

    # final reads with the quiet slot free
    stim.idle_until(second_quiet + QUIET_CLEAR)
    text = ("Commit at a quiet block's start with a data block in the lanes: 16-QAM\n"
            "with the LMS on, lambda m = 3, MU = 6. Quiet block 0 refreshes W in\n"
            "every subband and block 1 trains G. Block 2 comes once the quiet slot\n"
            "is free, with the phase moved to 3, and quiet block 3 follows at once.\n"
            "Its start commits W while the lanes hold block 2, so the rebase of\n"
            "each subband waits for block 2's LMS write-back. Block 4 follows at\n"
            "the pacing limit.\n")
    return stim, text


def case_eighth_commit():
    scene = Scene(14, amplitude=0.5, mixing=0.08, noise=0.015, qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(1, 1, 1)),
              (km.REG_QUIET, 0),
              (km.REG_LAMBDA, 3),
              (km.REG_MU, 6)])
    stim.block(scene.block(True), quiet=True)

    # The sequencer is switched off in a hole in block 7, after every block
    # start that may or may not find the quiet slot free. The write takes
    # effect at block 8, which is therefore data.
    for n in range(1, 11):
        if n == 7:
            stim.block(scene.block(False), hole_writes={512: [(km.REG_CTRL, ctrl_word(0, 1, 1))]})
        else:
            stim.block(scene.block(False))
    text = ("Commit at the 8th block with the previous block in the lanes: 16-QAM\n"
            "with the LMS on, lambda m = 3, MU = 6. Quiet block 0 refreshes W in\n"
            "every subband and blocks 1 to 7 train G at the pacing limit. The\n"
            "sequencer is switched off in a hole before bin 512 of block 7, so\n"
            "block 8, the 8th after the quiet block, is data. It follows block 7\n"
            "at the pacing limit, and its start commits W for all 16 subbands\n"
            "while the lanes hold block 7. Blocks 9 and 10 follow at the pacing\n"
            "limit.\n")
    return stim, text


def case_paced():
    scene = Scene(13, interfered=set(range(16, 32)) | set(range(48, 52)), silent={9})
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(1, 1, 0)),
              (km.REG_QUIET, 0),
              (km.REG_LAMBDA, 5),
              (km.REG_MU, 4),
              (km.REG_GAIN + 8, gain_word(1.03 + 0.05j))])
    for n in range(10):
        quiet = n % 8 == 0
        stim.block(scene.block(quiet), quiet=quiet)
        if quiet:
            quiet_end = len(stim.lines) - 1

    # final reads with the quiet slot free
    stim.idle_until(quiet_end + QUIET_CLEAR)
    text = ("Paced workload: 10 blocks at the pacing limit, quiet blocks 0 and 8\n"
            "(phase 0), LMS on with QPSK, an interferer in subbands 16-31 and\n"
            "48-51, subband 9 silent in quiet blocks, gain on stream 2. Quiet\n"
            "block 8 commits the W of quiet block 0 while the lanes hold block 7.\n")
    return stim, text


class CaseError(Exception):
    """A case that misses what it was made for."""


def commit_lines(model, point, lanes):
    # The one commit of each engine at the given point, with all 16 subbands
    # rebased from a trained G. lanes(engine, commit) names the lanes' state
    # or returns None when it is not the one wanted.
    lines = []
    for engine in model.engines:
        found = [c for c in engine.commits if c["point"] == point and c["rebased"]]
        if len(found) != 1:
            raise CaseError("engine %d has %d commits at the %s point"
                            % (engine.index, len(found), point))
        commit = found[0]
        if commit["rebased"] != km.SUBBANDS or commit["trained"] != km.SUBBANDS:
            raise CaseError("engine %d rebases %d subbands, %d of them trained"
                            % (engine.index, commit["rebased"], commit["trained"]))
        state = lanes(engine, commit)
        if state is None:
            raise CaseError("engine %d: the lanes are not as the case needs at cycle %d"
                            % (engine.index, commit["cycle"]))
        lines.append("engine %d commit at cycle %d, 16 subbands rebased, %s"
                     % (engine.index, commit["cycle"], state))
    return lines


def lanes_idle(engine, commit):
    # idle since the last block's write-back, and the burst starts them
    # 975 + 24 cycles after the commit
    start = min(s for s in engine.lane_starts if s > commit["cycle"])
    if commit["cycle"] < commit["lanes_free"] or start != commit["cycle"] + 999:
        return None
    return "lanes idle, next start %d cycles later" % (start - commit["cycle"])


def lanes_busy(engine, commit):
    held = commit["cycle"] - commit["lane_start"]
    if not 0 <= held < km.BLOCK_CYCLES:
        return None
    return "lanes %d cycles into the block before" % held


def idle_commit_purpose(model):
    return commit_lines(model, "eighth", lanes_idle)


def busy_commit_purpose(model):
    return commit_lines(model, "quiet", lanes_busy)


def eighth_commit_purpose(model):
    return commit_lines(model, "eighth", lanes_busy)


def paced_purpose(model):
    # every data block at the pacing limit, counted from bin 1023
    data = [n for n, kind in enumerate(model.kinds) if kind == "data"]
    for n in range(1, len(data)):
        spacing = max(km.BLOCK_CYCLES, km.BINS * (data[n] - data[n - 1]))
        found = model.out_blocks[n] - model.out_blocks[n - 1]
        if found != spacing:
            raise CaseError("block %d: bin 1023 %d cycles after the previous data block's, not %d"
                            % (data[n], found, spacing))
    return commit_lines(model, "quiet", lanes_busy)


SIZE_LIST = {
    "idle_commit":   (case_idle_commit,   idle_commit_purpose),
    "busy_commit":   (case_busy_commit,   busy_commit_purpose),
    "paced":         (case_paced,         paced_purpose),
    "eighth_commit": (case_eighth_commit, eighth_commit_purpose),
}


# ----------------------------------------------------------------------------
# Saturated outputs
# ----------------------------------------------------------------------------
# Rail signs of the four groups of a subband, so that every item of the lane
# schedule meets each sign on each rail
SATURATION_SIGNS = ((1, 1), (-1, -1), (1, -1), (-1, 1))

# diagonal of G in the driven subbands: 8, -8, 8j and -8j
SATURATION_G = ((16384, 0), (-16384, 0), (0, 16384), (0, -16384))

SATURATION_SUBBAND = 2


def case_saturation():
    rng = random.Random(21)
    scene = Scene(21, amplitude=0.35, mixing=0.05)
    stim = Stimulus()
    writes = [(km.REG_CTRL, ctrl_word(0, 0, 0))]
    for engine in range(km.ENGINES):
        for i in range(4):
            gi, gq = SATURATION_G[(i + engine) % 4]
            writes.append((km.REG_G_ADDR, (engine << 8) | (16 * SATURATION_SUBBAND + 5 * i)))
            writes.append((km.REG_G_DATA, ((gq & 0xFFFF) << 16) | (gi & 0xFFFF)))
    stim.gap(writes)

    # With G at 8 a rail saturates from 0.5 (1,024 LSB) on. Vector 2 of each
    # group lies within one LSB of that edge.
    def rail(sign, position, stream):
        if position == 0:
            return 2047 if sign > 0 else -2048
        if position == 2:
            return 1023 + stream % 2 if sign > 0 else -1024 - stream % 2
        return sign * rng.randint(1100, 2047)

    words = scene.block(False)
    for engine in range(km.ENGINES):
        first = 64 * SATURATION_SUBBAND + 16 * engine
        for n in range(16):
            re_sign, im_sign = SATURATION_SIGNS[n >> 2]
            words[first + n] = km.pack_vector([(rail(re_sign, n & 3, s), rail(im_sign, n & 3, s))
                                               for s in range(4)])
    stim.block(words)
    stim.block(scene.block(False))
    text = ("Saturated outputs: LMS off, the G of global subbands %d to %d (local\n"
            "subband %d of every engine) loaded through G_DATA as a diagonal of 8,\n"
            "-8, 8j and -8j, rotated by one place from engine to engine, and large\n"
            "inputs there, so that y saturates on both rails in both directions in\n"
            "every lane. The four groups of each subband take the rail signs ++,\n"
            "--, +- and -+, and vector 2 of each group lies within one LSB of the\n"
            "saturation edge.\n"
            "A second data block follows.\n"
            % (4 * SATURATION_SUBBAND, 4 * SATURATION_SUBBAND + 3, SATURATION_SUBBAND))
    return stim, text


CASE_LIST["saturation"] = case_saturation


# ----------------------------------------------------------------------------
# Two rebasing commits across a rise in quiet power
# ----------------------------------------------------------------------------
SWING_COMMON = 0.3
SWING_NOISE  = 0.003


def case_rebase_swing():
    rng = random.Random(23)
    scene = Scene(23, amplitude=0.5, mixing=0.08, noise=0.015, qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(1, 1, 1)),
              (km.REG_QUIET, 0),
              (km.REG_LAMBDA, 3),
              (km.REG_MU, 8)])

    # Quiet block 0 is weak, with one pair of streams of each subband driven
    # by a common source. Local subband j takes the pair PAIRS[j mod 6] and a
    # phase between them of (j + engine) x 90 degrees, so that the old W of
    # the second commit has off-diagonal terms of either sign on both rails.
    def weak_block():
        words = []
        for b in range(km.BINS):
            local = b >> 6
            engine = (b >> 4) & 3
            first, second = km.PAIRS[local % 6]
            turn = 1j ** ((local + engine) % 4)
            source = gaussian(rng, math.sqrt(0.5)) * SWING_COMMON
            vector = [gaussian(rng, SWING_NOISE) for _ in range(4)]
            vector[first] += source
            vector[second] += source * turn
            words.append(pack(vector))
        return words

    # Quiet block 4 is at full scale on every rail, so the second commit's M
    # = Wo Wn^-1 reaches about 11 on the diagonal and 8 off it.
    def loud_block():
        rail = lambda: rng.choice((2047, -2048))
        return [km.pack_vector([(rail(), rail()) for _ in range(4)]) for _ in range(km.BINS)]

    stim.block(weak_block(), quiet=True)
    first_quiet = len(stim.lines) - 1

    # Blocks 1 to 3 and 5 to 7 run almost straight into the next quiet
    # block, so that each commit meets the lanes still holding the block
    # before it. The second commit returns the epoch of the bank bits to 0.
    for _ in range(3):
        stim.block(scene.block(False))
    stim.gap([(km.REG_QUIET, 4)])
    stim.idle_until(first_quiet + QUIET_CLEAR)

    stim.block(loud_block(), quiet=True)
    second_quiet = len(stim.lines) - 1
    stim.gap([(km.REG_QUIET, 0)])
    for _ in range(3):
        stim.block(scene.block(False))
    stim.idle_until(second_quiet + QUIET_CLEAR)

    stim.block(scene.block(True), quiet=True)
    third_quiet = len(stim.lines) - 1
    stim.block(scene.block(False))
    stim.block(scene.block(False))
    stim.idle_until(third_quiet + QUIET_CLEAR)
    text = ("Rebase across a rise in quiet power: 16-QAM with the LMS on, lambda\n"
            "m = 3, MU = 8. Quiet block 0 is weak (noise %.3f a rail) with a common\n"
            "source of %.1f on one pair of streams in each subband, at a phase of\n"
            "0, 90, 180 or 270 degrees. Its W is committed at quiet block 4 (phase\n"
            "4), which is at full scale on every rail and whose W is committed at\n"
            "quiet block 8 (phase 0). Both commits meet the lanes still holding the\n"
            "data block before them, and the second, which returns the epoch to 0,\n"
            "rebases with an M of about 11 on the diagonal and up to 8 of either\n"
            "sign off it. Blocks 9 and 10 use the W of quiet block 4.\n"
            % (SWING_NOISE, SWING_COMMON))
    return stim, text


CASE_LIST["rebase_swing"] = case_rebase_swing


# ----------------------------------------------------------------------------
# Equalizer writes while the lanes run
# ----------------------------------------------------------------------------
# Each burst holds GDATA_WORDS words, the first GDATA_TWICE of them written
# twice, so that two G_DATA writes follow each other at the least spacing.
GDATA_BLOCKS = 6
GDATA_WORDS  = 12
GDATA_TWICE  = 3


def gdata_lanes(stim):
    model = km.Kribi()
    model.run(stim.lines, stim.writes)
    return [engine.lane_starts for engine in model.engines]


def case_gdata():
    rng = random.Random(25)
    scene = Scene(25, amplitude=0.4, mixing=0.1, interfered=set(range(16, 40)), qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(0, 0, 1)), (km.REG_GAIN + 8, gain_word(1.1 - 0.05j))])
    for _ in range(GDATA_BLOCKS):
        stim.block(scene.block(False))
    starts = gdata_lanes(stim)

    # Burst n runs while block n + 1 is the only block in the lanes of every
    # engine. All its writes are listed at one cycle, so the testbench sends
    # them back to back.
    for n in range(GDATA_BLOCKS - 2):
        cycle = 1 + max(max(lanes[n + 1], lanes[n] + km.LANE_HOLD) for lanes in starts)
        for w in range(GDATA_WORDS):
            engine = w % 4
            local = 3 * n + w // 4
            element = (5 * n + 7 * w) % 16
            gi = rng.randint(-3000, 3000)
            gq = rng.randint(-3000, 3000)
            data = ((gq & 0xFFFF) << 16) | (gi & 0xFFFF)
            stim.writes.append((cycle, km.REG_G_ADDR, (engine << 8) | (16 * local + element)))
            for _ in range(2 if w < GDATA_TWICE else 1):
                stim.writes.append((cycle, km.REG_G_DATA, data))
    text = ("Equalizer writes in traffic: LMS off, 16-QAM, %d data blocks at the\n"
            "highest legal rate, a gain on stream 2. In each of blocks 1 to %d the\n"
            "host writes %d G words (three subbands of every engine) back to back\n"
            "through G_ADDR and G_DATA, the first %d twice, while that block alone is\n"
            "in the lanes. The block may use the old or the new word of a written\n"
            "subband (either.hex), later blocks use the new one.\n"
            % (GDATA_BLOCKS, GDATA_BLOCKS - 2, GDATA_WORDS, GDATA_TWICE))
    return stim, text


CASE_LIST["gdata"] = case_gdata


# ----------------------------------------------------------------------------
# Rebase onto a W with off-diagonal words at half scale
# ----------------------------------------------------------------------------
# A source common to two streams with little noise of their own leaves P
# large along their difference, so the factor's off-diagonal word of that
# pair comes near its diagonal. At m = 3 the initial P fades within five
# quiet blocks, and the last commit then rebases with words of 2^15 or more.
PAIR_QUIET  = 5
PAIR_SOURCE = 0.3
PAIR_NOISE  = 0.002
PAIR_OTHER  = 0.15
PAIR_DATA   = 0.04
PAIR_HALF   = 1 << 15


def case_rebase_pair():
    rng = random.Random(25)
    scene = Scene(25, amplitude=PAIR_DATA, mixing=0.08, noise=0.002, qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_LAMBDA, 3), (km.REG_CTRL, ctrl_word(1, 0, 1)), (km.REG_QUIET, 0)])

    # Local subband j takes the pair PAIRS[j mod 6], at a phase between the
    # two streams of (j + engine) x 90 degrees.
    def pair_block():
        words = []
        for b in range(km.BINS):
            local = b >> 6
            engine = (b >> 4) & 3
            first, second = km.PAIRS[local % 6]
            turn = 1j ** ((local + engine) % 4)
            source = gaussian(rng, math.sqrt(0.5)) * PAIR_SOURCE
            vector = [gaussian(rng, PAIR_OTHER) for _ in range(4)]
            vector[first] = source + gaussian(rng, PAIR_NOISE)
            vector[second] = source * turn + gaussian(rng, PAIR_NOISE)
            words.append(pack(vector))
        return words

    # Each quiet block's start commits the W of the one before.
    for number in range(PAIR_QUIET):
        stim.block(pair_block(), quiet=True)
        last = len(stim.lines) - 1
        if number + 1 < PAIR_QUIET:
            stim.gap([(km.REG_QUIET, number + 1)])
        else:
            stim.gap([(km.REG_CTRL, ctrl_word(0, 0, 1))])
        stim.idle_until(last + QUIET_CLEAR)

    # the eighth block after the last quiet block commits its W
    for _ in range(7):
        stim.block(scene.block(False), stop=60)
    stim.block(scene.block(False))
    stim.block(scene.block(False))
    text = ("Rebase onto large off-diagonal W words: LMS off, lambda m = 3, %d quiet\n"
            "blocks one after the other. In each subband one pair of streams\n"
            "carries a common source of %.1f with independent noise of %.3f a rail\n"
            "(local subband j takes the pair j mod 6, at a phase of 0, 90, 180 or\n"
            "270 degrees), and the other two streams noise of %.2f. Each quiet\n"
            "start commits the W of the quiet block before. The sequencer is then\n"
            "switched off and seven blocks abandoned at bin 60 make block 12 the\n"
            "eighth after the last quiet block, so its start rebases G onto a W\n"
            "whose off-diagonal words reach half scale in every subband. Blocks 12\n"
            "and 13 are small data blocks (%.2f a rail).\n"
            % (PAIR_QUIET, PAIR_SOURCE, PAIR_NOISE, PAIR_OTHER, PAIR_DATA))
    return stim, text


def rebase_pair_check(model):
    # the committed W of every subband holds an off-diagonal word of 2^15 or more
    lines = []
    for engine in model.engines:
        smallest = min(max(abs(pair[engine.bank[j]]) for pair in engine.W[j][4:])
                       for j in range(km.SUBBANDS))
        if smallest < PAIR_HALF:
            raise CaseError("engine %d: a subband's largest off-diagonal W word is %d"
                            % (engine.index, smallest))
        lines.append("engine %d largest off-diagonal W word of each subband %d or more"
                     % (engine.index, smallest))
    return lines


CASE_LIST["rebase_pair"] = case_rebase_pair


def case_lambda_latch():
    scene = Scene(31, amplitude=0.5, mixing=0.08, interferer=0.6,
                  interfered=set(range(64)), noise=0.02, qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_LAMBDA, 3), (km.REG_CTRL, ctrl_word(1, 0, 1)), (km.REG_QUIET, 0)])
    stim.block(scene.block(True), quiet=True)
    last = len(stim.lines) - 1

    # LAMBDA is written while every engine still updates P from quiet
    # block 0, whose updates must keep the m latched at its completion.
    stim.idle(LATCH_WRITE - WRITE_LEAD)
    stim.gap([(km.REG_LAMBDA, 10), (km.REG_CTRL, ctrl_word(0, 0, 1))])
    stim.idle_until(last + QUIET_CLEAR)

    # the eighth block after the quiet block commits its W
    for _ in range(7):
        stim.block(scene.block(False), stop=60)
    stim.block(scene.block(False))
    stim.block(scene.block(False))
    text = ("LAMBDA written during the Sherman-Morrison update: LMS off, lambda m = 3\n"
            "latched by quiet block 0, in which every subband carries an interferer.\n"
            "LAMBDA is written as 10, %d cycles after the quiet block's bin 1023,\n"
            "while every engine still updates P, and the sequencer is switched off.\n"
            "Seven blocks abandoned at bin 60 make block 8 the eighth after the\n"
            "quiet block, so blocks 8 and 9 use the W of quiet block 0 (m = 3).\n"
            % LATCH_WRITE)
    return stim, text


CASE_LIST["lambda_latch"] = case_lambda_latch


# ----------------------------------------------------------------------------
# P word one above the floor of its 34-bit format
# ----------------------------------------------------------------------------
# The vectors of the last quiet block were found by a search on the model.
# Bin 0 collapses the direction (1, 1) of streams 2 and 3 at the ceiling, and
# its rounding leaves P indefinite there. While P grows back, bin 4 lifts
# word 14 (element 23, real part) along (1, -1) to just above the preimage
# of -2^33 + 1 under the forgetting step, and bin 5 lowers it along (1, 1) to
# that preimage, so that the forgetting step itself writes -2^33 + 1 with the
# ceiling clear. Bin 6 writes it again with the ceiling set. Bins 7 and 8
# make the refresh depend on that unit.
FLOOR_QUIET  = 6
FLOOR_LAMBDA = 3
FLOOR_SWING  = 2047
FLOOR_WORD   = 14
FLOOR_BIN    = 5
FLOOR_LAST   = {
    0:  ((0, 0), (0, 0), (-1443, -2005), (-1443, -2005)),
    4:  ((1386, 0), (-275, 1112), (-2, 0), (2, 0)),
    5:  ((0, 0), (0, 0), (944, 552), (944, 552)),
    6:  ((0, 0),) * 4,
    7:  ((-1965, -1092), (0, 0), (-2, 3), (3, 3)),
    8:  ((-17, 821), (0, 0), (0, 0), (0, 0)),
    9:  ((0, 0),) * 4,
    10: ((0, 0),) * 4,
    11: ((0, 0),) * 4,
    12: ((0, 0),) * 4,
    13: ((0, 0),) * 4,
    14: ((0, 0),) * 4,
    15: ((0, 0),) * 4,
}


def floor_update(number, n):
    if number == FLOOR_QUIET - 1 and n in FLOOR_LAST:
        return [tuple(v) for v in FLOOR_LAST[n]]
    swing = (FLOOR_SWING, 0)
    return [swing, (0, 0), (0, 0), (0, 0)] if n % 2 == 0 else [(0, 0), swing, (0, 0), (0, 0)]


def case_p_floor():
    scene = Scene(41, amplitude=0.4, noise=0.02)
    stim = Stimulus()
    stim.gap([(km.REG_LAMBDA, FLOOR_LAMBDA), (km.REG_CTRL, ctrl_word(1, 0, 0)), (km.REG_QUIET, 0)])
    for number in range(FLOOR_QUIET):
        words = [km.pack_vector(floor_update(number, b & 15)) for b in range(km.BINS)]
        stim.block(words, quiet=True)
        last = len(stim.lines) - 1
        if number + 1 < FLOOR_QUIET:
            stim.gap([(km.REG_QUIET, number + 1)])
        else:
            stim.gap([(km.REG_CTRL, ctrl_word(0, 0, 0))])
        stim.idle_until(last + QUIET_CLEAR)

    # the eighth block after the last quiet block commits its W
    for _ in range(7):
        stim.block(scene.block(False), stop=60)
    stim.block(scene.block(False))
    text = ("P word at one above its floor: lambda m = %d, LMS off, %d quiet blocks\n"
            "one after the other with the same 16 updates in every subband. Streams\n"
            "0 and 1 alternate at full scale until streams 2 and 3 reach the\n"
            "ceiling, then bin 0 of the last quiet block collapses the direction\n"
            "(1, 1) of streams 2 and 3, and P grows back. Bin 4 lifts word %d\n"
            "(element 23, real part) along (1, -1) and bin 5 lowers it along (1, 1),\n"
            "so that the forgetting step of bin 5 writes exactly -2^33 + 1 with the\n"
            "ceiling clear. Bin 6 writes the same word again with the ceiling set.\n"
            "Bins 7 and 8 leave W dependent on that unit. The sequencer is then\n"
            "switched off and seven blocks abandoned at bin 60 make the final data\n"
            "block the eighth after the last quiet block, so it uses the W of that\n"
            "refresh.\n"
            % (FLOOR_LAMBDA, FLOOR_QUIET, FLOOR_WORD))
    return stim, text


def floor_replay(floor_value=None, ceiling_path=None):
    # One subband through every update. Where an update makes word 14
    # exactly -2^33 + 1 with the ceiling flag equal to ceiling_path, the word
    # is written as floor_value instead.
    P = km.identity_words(1 << 18)
    hits = []
    for number in range(FLOOR_QUIET):
        for n in range(16):
            x = floor_update(number, n)
            Pp = km.sm_downdate(P, x, FLOOR_LAMBDA)
            Ps = km.forget(Pp, FLOOR_LAMBDA)
            ceiling = any(Ps[i] > km.P_CEILING for i in range(4))
            chosen = list(Pp if ceiling else Ps)
            if chosen[FLOOR_WORD] == -(1 << 33) + 1:
                hits.append((number, n, ceiling))
                if ceiling == ceiling_path:
                    chosen[FLOOR_WORD] = floor_value
            P = [km.sat(v, 34) for v in chosen]
    return hits, km.refresh(P)


def floor_outputs(ceiling_path):
    # The whole case again, with word 14 written as -2^33 wherever an update
    # makes it exactly -2^33 + 1 with the ceiling flag equal to ceiling_path.
    def update(P, x, m):
        Pp = km.sm_downdate(P, x, m)
        Ps = km.forget(Pp, m)
        ceiling = any(Ps[i] > km.P_CEILING for i in range(4))
        chosen = list(Pp if ceiling else Ps)
        if ceiling == ceiling_path and chosen[FLOOR_WORD] == -(1 << 33) + 1:
            chosen[FLOOR_WORD] = -(1 << 33)
        return [km.sat(v, 34) for v in chosen], ceiling

    stim, _ = case_p_floor()
    model = km.Kribi(stim.span)
    original = km.sm_update
    km.sm_update = update
    try:
        model.run(stim.lines, stim.writes)
    finally:
        km.sm_update = original
    return model.out_vectors


def p_floor_check(model):
    # The forgetting step must write the word with the ceiling clear, and
    # the ceiling rule write it again in the next update.
    last = FLOOR_QUIET - 1
    hits, W = floor_replay()
    if hits != [(last, FLOOR_BIN, False), (last, FLOOR_BIN + 1, True)]:
        raise CaseError("p_floor: word %d reaches -2^33 + 1 at %s" % (FLOOR_WORD, hits))
    for engine in model.engines:
        for j in range(km.SUBBANDS):
            if [pair[engine.bank[j]] for pair in engine.W[j]] != W:
                raise CaseError("p_floor: engine %d subband %d holds another W"
                                % (engine.index, j))
    lines = ["word %d at -2^33 + 1  quiet block %d, bin %d, ceiling clear"
             % (FLOOR_WORD, last, FLOOR_BIN),
             "word %d at -2^33 + 1  quiet block %d, bin %d, ceiling set"
             % (FLOOR_WORD, last, FLOOR_BIN + 1)]

    # -2^33 from either path must change W and the final block's outputs
    for ceiling, path in ((False, "forgetting step"), (True, "ceiling rule")):
        _, other = floor_replay(-(1 << 33), ceiling)
        changed = [w for w in range(16) if other is None or W[w] != other[w]]
        outputs = sum(a != b for a, b in zip(model.out_vectors, floor_outputs(ceiling)))
        if not changed or not outputs:
            raise CaseError("p_floor: -2^33 from the %s leaves the outputs as they are" % path)
        lines.append("-2^33 from the %s  W words %s, %d outputs differ"
                     % (path, " ".join(str(w) for w in changed), outputs))
    return lines


CASE_LIST["p_floor"] = case_p_floor


# ----------------------------------------------------------------------------
# Commit points that meet a running refresh
# ----------------------------------------------------------------------------
# In both cases the quiet block after quiet block 0 is dropped, so the 8th
# block that the engines receive starts while the refresh still runs
# (STATUS.sm_late), and the next quiet block start commits every pending
# subband. Blocks 1 to 7 of the first are abandoned, one at bin 975, the last
# bin at which a block may be abandoned.
LATE_SHORT_STOPS = (60, 975, 60, 60, 60, 60, 60)


def late_setup(seed):
    scene = Scene(seed, amplitude=0.5, mixing=0.08, noise=0.015, qam=1)
    stim = Stimulus()
    stim.gap([(km.REG_CTRL, ctrl_word(1, 1, 1)),
              (km.REG_QUIET, 0),
              (km.REG_LAMBDA, 3),
              (km.REG_MU, 8)])
    stim.block(scene.block(True), quiet=True)
    return scene, stim, len(stim.lines) - 1


def case_sm_late_short():
    scene, stim, quiet_end = late_setup(25)
    for stop in LATE_SHORT_STOPS:
        stim.block(scene.block(False), stop=stop)
    stim.block(scene.block(True), quiet=True)

    # block 9 is the 8th block at the engines, block 10 the next data block
    stim.block(scene.block(False))
    stim.block(scene.block(False))
    last_data = len(stim.lines) - 1
    for _ in range(5):
        stim.block(scene.block(False), stop=60)

    # quiet block 16 once the slot is free and the lanes are idle
    stim.idle_until(max(quiet_end + QUIET_CLEAR, last_data + km.LANE_HOLD + 50))
    stim.block(scene.block(True), quiet=True)
    second_quiet = len(stim.lines) - 1
    stim.block(scene.block(False))
    stim.block(scene.block(False))
    stim.idle_until(second_quiet + QUIET_CLEAR)
    text = ("Commit point during the refresh, short blocks: 16-QAM with the LMS on,\n"
            "lambda m = 3, MU = 8. Blocks 1 to 7 after quiet block 0 are abandoned,\n"
            "block 2 at bin 975 and the others at bin 60, so quiet block 8 finds\n"
            "the quiet slot held and is dropped. Block 9, the 8th block at the\n"
            "engines, starts while the refresh runs: STATUS.sm_late is set and\n"
            "nothing commits. Blocks 9 and 10 keep the W of reset and train G,\n"
            "blocks 11 to 15 are abandoned at bin 60, and quiet block 16, once the\n"
            "slot is free and the lanes are idle, commits all 16 subbands. Blocks\n"
            "17 and 18 use the new W and the rebased G.\n")
    return stim, text


def case_sm_late_lanes():
    scene, stim, quiet_end = late_setup(26)
    for _ in range(6):
        stim.block(scene.block(False), stop=60)
    stim.block(scene.block(False))
    stim.block(scene.block(True), quiet=True)

    # block 9 is the 8th block at the engines and finds the lanes on block 7
    for _ in range(7):
        stim.block(scene.block(False), stop=60)

    # The phase moves to 3 once the slot is free. Block 18 then comes where
    # the count of blocks meets the 8th again, and quiet block 19 follows it
    # at once, so the commit meets the lanes holding block 18.
    stim.gap([(km.REG_QUIET, 3)])
    stim.idle_until(quiet_end + QUIET_CLEAR)
    stim.block(scene.block(False), stop=60)
    stim.block(scene.block(False), stop=60)
    stim.block(scene.block(False))
    stim.block(scene.block(True), quiet=True)
    second_quiet = len(stim.lines) - 1
    stim.block(scene.block(False))
    stim.block(scene.block(False))
    stim.idle_until(second_quiet + QUIET_CLEAR)
    text = ("Commit point during the refresh with the lanes busy: 16-QAM with the\n"
            "LMS on, lambda m = 3, MU = 8. After quiet block 0, blocks 1 to 6 are\n"
            "abandoned at bin 60 and block 7 is whole, quiet block 8 is dropped,\n"
            "and block 9, the 8th block at the engines, is abandoned at bin 60. It\n"
            "starts while the refresh runs and the lanes hold block 7: STATUS.sm_late\n"
            "is set and nothing commits. Blocks 10 to 17 are abandoned at bin 60,\n"
            "QUIET is written as 3 and applies at block 16, once the slot is free,\n"
            "and block 18 starts where the count of blocks meets the 8th again\n"
            "without a commit. Quiet block 19 follows block 18 at once and commits\n"
            "all 16 subbands while the lanes hold block 18. Blocks 20 and 21 use\n"
            "the new W and the rebased G.\n")
    return stim, text


def late_lines(model, reads, lanes):
    # STATUS.sm_late at the end, one sm_late at the 8th block in each engine,
    # with the lanes as the case needs, and the next commit at a quiet start
    if not dict(reads)[km.REG_STATUS] & km.ST_SM_LATE:
        raise CaseError("STATUS.sm_late is clear at the end")
    lines = []
    for engine in model.engines:
        if len(engine.late) != 1 or engine.late[0]["point"] != "eighth":
            raise CaseError("engine %d: %d sm_late commit points, not one at the 8th block"
                            % (engine.index, len(engine.late)))
        late = engine.late[0]
        held = None if late["lane_start"] is None else late["cycle"] - late["lane_start"]
        state = "lanes idle" if held is None or held >= km.LANE_HOLD else \
            "lanes %d cycles into the block before" % held
        if (held is not None and held < km.BLOCK_CYCLES) != lanes:
            raise CaseError("engine %d: the lanes are not as the case needs at cycle %d"
                            % (engine.index, late["cycle"]))
        later = [c for c in engine.commits if c["cycle"] > late["cycle"]]
        if [c["point"] for c in later] != ["quiet"]:
            raise CaseError("engine %d: commits after sm_late at %s"
                            % (engine.index, [c["point"] for c in later]))
        lines.append("engine %d sm_late at cycle %d, %s" % (engine.index, late["cycle"], state))
    point = commit_lines(model, "quiet", lanes_busy if lanes else lanes_idle_at_quiet)
    return lines + point


def lanes_idle_at_quiet(engine, commit):
    if commit["cycle"] < commit["lanes_free"]:
        return None
    return "lanes idle"


CASE_LIST["sm_late_short"] = case_sm_late_short
CASE_LIST["sm_late_lanes"] = case_sm_late_lanes

CASE_CHECKS = {
    "rebase_pair":   lambda model, reads: rebase_pair_check(model),
    "p_floor":       lambda model, reads: p_floor_check(model),
    "sm_late_short": lambda model, reads: late_lines(model, reads, False),
    "sm_late_lanes": lambda model, reads: late_lines(model, reads, True),
}


# ----------------------------------------------------------------------------
# Events between sm_late and the deferred commit
# ----------------------------------------------------------------------------
# Each case starts as sm_late_short up to block 9, the 8th block at the
# engines, which sets STATUS.sm_late. Every block start and STATUS read after
# it comes less than 6,300 or at least LATE_CLEAR cycles after the quiet
# block's bin 1023, clear of the quiet-slot windows of both the engine and
# the top, so the cases do not move with the model's own choice of release
# inside those windows.
LATE_CLEAR  = 7500
LATE_STATUS = km.ST_SM_LATE | km.ST_QUIET_DROP | km.ST_FRAMING
LATE_WORDS  = 12


def late_start(seed):
    scene, stim, quiet_end = late_setup(seed)
    for stop in LATE_SHORT_STOPS:
        stim.block(scene.block(False), stop=stop)
    stim.block(scene.block(True), quiet=True)
    stim.block(scene.block(False))
    return scene, stim, quiet_end


def late_end(scene, stim, quiet_end, last_data):
    # deferred commit with the lanes idle, then two blocks on the new W
    stim.idle_until(max(quiet_end + LATE_CLEAR, last_data + km.LANE_HOLD + 50))
    stim.block(scene.block(True), quiet=True)
    second_quiet = len(stim.lines) - 1
    stim.block(scene.block(False))
    stim.block(scene.block(False))
    stim.idle_until(second_quiet + LATE_CLEAR)


def case_sm_late_drop():
    scene, stim, quiet_end = late_start(27)
    for _ in range(6):
        stim.block(scene.block(False), stop=60)

    # quiet block 16 while the slot is still held
    stim.block(scene.block(True), quiet=True)
    stim.block(scene.block(False))
    last_data = len(stim.lines) - 1
    for _ in range(6):
        stim.block(scene.block(False), stop=60)
    late_end(scene, stim, quiet_end, last_data)
    text = ("Quiet block dropped after sm_late: 16-QAM with the LMS on, lambda m = 3,\n"
            "MU = 8. Blocks 1 to 9 as in sm_late_short, so block 9 sets STATUS.sm_late\n"
            "and commits nothing. Blocks 10 to 15 are abandoned at bin 60 and quiet\n"
            "block 16 comes while the slot is still held, so the top drops it and\n"
            "the engines see no start. Block 17 keeps the W of reset, blocks 18 to\n"
            "23 are abandoned at bin 60, and quiet block 24, the first that the top\n"
            "sends, commits all 16 subbands with the lanes idle. Blocks 25 and 26\n"
            "use the new W and the rebased G. DROPS reads 2.\n")
    return stim, text


def case_sm_late_seq_en():
    scene, stim, quiet_end = late_start(28)

    # seq_en cleared, held at block 10 and taken at block 11
    stim.gap([(km.REG_CTRL, ctrl_word(0, 1, 1))])
    stim.block(scene.block(False), stop=60)
    stim.idle_until(quiet_end + LATE_CLEAR)
    for _ in range(7):
        stim.block(scene.block(False), stop=60)

    # Block 18 meets the count of the 8th block again with the slot free.
    stim.block(scene.block(False))
    last_data = len(stim.lines) - 1
    stim.gap([(km.REG_CTRL, ctrl_word(1, 1, 1))])
    for _ in range(5):
        stim.block(scene.block(False), stop=60)
    late_end(scene, stim, quiet_end, last_data)
    text = ("Sequencer disabled after sm_late: 16-QAM with the LMS on, lambda m = 3,\n"
            "MU = 8. Blocks 1 to 9 as in sm_late_short, so block 9 sets STATUS.sm_late\n"
            "and commits nothing. CTRL.seq_en is then cleared. The write is held at\n"
            "block 10, which starts while the slot is held, and taken at block 11,\n"
            "once it is free. Blocks 10 to 17 are abandoned at bin 60, block 16 is\n"
            "data, and block 18, whole, meets the count of the 8th block again and\n"
            "keeps the W of reset. CTRL.seq_en is set again after block 18, and\n"
            "after blocks 19 to 23, abandoned at bin 60, quiet block 24 commits all\n"
            "16 subbands with the lanes idle. Blocks 25 and 26 use the new W and the\n"
            "rebased G.\n")
    return stim, text


def case_sm_late_gdata():
    rng = random.Random(29)
    scene, stim, quiet_end = late_start(29)
    last_data = len(stim.lines) - 1

    # G words written with the lanes idle and the slot free, three
    # subbands of every engine
    stim.idle_until(max(quiet_end + LATE_CLEAR, last_data + km.LANE_HOLD + 50))
    writes = []
    for w in range(LATE_WORDS):
        engine = w % 4
        local = (3 * w + 1) % 16
        element = (7 * w) % 16
        gi = rng.randint(-3000, 3000)
        gq = rng.randint(-3000, 3000)
        writes.append((km.REG_G_ADDR, (engine << 8) | (16 * local + element)))
        writes.append((km.REG_G_DATA, ((gq & 0xFFFF) << 16) | (gi & 0xFFFF)))
    stim.gap(writes)

    # block 10 uses the written words on the W of reset
    stim.block(scene.block(False))
    last_data = len(stim.lines) - 1
    for _ in range(5):
        stim.block(scene.block(False), stop=60)
    late_end(scene, stim, quiet_end, last_data)
    text = ("G_DATA writes after sm_late: 16-QAM with the LMS on, lambda m = 3, MU =\n"
            "8. Blocks 1 to 9 as in sm_late_short, so block 9 sets STATUS.sm_late and\n"
            "commits nothing. Once the slot is free and the lanes are idle, %d G\n"
            "words (three subbands of every engine) are written through G_ADDR and\n"
            "G_DATA. Block 10 uses them as written, on the W of reset, and its LMS\n"
            "updates them. Blocks 11 to 15 are abandoned at bin 60, and quiet block\n"
            "16 commits all 16 subbands with the lanes idle, rebasing the written\n"
            "words with the rest of G. Blocks 17 and 18 use the new W and the\n"
            "rebased G.\n" % LATE_WORDS)
    return stim, text


def case_sm_late_reset():
    scene, stim, quiet_end = late_start(30)
    stim.idle_until(quiet_end + LATE_CLEAR)
    text = ("Reset after sm_late: 16-QAM with the LMS on, lambda m = 3, MU = 8.\n"
            "Blocks 1 to 9 as in sm_late_short, so block 9 sets STATUS.sm_late and\n"
            "commits nothing. The case ends once the refresh has written every\n"
            "subband, with every pending bit set and the commit deferred, so the\n"
            "testbench's reset before the next case of a run falls between sm_late\n"
            "and the deferred commit.\n")
    return stim, text


def late_status(reads, drops):
    status = dict(reads)[km.REG_STATUS]
    if status != LATE_STATUS or dict(reads)[km.REG_DROPS] != drops:
        raise CaseError("STATUS reads %08x and DROPS %d at the end, not %08x and %d"
                        % (status, dict(reads)[km.REG_DROPS], LATE_STATUS, drops))
    return ["STATUS           %08x (sm_late, quiet_drop, framing), DROPS %d" % (status, drops)]


def late_blocks(model):
    # the 8th block at the engines after quiet block 0, and the next quiet block
    taken = [n for n, kind in enumerate(model.kinds) if kind != "dropped"]
    quiet = [n for n, kind in enumerate(model.kinds) if kind == "quiet"]
    eighth = taken[taken.index(quiet[0]) + 8]
    return eighth, quiet[1]


def drop_check(model, reads):
    eighth, commit = late_blocks(model)
    if "dropped" not in model.kinds[eighth + 1:commit]:
        raise CaseError("no quiet block dropped between blocks %d and %d" % (eighth, commit))
    return late_status(reads, 2) + late_lines(model, reads, False)


def seq_en_check(model, reads):
    eighth, commit = late_blocks(model)
    between = model.kinds[eighth + 1:commit]
    if set(between) != {"data"} or len(between) < 9:
        raise CaseError("blocks %d to %d are not all data, or the count of the 8th block"
                        " is not met again" % (eighth + 1, commit - 1))
    lines = late_status(reads, 1) + late_lines(model, reads, False)
    for engine in model.engines:
        late = engine.late[0]["cycle"]
        deferred = [c["cycle"] for c in engine.commits if c["cycle"] > late][0]
        if len([s for s in engine.lane_starts if late < s < deferred]) != 2:
            raise CaseError("engine %d: not two whole data blocks between sm_late and the"
                            " commit" % engine.index)
    return lines


def gdata_late_check(model, reads):
    return late_status(reads, 1) + late_lines(model, reads, False)


def reset_check(model, reads):
    # sm_late in every engine and every subband pending at the end
    lines = late_status(reads, 1)
    for engine in model.engines:
        if len(engine.late) != 1 or engine.late[0]["point"] != "eighth":
            raise CaseError("engine %d: %d sm_late commit points, not one at the 8th block"
                            % (engine.index, len(engine.late)))
        late = engine.late[0]["cycle"]
        if [c for c in engine.commits if c["cycle"] > late] or sum(engine.pending) != km.SUBBANDS:
            raise CaseError("engine %d: a commit after sm_late, or %d subbands pending"
                            % (engine.index, sum(engine.pending)))
        lines.append("engine %d sm_late at cycle %d, 16 subbands pending at the end"
                     % (engine.index, late))
    return lines


CASE_LIST["sm_late_drop"] = case_sm_late_drop
CASE_LIST["sm_late_seq_en"] = case_sm_late_seq_en
CASE_LIST["sm_late_gdata"] = case_sm_late_gdata
CASE_LIST["sm_late_reset"] = case_sm_late_reset

CASE_CHECKS.update({
    "sm_late_drop":   drop_check,
    "sm_late_seq_en": seq_en_check,
    "sm_late_gdata":  gdata_late_check,
    "sm_late_reset":  reset_check,
})


# ----------------------------------------------------------------------------
# G writes that end about a lane start
# ----------------------------------------------------------------------------
# Before each block one G word of local subband 0 of one engine is written so
# that the transfer ends about that engine's lane start, where the block's
# prefetch of the subband may already have read the word. Stream e is zero in
# the LMS vectors (0, 4, 8 and 12) of engine e's subband 0, so the LMS never
# changes column e there and the rest of its update does not depend on it.
# Engine e's writes go to column e, so a word that the memory may hold in
# two values after a block stays one word.
EDGE_TRIALS  = 40
EDGE_IDLE    = 4
EDGE_ADDRESS = 600
EDGE_SETTLE  = 10

# The cases rely on the testbench's limit on G_DATA wait states. The write's
# cycle lies this far before the model's lane start. Half are listed
# BENCH_SPAN + 1 to BENCH_SPAN + EDGE_SURE cycles before it, so the transfer
# surely ends before the start. At 3 lanes such a write reaches a busy engine
# as the prefetch of subband 0 begins and is performed after it. The rest may
# end after the start.
EDGE_SPAN    = km.BENCH_SPAN
EDGE_SURE    = 5
EDGE_LEADS   = ((0.5, EDGE_SPAN + 1, EDGE_SPAN + EDGE_SURE), (0.3, 1, 40),
                (0.2, 41, EDGE_SPAN))

# Further blocks write a word of another subband between the prefetch of
# subband 0 and the lane start, where a G write must reach the memory only.
# At 3 lanes with the lanes busy the prefetch of engines 0 and 1 begins about
# 67 cycles before the start and that of engines 2 and 3 about 20, so the
# writes to engines 2 and 3 take later leads. With the lanes idle
# the write reaches the engine during the prefetch and takes the one free
# cycle before that of subband 1. The previous block still holds subbands
# 13 to 15, so they are not written.
EDGE_OTHERS  = 16
EDGE_NEAR    = ((0.5, EDGE_SPAN + 1, EDGE_SPAN + 3), (0.5, 30, 60))
EDGE_FAR     = ((1.0, 16, 26),)
EDGE_FREE    = ((1.0, 20, 30),)


def edge_block(scene):
    words = scene.block(False)
    for engine in range(km.ENGINES):
        for n in (0, 4, 8, 12):
            vector = km.unpack_vector(words[16 * engine + n])
            vector[engine] = (0, 0)
            words[16 * engine + n] = km.pack_vector(vector)
    return words


def edge_lead(rng, leads):
    pick = rng.random()
    for share, low, high in leads:
        pick -= share
        if pick < 0:
            break
    return rng.randint(low, high)


def edge_stimulus(lms, seed, others=0):
    rng = random.Random(seed)
    scene = Scene(seed, amplitude=0.4, mixing=0.1, interfered=set(range(8, 24)), qam=1)
    stim = Stimulus()
    stim.edge = True
    stim.span = EDGE_SPAN
    stim.gap([(km.REG_CTRL, ctrl_word(0, lms, 1)), (km.REG_MU, 6)])
    stim.block(edge_block(scene))

    # Every EDGE_IDLE-th block comes once the lanes have let the previous
    # one go, so that engine 0 completes it with its lanes idle.
    idle = set()
    for n in range(1, EDGE_TRIALS + others + 3):
        if n % EDGE_IDLE == 0:
            free = stim.data_end + km.LANE_START + km.LANE_HOLD
            stim.idle_until(free + 150 - 975)
            idle.add(n)
        stim.block(edge_block(scene))
    starts = gdata_lanes(stim)

    trials = []
    engine = None
    for n in range(1, EDGE_TRIALS + others + 1):
        if n in idle:
            engine = rng.choice([e for e in (0, 1) if e != engine])
            row = 0
        else:
            engine = rng.choice([e for e in range(km.ENGINES) if e != engine])
            row = rng.randrange(4)
        word = 4 * row + engine
        start = starts[engine][n]
        if n <= EDGE_TRIALS:
            lead = edge_lead(rng, EDGE_LEADS)
        else:
            word = 16 * rng.randrange(2, 13) + rng.randrange(16)
            if n in idle or km.LANES >= 8:
                lead = edge_lead(rng, EDGE_FREE)
            else:
                lead = edge_lead(rng, EDGE_NEAR if engine < 2 else EDGE_FAR)
        gi = rng.randint(-3000, 3000)
        gq = rng.randint(-3000, 3000)
        data = ((gq & 0xFFFF) << 16) | (gi & 0xFFFF)
        stim.writes.append((start - EDGE_ADDRESS, km.REG_G_ADDR, (engine << 8) | word))
        stim.writes.append((start - lead, km.REG_G_DATA, data))
        trials.append((n, engine, word, start - lead, start))

        # With the LMS on the word is written again once the next block is
        # done with the subband, so the memory holds one value before the
        # block after it.
        if lms and n <= EDGE_TRIALS:
            again = starts[engine][n + 1] + (5 * km.SUB_CYCLES) // 4 + 40 + EDGE_SETTLE
            stim.writes.append((again, km.REG_G_ADDR, (engine << 8) | word))
            stim.writes.append((again + 100, km.REG_G_DATA, data))
    stim.writes.sort(key=lambda write: write[0])
    stim.trials = trials
    stim.idle_blocks = idle
    return stim


def edge_text(lms, others=0):
    later = ("Before each of blocks %d to %d one word of engine e's local subbands 2 to\n"
             "12 is written, listed so that the G port takes it after the prefetch of\n"
             "subband 0 began and before the start (before the prefetch of subband 1\n"
             "with the lanes idle). The block uses the new word there, or either word\n"
             "where the transfer may end after the start, and its subbands 0 and 1\n"
             "keep the memory's words.\n" % (EDGE_TRIALS + 1, EDGE_TRIALS + others))
    again = (" With the LMS on, the\nword is written again once the next block has written the subband back,\n"
             "and the next block may also use either word where the first may.")
    return ("G_DATA writes about the lane start: 16-QAM with the LMS %s, MU 6, %d\n"
            "data blocks sent as bursts with bin 1023 at the pacing limit, and every\n"
            "%dth after a gap so that the lanes are idle. Before each of blocks 1 to\n"
            "%d one word of column e of engine e's local subband 0 is written\n"
            "through G_ADDR and G_DATA, the G_DATA write listed 1 to %d cycles\n"
            "before the engine's lane start in the model. A write listed more than\n"
            "%d cycles before it surely ends before the start, since the testbench\n"
            "fails a G_DATA write with more than 18 wait states (span.hex), and the\n"
            "block uses the new word. A later one may end after it, and the block may\n"
            "use the old or the new word (either.hex).%s\n"
            "%sStream e is zero in the LMS vectors of engine e's subband 0. Two blocks\n"
            "without writes end the case and show the memory.\n"
            % ("on" if lms else "off", EDGE_TRIALS + others + 3, EDGE_IDLE, EDGE_TRIALS,
               EDGE_SPAN + EDGE_SURE, EDGE_SPAN, again if lms else "", later if others else ""))


def edge_lines(stim, model):
    placed = {(engine.index, entry[0]): entry for engine in model.engines for entry in engine.placed}
    lines = ["timed writes     %d, %d of them in blocks after a gap"
             % (len(stim.trials), len([t for t in stim.trials if t[0] in stim.idle_blocks]))]
    others = len([t for t in stim.trials if t[2] >= 16])
    if others:
        lines[0] += ", %d to other subbands" % others
    lines.append("%5s %6s %4s %8s %8s %5s %s" % ("block", "engine", "word", "write", "start",
                                              "lead", "row"))
    rows = {False: 0, True: 0}
    for n, engine, word, cycle, start in stim.trials:
        _, placed_start, _, _, either, differs = placed[(engine, cycle)]
        if placed_start != start or not differs:
            raise CaseError("block %d: the write at cycle %d is not placed against the start, or"
                            " the old and the new word give the same output" % (n, cycle))
        rows[either] += 1
        lines.append("%5d %6d %4d %8d %8d %5d %s" % (n, engine, word, cycle, start,
                                                   start - cycle, "either" if either else "new"))
    lines.insert(1, "rows             %d new word, %d either" % (rows[False], rows[True]))
    return lines


def case_gdata_edge():
    return edge_stimulus(0, 31, EDGE_OTHERS), edge_text(0, EDGE_OTHERS)


def case_gdata_edge_lms():
    return edge_stimulus(1, 32), edge_text(1)


def edge_check(model, reads):
    if dict(reads)[km.REG_STATUS]:
        raise CaseError("STATUS reads %08x at the end" % dict(reads)[km.REG_STATUS])
    return []


CASE_LIST["gdata_edge"] = case_gdata_edge
CASE_LIST["gdata_edge_lms"] = case_gdata_edge_lms
CASE_CHECKS["gdata_edge"] = edge_check
CASE_CHECKS["gdata_edge_lms"] = edge_check
SIZE_LIST["gdata_edge"] = (case_gdata_edge, lambda model: [])
SIZE_LIST["gdata_edge_lms"] = (case_gdata_edge_lms, lambda model: [])


# ----------------------------------------------------------------------------
# Writing a case
# ----------------------------------------------------------------------------
def write_case(name, stim, text, purpose=None, checks=None):
    model = km.Kribi(stim.span)
    began = time.time()
    try:
        end, reads = model.run(stim.lines, stim.writes)
    except km.Undefined as fault:
        raise CaseError("%s: %s" % (name, fault))
    seconds = time.time() - began
    stim.idle_until(end)

    # A case at another size must reach its purpose and end with STATUS clear.
    folder = os.path.join(CASES, name)
    command = "python3 model/gen_cases.py %s" % name
    notes = []
    if purpose:
        folder = os.path.join(SIZE_CASES, "L%d" % km.LANES, name)
        command = "python3 model/gen_cases.py --lanes %d %s" % (km.LANES, name)
        status = dict(reads)[km.REG_STATUS]
        if status:
            raise CaseError("%s: STATUS reads %08x at the end" % (name, status))
        notes = ["lanes            %d" % km.LANES] + purpose(model)
    elif checks:
        notes = checks(model, reads)
    if stim.edge:
        notes += edge_lines(stim, model)
    os.makedirs(folder, exist_ok=True)
    if purpose:
        with open(os.path.join(folder, "lanes.hex"), "w") as handle:
            handle.write("%02x\n" % km.LANES)
    span = os.path.join(folder, "span.hex")
    if stim.span != km.WRITE_SPAN:
        with open(span, "w") as handle:
            handle.write("%02x\n" % stim.span)
    elif os.path.exists(span):
        os.remove(span)
    with open(os.path.join(folder, "stim.hex"), "w") as handle:
        for start, valid, word in stim.lines:
            handle.write("%025x\n" % ((start << 97) | (valid << 96) | word))
    with open(os.path.join(folder, "ahb.hex"), "w") as handle:
        for cycle, address, data in stim.writes:
            handle.write("%08x%08x%08x\n" % (cycle, address, data))
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        for word in model.out_vectors:
            handle.write("%024x\n" % word)
    either = os.path.join(folder, "either.hex")
    if model.out_either != model.out_vectors:
        with open(either, "w") as handle:
            for word in model.out_either:
                handle.write("%024x\n" % word)
    elif os.path.exists(either):
        os.remove(either)
    with open(os.path.join(folder, "blocks.hex"), "w") as handle:
        for cycle in model.out_blocks:
            handle.write("%08x\n" % cycle)
    with open(os.path.join(folder, "final.hex"), "w") as handle:
        for address, value in reads:
            handle.write("%08x%08x\n" % (address, value))

    pivots = sum(engine.pivots for engine in model.engines)
    ceiling = sum(engine.ceiling_hits for engine in model.engines)
    kinds = " ".join("%d:%s" % (n, kind) for n, kind in enumerate(model.kinds))
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("Generated by `%s` from the repository\n"
                     "root. Do not edit: change the generator and run it again.\n\n" % command)
        handle.write(text)
        handle.write("\nblocks started   %s\n" % kinds)
        handle.write("stim cycles      %d\n" % len(stim.lines))
        handle.write("register writes  %d\n" % len(stim.writes))
        handle.write("output blocks    %d\n" % len(model.out_blocks))
        either = sum(a != b for a, b in zip(model.out_vectors, model.out_either))
        if either:
            handle.write("either outputs   %d\n" % either)
        handle.write("final reads at   cycle %d or later\n" % end)
        handle.write("ceiling updates  %d\n" % ceiling)
        handle.write("pivot faults     %d\n" % pivots)
        for line in notes:
            handle.write(line + "\n")
    print("%-14s %6d cycles %3d outputs %2d writes  pivots %3d  ceiling %4d  model %.1f s"
          % (name, len(stim.lines), len(model.out_blocks), len(stim.writes),
             pivots, ceiling, seconds))


# ----------------------------------------------------------------------------
# Unit testbench vectors
# ----------------------------------------------------------------------------
def ceiling_threshold(m):
    low, high = 0, 1 << 34
    while low < high:
        middle = (low + high) // 2
        if km.forget([middle], m)[0] > km.P_CEILING:
            high = middle
        else:
            low = middle + 1
    return low


def unit_sm_tail():
    # One line per P word: m, word, {flag, over}, P, correction, new P.
    lines = []

    def add(m, word, flag, over, old, cor, new):
        lines.append("%x %x %x %09x %010x %09x" % (m, word, (flag << 1) | over,
                                                  old & (1 << 34) - 1, cor & (1 << 38) - 1,
                                                  new & (1 << 34) - 1))

    # the R21 case: (1, 1, 0, 0) at full scale, 16 updates a quiet block
    x = [(2047, 0), (2047, 0), (0, 0), (0, 0)]
    for m, blocks in ((3, 8), (5, 24), (8, 48), (10, 32)):
        P = km.identity_words(1 << 18)
        for _ in range(16 * blocks):
            Pp = km.sm_downdate(P, x, m)
            Ps = km.forget(Pp, m)
            new, flag = km.sm_update(P, x, m)
            for word in range(16):
                over = int(word < 4 and Ps[word] > km.P_CEILING)
                add(m, word, int(flag), over, P[word], P[word] - Pp[word], new[word])
            P = new

    # each side of the ceiling threshold, and the halves of both shifts
    for m in range(3, 11):
        limit = ceiling_threshold(m)
        for old in (limit - 1, limit, -limit, (3 << (m - 1)) - 1, 3 << (m - 1),
                    -(1 << (m - 1)), -(1 << (2 * m - 1)), (5 << (2 * m - 1))):
            Ps = km.forget([old], m)[0]
            over = int(Ps > km.P_CEILING)
            for flag in (0, 1):
                add(m, 0, flag, over, old, 0, km.sat(old if flag else Ps, 34))
    text = ("Sherman-Morrison tail vectors: every P word of the design review R21\n"
            "case ((1, 1, 0, 0) at full scale) at m = 3, 5, 8 and 10, then words on\n"
            "each side of the ceiling threshold and at the rounding halves of step 8\n"
            "for m = 3 to 10. Line: m, word, {flag, over}, P, correction, new P.\n")
    return "vectors.hex", lines, text


def unit_rebase():
    # One line per subband: bank bit, 16 W words, 16 G words, 16 rebased G words.
    rng = random.Random(13)
    lines = []

    def spd(scale):
        A = [[complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(4)] for _ in range(4)]
        R = [[sum(A[r][k] * A[c][k].conjugate() for k in range(4)) * 0.25 + (0.05 if r == c else 0)
              for c in range(4)] for r in range(4)]
        words = [0] * 16
        for i in range(4):
            words[i] = round(R[i][i].real * scale * (1 << 18))
        for (i, j), idx in km.PAIR_INDEX.items():
            words[idx] = round(R[i][j].real * scale * (1 << 18))
            words[idx + 1] = round(R[i][j].imag * scale * (1 << 18))
        return words

    for n in range(64):
        kind = n % 8
        old = km.refresh(spd(rng.choice((1, 4, 30))))
        if kind == 0:
            new = list(old)
        elif kind == 1:
            new = km.refresh(spd(0.001))
        else:
            new = km.refresh(spd(rng.choice((0.25, 1, 4, 30))))
        if old is None or new is None:
            old = new = km.identity_words(512)
        big = 32767 if kind == 2 else 3000
        G = [(rng.randint(-big, big), rng.randint(-big, big)) for _ in range(16)]
        expect = km.rebase(G, km.rebase_matrix(old, new))
        bank = rng.randint(0, 1)
        words = []
        for o, w in zip(old, new):
            pair = (o & 0x1FFFF, w & 0x1FFFF) if bank == 0 else (w & 0x1FFFF, o & 0x1FFFF)
            words.append("%09x" % (pair[0] | (pair[1] << 17)))
        pack = lambda g: "%08x" % ((g[0] & 0xFFFF) | ((g[1] & 0xFFFF) << 16))
        lines.append(" ".join(["%x" % bank] + words + [pack(g) for g in G]
                              + [pack(g) for g in expect]))
    text = ("Rebase unit vectors: 64 subbands, each with the bank bit of its old W,\n"
            "the 16 W words holding the old and the new half, 16 G words and the\n"
            "16 rebased G words. Every 8th has W unchanged, the next a new W of\n"
            "1/1000 of the power (M clamped), the next G near full scale.\n")
    return "vectors.hex", lines, text


UNIT_LIST = {
    "unit_sm_tail": unit_sm_tail,
    "unit_rebase":  unit_rebase,
}


def write_unit(name, builder):
    file_name, lines, text = builder()
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, file_name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("Generated by `python3 model/gen_cases.py %s` from the repository\n"
                     "root. Do not edit: change the generator and run it again.\n\n" % name)
        handle.write(text)
        handle.write("\nlines            %d\n" % len(lines))
    print("%-14s %6d lines" % (name, len(lines)))


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--lanes", type=int, choices=km.LANES_RANGE,
                        help="write the cases of tests/cases/L<LANES> at this size")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    # cases at another size
    if args.lanes is not None:
        km.set_lanes(args.lanes)
        for name in args.names or list(SIZE_LIST):
            if name not in SIZE_LIST:
                parser.error("%s is a case made at 3 lanes only" % name)
            build, purpose = SIZE_LIST[name]
            stim, text = build()
            try:
                write_case(name, stim, text, purpose)
            except CaseError as fault:
                sys.exit("L%d %s" % (args.lanes, fault))
        return

    for name in args.names or list(CASE_LIST) + list(UNIT_LIST):
        if name in UNIT_LIST:
            write_unit(name, UNIT_LIST[name])
        else:
            stim, text = CASE_LIST[name]()
            try:
                write_case(name, stim, text, checks=CASE_CHECKS.get(name))
            except CaseError as fault:
                sys.exit(str(fault))


if __name__ == "__main__":
    main()
