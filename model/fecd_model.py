# =============================================================================
# fecd_model.py : word-level reference model of the decoder
# =============================================================================

import numpy as np

ROWS = 64
LANES = 4
LANE_SKEW = 32
DEINT_DELAY = 98
FLIP_QUEUE_DEPTH = 8
DEFAULT_LEVEL = 3
DECODERS = 3


# -----------------------------------------------------------------------------
# Parity-check columns
# -----------------------------------------------------------------------------

def _columns():
    odd = [v for v in range(256) if bin(v).count("1") in (3, 5, 7)]
    return odd[:120] + [1 << k for k in range(8)]


H = _columns()
POS = {value: p for p, value in enumerate(H)}
H_LEFT = np.array(H[:64], dtype=np.uint8)
H_RIGHT = np.array(H[64:], dtype=np.uint8)


def h(p):
    return H[p]


def pos(s):
    return POS[s]


def odd(value):
    return bin(value).count("1") & 1


def propose(syndrome, index, armed):
    """Flip positions proposed for one entry, or None."""
    if syndrome == 0:
        return None
    if odd(syndrome):
        return (POS[syndrome],)
    if armed:
        return (index, POS[syndrome ^ H[index]])
    return None


def bit_of(pair, codeword, position):
    """Block, row and column of a codeword position."""
    if position < ROWS:
        return (pair, position, codeword)
    return (pair + 1, codeword, position - ROWS)


def codewords_of(bit):
    """The two codewords of a bit, with the bit's position in each."""
    block, row, column = bit
    return ((block - 1, row, ROWS + column), (block, column, row))


# -----------------------------------------------------------------------------
# Decode schedule
# -----------------------------------------------------------------------------

# Each decoder: (pair role, decoders on that pair, this decoder's slot).
# Roles are 2 for P2, 1 for P1 and 0 for P0, so the pair is t-4+role.
SCHEDULES = {
    3: [(2, 1, 0), (1, 1, 0), (0, 1, 0)],
    4: [(2, 2, 0), (2, 2, 1), (1, 1, 0), (0, 1, 0)],
    5: [(2, 2, 0), (2, 2, 1), (1, 2, 0), (1, 2, 1), (0, 1, 0)],
    6: [(2, 2, 0), (2, 2, 1), (1, 2, 0), (1, 2, 1), (0, 2, 0), (0, 2, 1)],
}


def scheduled_codeword(share, slot, step):
    if share == 1:
        return step
    return (2 * step + slot) % ROWS


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

class Block:
    def __init__(self):
        self.hard = np.zeros((ROWS, ROWS), dtype=np.uint8)
        self.rel = np.zeros((ROWS, ROWS), dtype=np.uint8)
        self.loaded = False
        self.queue = []
        self.slots = []
        self.pushes = 0
        self.write_due = False
        self.origin = 0


class Decode:
    __slots__ = ("decoder", "pair", "codeword", "role", "syndrome", "flips",
                 "double", "step")

    def __init__(self, decoder, pair, codeword, role, syndrome, flips,
                 double, step):
        self.decoder = decoder
        self.pair = pair
        self.codeword = codeword
        self.role = role
        self.syndrome = syndrome
        self.flips = flips
        self.double = double
        self.step = step


class Stats:
    FIELDS = ("queue_max", "cancelled", "collisions", "cancel_collisions",
              "held", "step63_grants", "drain_flips", "drain_duplicates",
              "double_steps", "tied_minima", "granted", "uncorrected",
              "restarts", "blocks", "oldest_skips", "p0_doubles",
              "multiple_pushes")

    def __init__(self):
        for name in self.FIELDS:
            setattr(self, name, 0)

    def add(self, other):
        for name in self.FIELDS:
            if name == "queue_max":
                self.queue_max = max(self.queue_max, other.queue_max)
            else:
                setattr(self, name, getattr(self, name) + getattr(other, name))

    def as_dict(self):
        return {name: getattr(self, name) for name in self.FIELDS}


