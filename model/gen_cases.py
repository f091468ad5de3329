#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench cases from the reference model
# =============================================================================

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fecd_model as model  # noqa: E402

ROWS = model.ROWS
LANES = model.LANES
INFO_COLUMNS = 56
RELIABILITY_STEP = 0.125
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
DECODERS = model.DECODERS


# -----------------------------------------------------------------------------
# Staircase encoder
# -----------------------------------------------------------------------------

def syndromes_left(block):
    """Column parts of the codewords whose left half is this block."""
    weighted = np.where(block != 0, model.H_LEFT[:, None], 0).astype(np.uint8)
    return np.bitwise_xor.reduce(weighted, axis=0)


def encode_block(previous, info):
    """Block whose row r completes codeword r of the pair (previous, block)."""
    block = np.zeros((ROWS, ROWS), dtype=np.uint8)
    block[:, :INFO_COLUMNS] = info
    weighted = np.where(info != 0, model.H_RIGHT[None, :INFO_COLUMNS], 0)
    syndrome = syndromes_left(previous) ^ np.bitwise_xor.reduce(
        weighted.astype(np.uint8), axis=1)
    for k in range(8):
        block[:, INFO_COLUMNS + k] = (syndrome >> k) & 1
    return block


def encode_stream(blocks, rng, zero=False):
    """Rows of one stream, B(-1) taken as all zeros."""
    previous = np.zeros((ROWS, ROWS), dtype=np.uint8)
    out = []
    for _ in range(blocks):
        if zero:
            info = np.zeros((ROWS, INFO_COLUMNS), dtype=np.uint8)
        else:
            info = rng.integers(0, 2, (ROWS, INFO_COLUMNS), dtype=np.uint8)
        block = encode_block(previous, info)
        out.append(block)
        previous = block
    return np.concatenate(out) if out else np.zeros((0, ROWS), np.uint8)


def check_stream(rows):
    """Every codeword syndrome of a clean stream is zero."""
    blocks = rows.reshape(-1, ROWS, ROWS)
    previous = np.zeros((ROWS, ROWS), dtype=np.uint8)
    for block in blocks:
        left = syndromes_left(previous)
        weighted = np.where(block != 0, model.H_RIGHT[None, :], 0)
        right = np.bitwise_xor.reduce(weighted.astype(np.uint8), axis=1)
        if np.any(left ^ right):
            return False
        previous = block
    return True


# -----------------------------------------------------------------------------
# Channel
# -----------------------------------------------------------------------------

def channel(bits, sigma, rng):
    """BPSK over white Gaussian noise, 3-bit reliability from |y|."""
    if sigma <= 0:
        return bits.copy(), np.full(bits.shape, 7, dtype=np.uint8)
    y = 1.0 - 2.0 * bits + sigma * rng.standard_normal(bits.shape)
    hard = (y < 0).astype(np.uint8)
    rel = np.minimum(7, np.floor(np.abs(y) / RELIABILITY_STEP)).astype(np.uint8)
    return hard, rel


def q_function(x):
    return 0.5 * math.erfc(x / math.sqrt(2.0))


def sigma_for(ber):
    """Noise deviation giving a hard-decision BER on the unit BPSK channel."""
    low, high = 0.05, 3.0
    for _ in range(60):
        mid = 0.5 * (low + high)
        if q_function(1.0 / mid) < ber:
            low = mid
        else:
            high = mid
    return 0.5 * (low + high)


# -----------------------------------------------------------------------------
# Input words
# -----------------------------------------------------------------------------

class Stream:
    """Four lanes of transmitted rows with hard bits and reliabilities."""

    def __init__(self, words):
        self.words = words
        self.hard = np.zeros((words, ROWS * LANES), dtype=np.uint8)
        self.rel = np.full((words, ROWS * LANES), 7, dtype=np.uint8)
        self.sent = np.zeros((words, ROWS * LANES), dtype=np.uint8)
        self.start = np.zeros(words, dtype=np.uint8)

    def place(self, lane, rows, first_word, hard=None, rel=None):
        """Stream rows due from first_word on, skewed onto the lane."""
        span = slice(ROWS * lane, ROWS * (lane + 1))
        for m in range(len(rows)):
            n = first_word + m + model.LANE_SKEW * lane
            if n >= self.words:
                break
            self.sent[n, span] = rows[m]
            self.hard[n, span] = rows[m] if hard is None else hard[m]
            if rel is not None:
                self.rel[n, span] = rel[m]

    def model_words(self):
        return [(int(self.start[n]), self.hard[n], self.rel[n])
                for n in range(self.words)]

    def lines(self):
        return [model.word_line(int(self.start[n]), self.hard[n], self.rel[n])
                for n in range(self.words)]


