#!/usr/bin/env python3
# =============================================================================
# test_model.py : self-checks of the reference model
# =============================================================================

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, sys.argv[1] if len(sys.argv) > 1 else HERE)
import fecd_model as model  # noqa: E402
sys.path.insert(1, HERE)
import gen_cases  # noqa: E402

ROWS = model.ROWS
WORDS = 64 * 10 + 99


def decode(stream, **settings):
    return model.run(stream.model_words(), **settings)


def output_errors(stream, result):
    errors = 0
    for k, (_, bits) in enumerate(result.words):
        sent = np.concatenate([
            stream.sent[k + model.LANE_SKEW * lane,
                        ROWS * lane:ROWS * (lane + 1)]
            for lane in range(model.LANES)])
        errors += int(np.count_nonzero(sent != bits))
    return errors


# -----------------------------------------------------------------------------
# Parity-check columns
# -----------------------------------------------------------------------------

def test_columns():
    assert [model.h(p) for p in range(5)] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert model.h(119) == 0xFE
    assert [model.h(120 + k) for k in range(8)] == [1 << k for k in range(8)]
    weights = {bin(model.h(p)).count("1") for p in range(120)}
    assert weights == {3, 5, 7}
    assert sorted(model.h(p) for p in range(120)) == \
        [model.h(p) for p in range(120)]
    assert len({model.h(p) for p in range(128)}) == 128


def test_positions():
    for p in range(128):
        assert model.pos(model.h(p)) == p


# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

def test_clean_stream():
    rng = np.random.default_rng(11)
    stream = gen_cases.noisy_stream(WORDS, 0.0, rng)
    result = decode(stream)
    assert len(result.words) == 5 * ROWS
    assert output_errors(stream, result) == 0
    assert result.counters == [0, 0, 0, 0, 0, 5]
    assert result.stats.granted == 0


def test_single_errors():
    # even blocks only, distinct rows and columns: one error per codeword
    rng = np.random.default_rng(12)
    case = gen_cases.Directed(WORDS, rng)
    count = 0
    for lane in range(model.LANES):
        for block in (0, 2, 4):
            order = rng.permutation(ROWS)
            for row in range(0, ROWS, 3):
                case.error(lane, block, row, int(order[row]),
                           rel=int(rng.integers(0, 8)))
                count += 1
    result = decode(case.stream)
    assert output_errors(case.stream, result) == 0
    assert result.counters[0] == count
    assert result.counters[1] == 0


def test_double_error_armed():
    # (1,5) holds B(2)[5][10] at reliability 0 and B(2)[5][20]
    rng = np.random.default_rng(13)
    case = gen_cases.Directed(WORDS, rng)
    case.error(0, 2, 5, 10, rel=0)
    case.error(0, 2, 5, 20)
    result = model.run(case.stream.model_words(), trace=True)
    trace = result.traces[0]
    steps = [record for record in trace
             if any(read[1:3] == (1, 5) and read[4] for read in record["reads"])]
    assert len(steps) == 1
    read = [r for r in steps[0]["reads"] if r[1:3] == (1, 5)][0]
    assert read[4] == (74, 84)
    assert set(steps[0]["grants"]) == {(2, 5, 10), (2, 5, 20)}
    assert result.stats.double_steps == 1
    assert output_errors(case.stream, result) == 0


# -----------------------------------------------------------------------------
# Internal consistency under noise
# -----------------------------------------------------------------------------

def current_bits(piece, block):
    bits = piece.blocks[block].hard.copy()
    for row, column in piece.blocks[block].queue:
        bits[row, column] ^= 1
    return bits


def test_state_matches_bits():
    # every schedule: syndromes follow the bits, DECODERS reads per codeword
    for decoders in sorted(model.SCHEDULES):
        rng = np.random.default_rng(14)
        sent = gen_cases.encode_stream(12, rng)
        hard, rel = gen_cases.channel(sent, 0.38, rng)
        piece = model.Slice(decoders=decoders)
        reads = {}
        for s in range(len(sent)):
            piece.step(hard[s], rel[s], s % ROWS == 0)
            for decode_read in piece.pending:
                key = (decode_read.pair, decode_read.codeword)
                reads[key] = reads.get(key, 0) + 1
            for pair, bank in piece.window.items():
                if not piece.pair_valid(pair):
                    continue
                left = gen_cases.syndromes_left(current_bits(piece, pair))
                weighted = np.where(current_bits(piece, pair + 1) != 0,
                                    model.H_RIGHT[None, :], 0)
                right = np.bitwise_xor.reduce(weighted.astype(np.uint8),
                                              axis=1)
                syndromes = [entry[0] for entry in bank]
                assert syndromes == list(left ^ right), (decoders, s, pair)
        complete = [n for (pair, _), n in reads.items() if 1 <= pair <= 6]
        assert complete and all(n == decoders for n in complete), decoders


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS %s" % name)
            except AssertionError as error:
                failures += 1
                print("FAIL %s %s" % (name, error))
    sys.exit(1 if failures else 0)