class Slice:
    """One slice, stepped once per valid row."""

    def __init__(self, decoders=DECODERS, depth=FLIP_QUEUE_DEPTH,
                 level=DEFAULT_LEVEL, enable=True, trace=None):
        self.schedule = SCHEDULES[decoders]
        self.depth = depth
        self.level = level
        self.enable = enable
        self.trace = trace
        self.stats = Stats()
        self.oldest_blocks = []
        self.drain_entries = set()
        self.full_blocks = set()
        self.started = False
        self.step_count = 0
        self._clear()

    def _clear(self):
        self.period = 0
        self.word = 0
        self.blocks = {}
        self.window = {}
        self.completing = None
        self.pending = []
        self.written = set()
        self.drain = None
        self.counts = [0, 0, 0, 0]
        self.step_counts = [0, 0, 0, 0]
        self._new_accumulators()

    # Window entries are [syndrome, index, armed] and completing entries
    # [syndrome, index, reliability, used], one list per codeword.

    def _new_accumulators(self):
        self.acc_syndrome = np.zeros(ROWS, dtype=np.uint8)
        self.acc_rel = np.zeros(ROWS, dtype=np.uint8)
        self.acc_index = np.zeros(ROWS, dtype=np.int64)

    def loaded(self, block):
        entry = self.blocks.get(block)
        return entry is not None and entry.loaded

    def pair_valid(self, pair):
        return self.loaded(pair) and self.loaded(pair + 1)

    # -------------------------------------------------------------------------
    # One slice step
    # -------------------------------------------------------------------------

    def step(self, hard, rel, start):
        """Returns (output, event, restart).

        output is None or (start, 64 hard bits, slice step of the row,
        block number since the start);
        event is None or the four period counts presented with ev_valid."""
        global_step = self.step_count
        self.step_count += 1

        if not self.started:
            if not start:
                return None, None, False
            self.started = True
            self._clear()
            return self._run(hard, rel, global_step, restart=False)

        if self.word == ROWS - 1:
            self._shift()
            self.period += 1
            self.word = 0
        else:
            self.word += 1

        if start and self.word != 0:
            return self._run(hard, rel, global_step, restart=True)
        return self._run(hard, rel, global_step, restart=False)

    def _run(self, hard, rel, global_step, restart):
        output = None

        # drain output of the row read at the previous step
        if self.drain is not None:
            block, row, valid = self.drain
            self.drain = None
            if valid:
                data = self.blocks[block].hard[row].copy()
                seen = set()
                queue = self.blocks[block].queue
                for (flip_row, flip_column), slot in zip(
                        queue, self.blocks[block].slots):
                    if flip_row == row:
                        self.drain_entries.add((slot, flip_column))
                        data[flip_column] ^= 1
                        self.stats.drain_flips += 1
                        if flip_column in seen:
                            self.stats.drain_duplicates += 1
                        seen.add(flip_column)
                origin = self.blocks[block].origin + row
                output = (1 if row == 0 else 0, data, origin, block)

        # misplaced start
        # The restart step drops the row read before it, with everything else
        # of the old period.
        if restart:
            output = None
            self._clear()
            self.stats.restarts += 1

        # The counts of a grant step reach the period count one step later,
        # with the registered grants, so ev_valid at step 63 carries the grant
        # steps from step 63 of the last period to step 62 of this one.
        for k in range(4):
            self.counts[k] += self.step_counts[k]
        self.step_counts = [0, 0, 0, 0]

        t = self.period
        w = self.word

        # grant step for the decodes read at the previous step
        grants, written = self._grant(t, w)

        # row update pops
        for role in range(4):
            block = self.blocks.get(t - 1 - role)
            if block is None:
                continue
            if block.write_due:
                block.write_due = False
                continue
            if not block.queue:
                continue
            if role == 3 and w == ROWS - 1:
                self.stats.oldest_skips += 1
                self.oldest_blocks.append(t - 1 - role)
                continue
            flip_row, flip_column = block.queue.pop(0)
            block.slots.pop(0)
            block.hard[flip_row, flip_column] ^= 1
            block.write_due = True

        # drain read
        draining = self.blocks.get(t - 5)
        if draining is not None:
            self.drain = (t - 5, w, draining.loaded)

        # decoder reads from the state at the start of the step
        reads = []
        for decoder, (role, share, slot) in enumerate(self.schedule):
            pair = t - 4 + role
            if not self.pair_valid(pair):
                continue
            codeword = scheduled_codeword(share, slot, w)
            syndrome, index, armed = self.window[pair][codeword]
            flips = propose(syndrome, index, armed) if self.enable else None
            double = flips is not None and len(flips) == 2
            reads.append(Decode(decoder, pair, codeword, role, syndrome,
                                flips, double, global_step))

        # state writes of the grants
        for bit in grants:
            block, row, column = bit
            self.blocks[block].queue.append((row, column))
            self.blocks[block].slots.append(
                self.blocks[block].pushes % self.depth)
            self.blocks[block].pushes += 1
            for pair, codeword, position in codewords_of(bit):
                if pair in self.window:
                    entry = self.window[pair][codeword]
                    entry[0] ^= H[position]
                    if entry[1] == position:
                        entry[2] = False
                elif pair == t - 1 and self.completing is not None:
                    entry = self.completing[codeword]
                    entry[0] ^= H[position]
                    if entry[1] == position:
                        entry[3] = True
        for block in self.blocks.values():
            self.stats.queue_max = max(self.stats.queue_max, len(block.queue))
        self.written = written
        self.pending = reads

        # load unit
        self._load(hard, rel, t, w)

        # queue of the block drained in the last period
        if w == 0:
            self.blocks.pop(t - 6, None)

        event = None
        if w == ROWS - 1:
            event = tuple(self.counts)
            self.counts = [0, 0, 0, 0]
        return output, event, restart

    # -------------------------------------------------------------------------
    # Collision arbiter
    # -------------------------------------------------------------------------

    def _grant(self, t, w):
        reads = self.pending
        self.pending = []
        written_before = self.written
        if not reads:
            return [], set()

        occupancy = {}
        for block_id, block in self.blocks.items():
            occupancy[block_id] = len(block.queue)

        # stale decodes first
        survivors = []
        cancelled = []
        for decode in reads:
            if decode.flips is None:
                continue
            if (decode.pair, decode.codeword) in written_before:
                cancelled.append(decode)
            else:
                survivors.append(decode)

        bits_of = {}
        for decode in reads:
            if decode.flips is not None:
                bits_of[decode.decoder] = [
                    bit_of(decode.pair, decode.codeword, p)
                    for p in decode.flips]

        # collisions among survivors
        proposers = {}
        for decode in survivors:
            for bit in bits_of[decode.decoder]:
                proposers.setdefault(bit, []).append(decode.decoder)
        collided = {bit for bit, who in proposers.items() if len(who) > 1}
        self.stats.collisions += len(collided)
        if cancelled:
            live_bits = set(proposers)
            for decode in cancelled:
                for bit in bits_of[decode.decoder]:
                    if bit in live_bits:
                        self.stats.cancel_collisions += 1

        # queue room in decoder order
        free = {b: self.depth - n for b, n in occupancy.items()}
        taken = set()
        admitted = []
        held = []
        for decode in survivors:
            need = {}
            for bit in bits_of[decode.decoder]:
                if bit in taken:
                    continue
                need[bit[0]] = need.get(bit[0], 0) + 1
            if all(free.get(b, 0) >= n for b, n in need.items()):
                for b, n in need.items():
                    free[b] -= n
                for bit in bits_of[decode.decoder]:
                    taken.add(bit)
                admitted.append(decode)
            else:
                held.append(decode)
                self.full_blocks.update(b for b, n in need.items()
                                        if free.get(b, 0) < n)

        grants = []
        for decode in admitted:
            for bit in bits_of[decode.decoder]:
                if bit not in grants:
                    grants.append(bit)

        written = set()
        for bit in grants:
            for pair, codeword, _ in codewords_of(bit):
                written.add((pair, codeword))

        admitted_set = {d.decoder for d in admitted}
        uncorrected = 0
        for decode in reads:
            if decode.role == 0 and decode.syndrome != 0 \
                    and decode.decoder not in admitted_set:
                uncorrected += 1

        self.step_counts = [len(grants), uncorrected, len(cancelled),
                            len(held)]
        self.stats.granted += len(grants)
        self.stats.uncorrected += uncorrected
        self.stats.cancelled += len(cancelled)
        self.stats.held += len(held)
        self.stats.double_steps += sum(1 for d in admitted if d.double)
        self.stats.p0_doubles += sum(1 for d in admitted
                                     if d.double and d.role == 0)
        pushes = {}
        for bit in grants:
            pushes[bit[0]] = pushes.get(bit[0], 0) + 1
        self.stats.multiple_pushes += sum(1 for n in pushes.values() if n > 1)
        if w == 0:
            self.stats.step63_grants += len(grants)

        if self.trace is not None:
            self.trace.append({
                "step": reads[0].step + 1, "period": t, "word": w,
                "reads": [(d.decoder, d.pair, d.codeword, d.syndrome,
                           d.flips) for d in reads],
                "cancelled": [d.decoder for d in cancelled],
                "held": [d.decoder for d in held],
                "admitted": [d.decoder for d in admitted],
                "collided": sorted(collided),
                "grants": list(grants),
                "uncorrected": uncorrected,
                "occupancy": occupancy,
            })
        return grants, written

    # -------------------------------------------------------------------------
    # Load unit
    # -------------------------------------------------------------------------

    def _load(self, hard, rel, t, w):
        if w == 0:
            block = Block()
            block.loaded = True
            block.origin = self.step_count - 1
            self.blocks[t] = block
            self._new_accumulators()
        block = self.blocks[t]
        block.hard[w] = hard
        block.rel[w] = rel

        # column accumulators
        if w == 0:
            self.acc_syndrome = np.where(hard != 0, H[0], 0).astype(np.uint8)
            self.acc_rel = rel.astype(np.uint8).copy()
            self.acc_index = np.zeros(ROWS, dtype=np.int64)
        else:
            self.acc_syndrome ^= np.where(hard != 0, H[w], 0).astype(np.uint8)
            lower = rel < self.acc_rel
            self.acc_rel[lower] = rel[lower]
            self.acc_index[lower] = w

        # completing entry w
        if self.completing is not None:
            entry = self.completing[w]
            entry[0] ^= int(np.bitwise_xor.reduce(H_RIGHT[hard != 0])) \
                if hard.any() else 0
            column = int(np.argmin(rel))
            least = int(rel[column])
            if least < entry[2]:
                entry[1] = ROWS + column
                entry[2] = least
                entry[3] = False

    # -------------------------------------------------------------------------
    # Bank shift at the end of step 63
    # -------------------------------------------------------------------------

    def _shift(self):
        t = self.period
        self.window.pop(t - 4, None)
        if self.completing is not None:
            bank = []
            for syndrome, index, least, used in self.completing:
                armed = (not used) and least <= self.level
                bank.append([syndrome, index, armed])
            self.window[t - 1] = bank
            self._count_ties(t - 1)
        self.completing = [
            [int(self.acc_syndrome[c]), int(self.acc_index[c]),
             int(self.acc_rel[c]), False] for c in range(ROWS)]

    def _count_ties(self, pair):
        # only ties at or below the level, where the tie rule picks a flip
        if not self.pair_valid(pair):
            return
        left = self.blocks[pair].rel
        right = self.blocks[pair + 1].rel
        for c in range(ROWS):
            values = np.concatenate((left[:, c], right[c, :]))
            least = values.min()
            if least <= self.level and np.count_nonzero(values == least) > 1:
                self.stats.tied_minima += 1