def noisy_stream(words, sigma, rng, starts=(0,)):
    """Random staircase streams on all lanes through the channel.

    Each word in starts begins a new stream from B(-1) = 0, with in_start
    every 64 words until the next one."""
    stream = Stream(words)
    bounds = list(starts) + [words]
    for index, first in enumerate(starts):
        last = bounds[index + 1]
        blocks = (last - first + ROWS - 1) // ROWS + 1
        for n in range(first, last, ROWS):
            stream.start[n] = 1
        for lane in range(LANES):
            rows = encode_stream(blocks, rng)
            hard, rel = channel(rows, sigma, rng)
            count = min(len(rows), last - first)
            stream.place(lane, rows[:count], first, hard[:count], rel[:count])
    # lane filler ahead of the skewed rows: zero rows through the channel
    for lane in range(LANES):
        span = slice(ROWS * lane, ROWS * (lane + 1))
        fill = min(model.LANE_SKEW * lane, words)
        zeros = np.zeros((fill, ROWS), dtype=np.uint8)
        hard, rel = channel(zeros, sigma, rng)
        stream.hard[:fill, span] = hard
        stream.rel[:fill, span] = rel
    return stream


# -----------------------------------------------------------------------------
# Directed error patterns
# -----------------------------------------------------------------------------

class Directed:
    """Clean random stream with errors placed by block, row and column."""

    def __init__(self, words, rng):
        self.stream = Stream(words)
        blocks = words // ROWS + 2
        for n in range(0, words, ROWS):
            self.stream.start[n] = 1
        for lane in range(LANES):
            self.stream.place(lane, encode_stream(blocks, rng), 0)
        self.errors = []

    def where(self, lane, block, row, column):
        return (ROWS * block + row + model.LANE_SKEW * lane,
                ROWS * lane + column)

    def error(self, lane, block, row, column, rel=7):
        word, position = self.where(lane, block, row, column)
        self.stream.hard[word, position] ^= 1
        self.stream.rel[word, position] = rel
        self.errors.append((lane, block, row, column))

    def reliability(self, lane, block, row, column, rel):
        word, position = self.where(lane, block, row, column)
        self.stream.rel[word, position] = rel


def build_directed(words, rng):
    case = Directed(words, rng)
    e = case.error

    # lane 0: P0 step 63, left half, into row 0 of the first drained block
    # (0,63) = {E, f}; (1,20) = {f, f2}; (2,4) = {f2}
    e(0, 0, 0, 63)
    e(0, 1, 63, 20)
    e(0, 2, 20, 4)

    # lane 0: stale cancel with a collision, read at period 10, step 57
    # Decoder 2 flips X from (6,56), so the read of (7,57) is stale, while
    # decoders 0 and 1 both propose Y = B(8)[57][57]. Z holds (6,56) until
    # (7,62) clears it late in period 9. U1 and U2 give (7,57) a zero
    # syndrome in period 9 and are cleared early in period 10, which leaves
    # (7,57) = {X, Y} armed on Y.
    w = 57
    e(0, 7, w - 1, w)                 # X
    e(0, 8, w, w, rel=0)              # Y
    e(0, 8, w, 0)                     # U1
    e(0, 8, w, 46)                    # U2
    e(0, 7, w - 1, 62)                # Z

    # lane 0: plain collision, read at period 17, step 20
    # (14,20) and (15,20) both propose B(15)[20][20]; (14,20) waits for
    # U = B(15)[20][6], cleared by (15,6)
    e(0, 15, 20, 20)
    e(0, 15, 20, 6)

    # lane 0: P1 double step with its second flip at column 15, read at
    # period 14, step 40
    # (11,40) = {i, E, X} with i = B(12)[40][50] at rel 0. X = B(11)[39][40]
    # is flipped by P1 from (10,39) = {X, Z} once P2 has cleared Z with
    # (11,10), which makes the P2 read of (11,40) in period 13 stale. P1
    # then flips i and E, and E must reach P2's entry (12,15) = {E, k},
    # which reads clean in P1 once P2 has cleared k with (13,5).
    e(0, 11, 39, 40)                  # X
    e(0, 11, 39, 10)                  # Z
    e(0, 12, 40, 50, rel=0)           # i
    e(0, 12, 40, 15)                  # E
    e(0, 13, 15, 5)                   # k

    # lane 1: P2 step 63, right half; the step-0 read it updates is stale
    # (2,63) = {E, b}; (1,40) = {b, b2}; (2,10) = {b2}
    e(1, 3, 63, 0)
    e(1, 2, 40, 63)
    e(1, 2, 40, 10)

    # lane 1: the same at column 8, read at period 6, whose flip reaches
    # completing entry (5,8) in the bank shift and must leave it clean in P2
    # (4,63) = {E, b}; (3,40) = {b, b2}; (4,10) = {b2}
    e(1, 5, 63, 8)
    e(1, 4, 40, 63)
    e(1, 4, 40, 10)

    # lane 1: P1 step 63, left half, whose crossing pair has left
    # (8,63) = {E, f}; (7,30) = {E, d1}; (8,45) = {d1, d2}; (9,6) = {d2}
    # f = B(9)[63][3] cleared by (9,3) early in period 11
    e(1, 8, 30, 63)
    e(1, 8, 30, 45)
    e(1, 9, 45, 6)
    e(1, 9, 63, 3)

    # lane 1: P0 step 63, right half, read at period 18
    # (14,63) = {E', f'}; (15,3) = {E', k1}; (16,40) = {k1}
    # (15,30) = {f', f2'}; (16,8) = {f2'}
    e(1, 15, 63, 3)
    e(1, 16, 3, 40)
    e(1, 15, 63, 30)
    e(1, 16, 30, 8)

    # lane 1: P0 flip at the index of a P1 entry, read at period 14
    # i = B(11)[20][49] at rel 0 is the index of X = (11,49) and lies in
    # Y = (10,20). Y = {i, a1, a2, a3} and X = {i, e1, e2, e3} read clean
    # until P2 clears a1 to a3 after the P1 read of Y, and e1 early in
    # period 14. P0 then flips i from Y = {i} at step 20, which must disarm
    # X, so X = {e2, e3} fails at step 49 rather than flip i back. P2
    # clears e2 and e3 after that read.
    e(1, 11, 20, 49, rel=0)
    for column in (24, 33, 40):
        e(1, 11, 20, column)
    for column in (30, 52, 56):
        e(1, 12, 49, column)

    # lane 2: tied least reliable positions in pair 0
    # (0,10): errors at rows 12 (rel 0) and 40, correct row 50 at rel 0
    e(2, 0, 12, 10, rel=0)
    e(2, 0, 40, 10)
    case.reliability(2, 0, 50, 10, 0)
    # (0,50): errors at 64+9 (rel 0) and 64+33, correct 64+44 at rel 0
    e(2, 1, 50, 9, rel=0)
    e(2, 1, 50, 33)
    case.reliability(2, 1, 50, 44, 0)
    # (0,40): error at row 25 (rel 0) and 64+20, correct 64+11 at rel 0
    e(2, 0, 25, 40, rel=0)
    e(2, 1, 40, 20)
    case.reliability(2, 1, 40, 11, 0)

    # lane 2: P2 step 63, left half, read at period 9
    # (7,63) = {E}; (6,50) = {E, d1}; (7,30) = {d1, d2}; (8,5) = {d2}
    # The grant lands in (6,50) as P0 after the shift, which must read
    # clean at step 50 of period 10.
    e(2, 7, 50, 63)
    e(2, 7, 50, 30)
    e(2, 8, 30, 5)

    # lane 2: P1 step 63, right half, read at period 16
    # (13,63) = {E', f'}; (14,7) = {E', k1}; (15,9) = {k1}; (14,20) = {f'}
    e(2, 14, 63, 7)
    e(2, 15, 7, 9)
    e(2, 14, 63, 20)

    # lane 3: used flag, corrected least reliable bit of (3,33)
    # i = B(3)[11][33] at rel 0 is corrected by (2,11) in period 4, then
    # (3,33) = {e1, e2} must fail in period 5 rather than flip i back.
    e(3, 3, 11, 33, rel=0)
    e(3, 4, 33, 4)
    e(3, 4, 33, 16)

    # lane 3: flip at the stored index of completing entry (6,40) in the
    # step that row 40 of B(7) completes it, read at period 7, step 39
    # i = B(6)[39][40] at rel 0 is corrected by (5,39). Row 40 of B(7)
    # brings e1, e2 and a correct bit at rel 0, which ties and must not
    # replace the index, so (6,40) = {e1, e2} fails in period 8.
    e(3, 6, 39, 40, rel=0)
    e(3, 7, 40, 10)
    e(3, 7, 40, 50)
    case.reliability(3, 7, 40, 20, 0)

    # lane 3: double error exactly at the level in (0,61), read at period 2
    # Its left half is column 61 of B(0), whose crossing codewords lie in
    # pair -1 and are never decoded, so only the double-error step of
    # (0,61) corrects the two bits. It is armed only because its least
    # reliability, rel 3, is not above level 3.
    e(3, 0, 5, 61, rel=model.DEFAULT_LEVEL)
    e(3, 0, 30, 61)

    # lane 3: four-error square with tied minima in B(10), rows 20 and 21
    for row in (20, 21):
        for column in (5, 40):
            e(3, 10, row, column, rel=0)

    # lane 3: burst of double errors into B(16), read from period 17
    # Rows 0 to 23 of B(16) each hold two errors, the first at rel 0, in
    # columns 0 to 47, so every (15,r) takes the double-error step and
    # B(16) gets two flips a step against one row update every two steps.
    # The held rows come back in period 18 through decoder 1, while
    # decoder 0 corrects columns of B(16) into the same queue.
    for row in range(24):
        e(3, 16, row, (5 * row + 7) % 48, rel=0)
        e(3, 16, row, (5 * (row + 24) + 7) % 48)

    return case