# -----------------------------------------------------------------------------
# Block level: de-interleaver, four slices, counters
# -----------------------------------------------------------------------------

def split_word(word):
    """Hex line of an input word to (start, hard[256], rel[256])."""
    start = int(word[0], 16)
    digits = word[1:]
    nibbles = np.array([int(d, 16) for d in reversed(digits)], dtype=np.uint8)
    return start, nibbles & 1, nibbles >> 1


class Result:
    def __init__(self):
        self.words = []
        self.sources = []
        self.produced_by = []
        self.counters = [0] * 6
        self.stats = Stats()
        self.lane_stats = []
        self.oldest_blocks = []
        self.drain_entries = []
        self.full_blocks = []
        self.traces = []


def run(words, decoders=DECODERS, depth=FLIP_QUEUE_DEPTH,
        level=DEFAULT_LEVEL, enable=True, first=0, trace=False):
    """Decode a list of accepted input words.

    words holds (start, hard[256], rel[256]) per word; decoding starts at
    word index first, which must carry in_start. Returns a Result with the
    output words as (start, bits[256]), the input word that produces each
    of them, and the six counters."""
    traces = [[] for _ in range(LANES)] if trace else [None] * LANES
    slices = [Slice(decoders, depth, level, enable, traces[lane])
              for lane in range(LANES)]
    result = Result()
    result.traces = traces
    counters = result.counters
    steps = len(words) - first - DEINT_DELAY
    for s in range(max(steps, 0)):
        start = words[first + s][0]
        outputs = []
        events = []
        restarts = []
        for lane in range(LANES):
            _, hard, rel = words[first + s + LANE_SKEW * lane]
            span = slice(ROWS * lane, ROWS * (lane + 1))
            output, event, restart = slices[lane].step(
                hard[span], rel[span], start)
            outputs.append(output)
            events.append(event)
            restarts.append(restart)

        if outputs[0] is not None:
            bits = np.concatenate([o[1] for o in outputs])
            result.words.append((outputs[0][0], bits))
            result.sources.append(outputs[0][2:])
            result.produced_by.append(first + DEINT_DELAY + s)
            counters[5] += outputs[0][0]
        if events[0] is not None:
            for k in range(4):
                counters[k] += sum(e[k] for e in events)
        if restarts[0]:
            counters[4] += 1

    for lane in range(LANES):
        result.stats.add(slices[lane].stats)
        result.lane_stats.append(slices[lane].stats)
        result.oldest_blocks.append(slices[lane].oldest_blocks)
        result.drain_entries.append(slices[lane].drain_entries)
        result.full_blocks.append(slices[lane].full_blocks)
    result.stats.blocks = counters[5]
    result.counters = [c & 0xFFFFFFFF for c in counters]
    return result