def grant_of(trace, period, step):
    """Grant record of the decodes read at this period and step."""
    if step == ROWS - 1:
        period, step = period + 1, 0
    else:
        step += 1
    for record in trace:
        if record["period"] == period and record["word"] == step:
            return record
    return None


def read_of(record, decoder):
    if record is None:
        return None
    for read in record["reads"]:
        if read[0] == decoder:
            return read
    return None


def reads_of(trace, pair, codeword):
    """(read period, read step, decoder, syndrome, flips, grant record)."""
    found = []
    for record in trace:
        period, step = record["period"], record["word"] - 1
        if step < 0:
            period, step = period - 1, ROWS - 1
        for read in record["reads"]:
            if read[1:3] == (pair, codeword):
                found.append((period, step, read[0], read[3], read[4],
                              record))
    return found


def proposed_bits(read):
    if read is None or read[4] is None:
        return []
    return [model.bit_of(read[1], read[2], p) for p in read[4]]


def check_directed(case, result):
    """Report where each directed pattern fired; returns failures."""
    traces = result.traces
    found = []
    failures = []

    def expect(name, lane, period, step, condition, detail):
        found.append("%-36s %-3s lane %d period %2d step %2d  %s" % (
            name, "yes" if condition else "NO", lane, period, step, detail))
        if not condition:
            failures.append(name)

    def step63(name, lane, period, decoder, codeword, bit):
        r = grant_of(traces[lane], period, ROWS - 1)
        d = read_of(r, decoder)
        ok = (d is not None and d[1:3] == codeword and bit in proposed_bits(d)
              and decoder in r["admitted"] and bit in r["grants"])
        expect(name, lane, period, ROWS - 1, ok,
               "decoder %d read %s, grants %s"
               % (decoder, d[1:3] if d else None,
                  r["grants"] if r else None))
        return r

    # lane 0
    step63("P0 step 63 left half, row 0", 0, 4, 2, (0, 63), (0, 0, 63))
    first = result.words[0][1][63]
    sent = case.stream.sent[0, 63]
    expect("flip applied on the drain of row 0", 0, 5, 0,
           first == sent and result.stats.drain_flips > 0,
           "block 0 row 0 bit 63 out %d sent %d" % (first, sent))

    r = grant_of(traces[0], 10, 57)
    before = grant_of(traces[0], 10, 56)
    d0, d1 = read_of(r, 0), read_of(r, 1)
    shared = (8, 57, 57)
    ok = (before is not None and (7, 56, 57) in before["grants"]
          and r is not None and 1 in r["cancelled"] and 0 in r["admitted"]
          and d1[1:3] == (7, 57) and shared in proposed_bits(d1)
          and d0[1:3] == (8, 57) and shared in proposed_bits(d0)
          and r["grants"].count(shared) == 1)
    expect("stale cancel with collision", 0, 10, 57, ok,
           "X granted %s, cancelled %s, grants %s"
           % (before["grants"] if before else None,
              r["cancelled"] if r else None, r["grants"] if r else None))

    r = grant_of(traces[0], 17, 20)
    shared = (15, 20, 20)
    ok = (r is not None and shared in r["collided"]
          and {0, 1} <= set(r["admitted"]) and r["grants"].count(shared) == 1)
    expect("collision granted once", 0, 17, 20, ok,
           "collided %s, grants %s" % (r["collided"] if r else None,
                                       r["grants"] if r else None))

    before = grant_of(traces[0], 13, 40)
    r = grant_of(traces[0], 14, 40)
    d = read_of(r, 1)
    later = [read for read in reads_of(traces[0], 12, 15) if read[0] == 15]
    ok = (before is not None and 0 in before["cancelled"]
          and d is not None and d[1:3] == (11, 40)
          and d[4] == (ROWS + 50, ROWS + 15)
          and {(12, 40, 50), (12, 40, 15)} <= set(r["grants"])
          and len(later) == 1 and later[0][3] == 0)
    expect("P1 double step into a P2 entry", 0, 14, 40, ok,
           "P2 read cancelled %s, decoder 1 read %s flips %s, (12,15) P1"
           " read syndrome %s"
           % (before["cancelled"] if before else None,
              d[1:3] if d else None, d[4] if d else None,
              later[0][3] if later else None))

    # lane 1
    step63("P2 step 63 right half", 1, 4, 0, (2, 63), (3, 63, 0))
    r = grant_of(traces[1], 5, 0)
    d = read_of(r, 0)
    expect("step 0 read made stale by it", 1, 5, 0,
           r is not None and 0 in r["cancelled"] and d[1:3] == (3, 0),
           "decoder 0 read %s, cancelled %s"
           % (d[1:3] if d else None, r["cancelled"] if r else None))
    step63("P2 step 63 right half, column 8", 1, 6, 0, (4, 63), (5, 63, 8))
    later = [read for read in reads_of(traces[1], 5, 8) if read[0] == 7]
    expect("its completing entry in P2", 1, 7, 8,
           len(later) == 1 and later[0][3] == 0 and later[0][2] == 0,
           "(5,8) P2 read syndrome %s" % (later[0][3] if later else None))
    step63("P1 step 63 left half, pair left", 1, 11, 1, (8, 63),
           (8, 30, 63))
    step63("P0 step 63 right half", 1, 18, 2, (14, 63), (15, 63, 3))

    r = grant_of(traces[1], 14, 20)
    d = read_of(r, 2)
    x = {(read[0], read[1]): read for read in reads_of(traces[1], 11, 49)}
    p2, p1 = x.get((13, 49)), x.get((14, 49))
    ok = (d is not None and d[1:3] == (10, 20) and d[4] == (ROWS + 49,)
          and (11, 20, 49) in r["grants"] and p2 is not None and p2[3] == 0
          and p1 is not None and p1[3] != 0 and not model.odd(p1[3])
          and p1[4] is None)
    expect("P0 flip disarms a P1 entry", 1, 14, 20, ok,
           "Y flips %s, X syndromes %s"
           % (d[4] if d else None,
              [(k, v[3], v[4]) for k, v in sorted(x.items())]))

    # lane 2
    ties = []
    for codeword, flips in ((10, (12, 40)), (50, (73, 97)), (40, (25, 84))):
        doubles = [read for read in reads_of(traces[2], 0, codeword)
                   if read[4] and len(read[4]) == 2]
        hit = doubles[0] if doubles else None
        ties.append((codeword, hit[4] if hit else None))
        expect("tied minimum, lowest position", 2,
               hit[0] if hit else -1, hit[1] if hit else -1,
               hit is not None and hit[4] == flips,
               "(0,%d) flips %s" % (codeword, hit[4] if hit else None))

    step63("P2 step 63 left half", 2, 9, 0, (7, 63), (7, 50, 63))
    later = [read for read in reads_of(traces[2], 6, 50) if read[0] == 10]
    expect("its crossing update in shifted P0", 2, 10, 50,
           len(later) == 1 and later[0][3] == 0 and later[0][2] == 2,
           "(6,50) P0 read syndrome %s"
           % (later[0][3] if later else None))
    step63("P1 step 63 right half", 2, 16, 1, (13, 63), (14, 63, 7))

    # lane 3
    reads = [read for read in reads_of(traces[3], 3, 33) if read[0] == 5]
    expect("used flag keeps entry unarmed", 3, 5, 33,
           len(reads) == 1 and reads[0][3] != 0 and reads[0][4] is None,
           "(3,33) reads in period 5 %s" % [(x[3], x[4]) for x in reads])

    r = grant_of(traces[3], 7, 39)
    d = read_of(r, 0)
    later = [read for read in reads_of(traces[3], 6, 40) if read[0] == 8]
    ok = (d is not None and d[1:3] == (5, 39) and r is not None
          and 0 in r["admitted"] and (6, 39, 40) in r["grants"]
          and len(later) == 1 and later[0][3] != 0 and later[0][4] is None)
    expect("flip at completing index as row ends", 3, 7, 39, ok,
           "grants %s, (6,40) in period 8 %s"
           % (r["grants"] if r else None,
              [(x[3], x[4]) for x in later]))

    r = grant_of(traces[3], 2, 61)
    d = read_of(r, 0)
    ok = (d is not None and d[1:3] == (0, 61) and d[4] == (5, 30)
          and 0 in r["admitted"])
    expect("double error at the level", 3, 2, 61, ok,
           "(0,61) flips %s" % (d[4] if d else None,))

    for row in (20, 21):
        r = grant_of(traces[3], 11, row)
        d = read_of(r, 0)
        bits = {(10, row, 5), (10, row, 40)}
        ok = (d is not None and d[1:3] == (9, row) and r is not None
              and 0 in r["admitted"] and bits <= set(r["grants"]))
        expect("square, double step on row %d" % row, 3, 11, row, ok,
               "grants %s" % (r["grants"] if r else None))

    held = [rec for rec in traces[3] if rec["held"]]
    steps = ["%d:%d" % (rec["period"], rec["word"] - 1) for rec in held]
    expect("burst fills a queue, decodes held", 3,
           held[0]["period"] if held else -1,
           held[0]["word"] - 1 if held else -1,
           len(held) > 0 and result.stats.queue_max == model.FLIP_QUEUE_DEPTH,
           "held at %s, queue max %d" % (" ".join(steps[:12]),
                                         result.stats.queue_max))

    # a decode that fits the free entries alone, held after an earlier one
    shared = []
    for rec in held:
        for read in rec["reads"]:
            if read[0] not in rec["held"]:
                continue
            need = {}
            for bit in proposed_bits(read):
                need[bit[0]] = need.get(bit[0], 0) + 1
            alone = all(model.FLIP_QUEUE_DEPTH - rec["occupancy"].get(b, 0)
                        >= n for b, n in need.items())
            if alone and any(a < read[0] for a in rec["admitted"]):
                shared.append((rec["period"], rec["word"] - 1, read[0]))
    expect("held by room an earlier decode took", 3,
           shared[0][0] if shared else -1, shared[0][1] if shared else -1,
           len(shared) > 0,
           "period:step:decoder %s" % " ".join("%d:%d:%d" % x for x in shared))
    return found, failures


# -----------------------------------------------------------------------------
# Stress stream
# -----------------------------------------------------------------------------

# Errors that only P0 can correct, in the oldest window block late in the
# period. E(c) = B(j)[row][c] pairs with F(c) = B(j+1)[c][c+1] in (j, c),
# which fails in P2 and P1 since no entry is armed on a clean stream.
# (j+1, c+1) = {F(c)} clears F(c) in P2 just after the P1 read of (j, c),
# so (j, c) = {E(c)} in P0. Two E per row keep (j-1, row) failing until
# its pair leaves. Odd columns leave the F columns of the next block free,
# and the read at step 61 queues E(61) as step 63 begins with no write due,
# where no row update may start, so it is applied on the drain. Every
# column from 28 fills the queue of the oldest block before the drain.
ODD_COLUMNS = list(range(39, 63, 2))


def late_errors(hard, block, columns):
    """Late P0 corrections into block; hard holds a lane's rows."""
    base = ROWS * block
    half = len(columns) // 2
    for k, column in enumerate(columns):
        hard[base + k % half, column] ^= 1
        hard[base + ROWS + column, column + 1] ^= 1


# A read of step 63 in P0 that meets the full queue of its block, now
# draining, at step 0. E(62) and E(63) share row 20 of B(j). F(63) =
# B(j+1)[63][20] leaves (j+1, 20) with Z = B(j+1)[25][20] until P1 clears
# Z from (j, 25) = {Z, W}, once P2 has cleared W = B(j+1)[25][10] with
# (j+1, 10). (j+1, 20) then clears F(63) in P1, one period after (j, 63)
# was read in P1.
def last_step_errors(hard, block):
    base = ROWS * block
    for column in (62, 63):
        hard[base + 20, column] ^= 1
    for row, column in ((62, 63), (63, 20), (25, 20), (25, 10)):
        hard[base + ROWS + row, column] ^= 1