# -----------------------------------------------------------------------------
# File formats
# -----------------------------------------------------------------------------

def word_line(start, hard, rel):
    nibbles = (np.asarray(rel, dtype=np.uint8) << 1) | np.asarray(hard, dtype=np.uint8)
    return "%d" % start + "".join("%x" % v for v in nibbles[::-1])


def output_line(start, bits):
    value = 0
    for k in range(len(bits) - 1, -1, -1):
        value = (value << 1) | int(bits[k])
    return "%d%064x" % (start, value)


def read_words(path):
    with open(path) as handle:
        return [split_word(line.strip()) for line in handle if line.strip()]


if __name__ == "__main__":
    import argparse
    parser = argparse.ArgumentParser(description="Decode an input.hex file.")
    parser.add_argument("input")
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--level", type=int, default=DEFAULT_LEVEL)
    parser.add_argument("--disable", action="store_true")
    parser.add_argument("--decoders", type=int, default=DECODERS)
    parser.add_argument("--depth", type=int, default=FLIP_QUEUE_DEPTH)
    args = parser.parse_args()
    outcome = run(read_words(args.input), args.decoders, args.depth,
                  args.level, not args.disable, args.first)
    for start, bits in outcome.words:
        print(output_line(start, bits))
    for name, value in zip(("CNT_CORRECTED", "CNT_UNCORR", "CNT_CANCELLED",
                            "CNT_HELD", "CNT_RESTARTS", "CNT_BLOCKS"),
                           outcome.counters):
        print("%-14s %d" % (name, value))
    for name, value in outcome.stats.as_dict().items():
        print("%-18s %d" % (name, value))