# A P2 entry disarmed by its own double step that reads an even syndrome
# again in P1. (0, 48) = {i, e, a, b} in row 48 of B(1), with i at column
# 6 and reliability 0, takes the double step on i and k = B(1)[48][54] in
# P2. P2 then clears a and b (columns 8 and 12) in the next period before
# the P1 read of (0, 48) = {e, k}, and e and k (columns 50 and 54) after it.
DISARMED_COLUMNS = (6, 50, 8, 12)


def disarmed_errors(hard, rel):
    row = ROWS + 48
    for column in DISARMED_COLUMNS:
        hard[row, column] ^= 1
    rel[row, DISARMED_COLUMNS[0]] = 0


def build_stress(rng):
    """Late P0 corrections in the first blocks, then high noise."""
    words = ROWS * STRESS_PERIODS + model.DEINT_DELAY + 1
    stream = Stream(words)
    blocks = STRESS_PERIODS + 2
    for n in range(0, words, ROWS):
        stream.start[n] = 1
    sigma = sigma_for(STRESS_BER)
    burst = sigma_for(STRESS_BURST_BER)
    for lane in range(LANES):
        rows = encode_stream(blocks, rng)
        hard = rows.copy()
        rel = np.full(rows.shape, 7, dtype=np.uint8)
        for block in STRESS_ODD_BLOCKS:
            late_errors(hard, block, ODD_COLUMNS)
        disarmed_errors(hard, rel)
        late_errors(hard, STRESS_FULL_BLOCK,
                    list(range(STRESS_FULL_FIRST, 62)))
        last_step_errors(hard, STRESS_FULL_BLOCK)
        first = ROWS * STRESS_NOISE_BLOCK
        noise = np.full(len(rows), sigma)
        start = first + ROWS * (2 + lane % 2) + 16 * lane
        noise[start:start + STRESS_BURST_ROWS] = burst
        y = 1.0 - 2.0 * rows[first:] + noise[first:, None] * \
            rng.standard_normal(rows[first:].shape)
        hard[first:] = (y < 0).astype(np.uint8)
        rel[first:] = np.minimum(
            7, np.floor(np.abs(y) / RELIABILITY_STEP)).astype(np.uint8)
        stream.place(lane, rows, 0, hard, rel)
    return stream


def check_stress(result):
    """Rare rules of the stress case, per lane; returns lines, failures."""
    lines = []
    failures = []
    names = (("p0_doubles", "P0 double steps"),
             ("multiple_pushes", "grants into one queue at once"),
             ("held", "held decodes"),
             ("cancelled", "cancelled decodes"),
             ("oldest_skips", "oldest block at step 63 with a queue"),
             ("drain_flips", "flips applied on the drain"))
    for lane, stats in enumerate(result.lane_stats):
        values = stats.as_dict()
        blocks = sorted({b % 6 for b in result.oldest_blocks[lane]})
        last = [record["period"] for record in result.traces[lane]
                if record["word"] == 0 and DECODERS - 1 in record["held"]]
        lines.append("lane %d    %s, queue max %d, step-63 rule in SRAMs %s,"
                     " P0 reads of step 63 held at the drain queue in"
                     " periods %s"
                     % (lane, ", ".join("%s %d" % (text, values[key])
                                        for key, text in names),
                        stats.queue_max, blocks, last))
        if not last:
            failures.append("lane %d P0 read of step 63 held" % lane)
        reads = [(read[3], read[4]) for read in reads_of(result.traces[lane],
                                                         0, 48)]
        lines.append("lane %d    (0,48) read in P2 and P1 with syndrome and"
                     " flips %s" % (lane, reads[:2]))
        if len(reads) < 2 or reads[0][1] is None or len(reads[0][1]) != 2 \
                or reads[1][0] == 0 or model.odd(reads[1][0]) \
                or reads[1][1] is not None:
            failures.append("lane %d disarmed entry" % lane)
        for key, text in names:
            if values[key] == 0:
                failures.append("lane %d %s" % (lane, text))
        if stats.queue_max < model.FLIP_QUEUE_DEPTH:
            failures.append("lane %d full queue" % lane)
        if len(blocks) < 6:
            failures.append("lane %d step-63 rule in every SRAM" % lane)
    return lines, failures


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

COUNTER_NAMES = ("CNT_CORRECTED", "CNT_UNCORR", "CNT_CANCELLED", "CNT_HELD",
                 "CNT_RESTARTS", "CNT_BLOCKS")
WORKLOAD_BER = 3.5e-3
WORKLOAD_SEED = 1001
WORKLOAD_WORDS = 64 * 24 + 99
MODERATE_BER = 1.0e-3
LEVELS_BER = 4.0e-3
STRESS_BER = 1.2e-2
STRESS_BURST_BER = 3.0e-2
STRESS_BURST_ROWS = 24
STRESS_PERIODS = 24
STRESS_ODD_BLOCKS = range(1, 7)
STRESS_FULL_BLOCK = 9
STRESS_FULL_FIRST = 28
STRESS_NOISE_BLOCK = 12


def residual(stream, result, first):
    """Output bits that differ from the transmitted bits, and in block 0."""
    errors = 0
    first_block = 0
    for k, (_, bits) in enumerate(result.words):
        source, block = result.sources[k]
        row = first + source
        sent = np.concatenate([
            stream.sent[row + model.LANE_SKEW * lane,
                        ROWS * lane:ROWS * (lane + 1)]
            for lane in range(LANES)])
        count = int(np.count_nonzero(sent != bits))
        errors += count
        if block == 0:
            first_block += count
    return errors, first_block


def write_case(name, stream, runs, purpose, check=None):
    """runs lists (suffix, first word, settings)."""
    folder = os.path.join(CASES, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "input.hex"), "w") as handle:
        handle.write("\n".join(stream.lines()) + "\n")
    words = stream.model_words()
    pre = int(np.count_nonzero(stream.hard != stream.sent))
    info = ["# generated by model/gen_cases.py",
            "case      %s" % name,
            "purpose   %s" % purpose,
            "words     %d" % stream.words,
            "pre-FEC   %d bit errors in %d positions" % (pre, stream.hard.size)]
    outcomes = {}
    for suffix, first, settings in runs:
        settings = dict({"decoders": DECODERS}, **settings)
        result = model.run(words, first=first, trace=check is not None,
                           **settings)
        outcomes[suffix] = result
        with open(os.path.join(folder, "expect_%s.hex" % suffix), "w") as f:
            f.write("".join(model.output_line(s, bits) + "\n"
                            for s, bits in result.words))
        with open(os.path.join(folder, "counters_%s.hex" % suffix), "w") as f:
            f.write("".join("%08x\n" % v for v in result.counters))
        errors, first_block = residual(stream, result, first)
        stats = result.stats
        info.append(
            "run       expect_%s.hex: K %d, level %d, enable %d, DECODERS %d,"
            " %d output words" % (
                suffix, first, settings.get("level", model.DEFAULT_LEVEL),
                int(settings.get("enable", True)),
                settings["decoders"], len(result.words)))
        info.append(
            "          counters %s" % " ".join(
                "%s=%d" % (n, v) for n, v in zip(COUNTER_NAMES,
                                                 result.counters)))
        info.append(
            "          residual %d bits (%d in the first block), queue max %d,"
            " collisions %d, step-63 grants %d, drain flips %d, double steps"
            " %d, tied minima %d" % (
                errors, first_block, stats.queue_max, stats.collisions,
                stats.step63_grants, stats.drain_flips, stats.double_steps,
                stats.tied_minima))
        print("%-10s %-12s words %5d  %s  residual %d" % (
            name, suffix, len(result.words),
            " ".join("%d" % v for v in result.counters), errors))
    if check is not None:
        info.extend(check(outcomes))
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("\n".join(info) + "\n")
    return outcomes


def case_workload():
    rng = np.random.default_rng(WORKLOAD_SEED)
    stream = noisy_stream(WORKLOAD_WORDS, sigma_for(WORKLOAD_BER), rng)
    write_case("workload", stream, [("0", 0, {})],
               "sustained run near the threshold, pre-FEC BER %.1e"
               % WORKLOAD_BER)


def case_directed():
    rng = np.random.default_rng(1002)
    case = build_directed(64 * 24 + 99, rng)

    def check(outcomes):
        found, failures = check_directed(case, outcomes["0"])
        for line in found:
            print("  " + line)
        if failures:
            raise SystemExit("directed patterns not triggered: %s"
                             % ", ".join(failures))
        return (["patterns  lane, period and step of the read; its grant"
                 " is one step later"]
                + ["pattern   " + line for line in found])

    write_case("directed", case.stream, [("0", 0, {})],
               "directed patterns: step-63 decodes of each pair, row 0 of the"
               " draining block, stale cancel with collision, plain collision,"
               " full flip queue, tied minima, used flag, flip at a completing"
               " index as its row arrives, double error at the level, P0 flip"
               " at the index of a P1 entry, four-error square, P1 double step"
               " into a P2 entry, P2 step-63 flip into a completing entry",
               check)


def case_reset():
    rng = np.random.default_rng(1003)
    stream = noisy_stream(64 * 24 + 99, sigma_for(MODERATE_BER), rng)
    runs = [("%d" % k, k, {}) for k in (0, 512, 576, 640, 704)]
    write_case("reset", stream, runs,
               "decoding from each K after a core reset, pre-FEC BER %.1e"
               % MODERATE_BER)


def case_misplaced():
    rng = np.random.default_rng(1004)
    misplaced = 530
    words = misplaced + 64 * 16 + 99
    stream = noisy_stream(words, sigma_for(MODERATE_BER), rng,
                          starts=(0, misplaced))
    write_case("misplaced", stream, [("0", 0, {})],
               "in_start at word %d (step %d of a period), cadence from there"
               % (misplaced, misplaced % ROWS))


def case_levels():
    rng = np.random.default_rng(1005)
    stream = noisy_stream(64 * 9 + 99, sigma_for(LEVELS_BER), rng)
    outcomes = write_case(
        "levels", stream,
        [("0_level0", 0, {"level": 0}), ("0_disabled", 0, {"enable": False})],
        "settings act: level 0, and decoding disabled")
    default = model.run(stream.model_words(), decoders=DECODERS)
    differ = sum(1 for a, b in zip(default.words, outcomes["0_level0"].words)
                 if np.any(a[1] != b[1]))
    with open(os.path.join(CASES, "levels", "info.txt"), "a") as handle:
        handle.write("default   level 3 would give counters %s and %d output"
                     " words that differ from level 0\n"
                     % (" ".join("%d" % v for v in default.counters), differ))
    print("levels     level 3 differs from level 0 in %d words" % differ)
    if differ == 0:
        raise SystemExit("level 0 and level 3 give the same output")


def case_stress():
    rng = np.random.default_rng(1006)
    stream = build_stress(rng)

    def check(outcomes):
        lines, failures = check_stress(outcomes["0"])
        for line in lines:
            print("  " + line)
        if failures:
            raise SystemExit("stress rules not reached: %s"
                             % ", ".join(failures))
        return lines

    write_case("stress", stream, [("0", 0, {})],
               "late P0 corrections in blocks %d to %d and %d, then pre-FEC"
               " BER %.1e from block %d with a burst of %d rows at %.1e per"
               " lane" % (STRESS_ODD_BLOCKS[0], STRESS_ODD_BLOCKS[-1],
                          STRESS_FULL_BLOCK, STRESS_BER, STRESS_NOISE_BLOCK,
                          STRESS_BURST_ROWS, STRESS_BURST_BER),
               check)


CASE_BUILDERS = {
    "workload": case_workload,
    "directed": case_directed,
    "reset": case_reset,
    "misplaced": case_misplaced,
    "levels": case_levels,
    "stress": case_stress,
}


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Write tests/cases.")
    parser.add_argument("cases", nargs="*", default=list(CASE_BUILDERS))
    parser.add_argument("--out", default=CASES,
                        help="folder of the case folders")
    parser.add_argument("--decoders", type=int, default=DECODERS)
    args = parser.parse_args()
    CASES = os.path.abspath(args.out)
    DECODERS = args.decoders
    skipped = []
    for name in args.cases:
        # the directed errors are placed for the steps of three decoders
        if name in ("directed", "stress") and DECODERS != 3:
            skipped.append(name)
            continue
        CASE_BUILDERS[name]()
    if skipped:
        raise SystemExit("%s not written: their patterns are laid out"
                         " for DECODERS 3" % " and ".join(skipped))
