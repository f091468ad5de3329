#!/usr/bin/env python3
# =============================================================================
# threshold.py : residual error rate of the decoder against channel BER
# =============================================================================

import argparse
import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fecd_model as model  # noqa: E402
import gen_cases  # noqa: E402

ROWS = model.ROWS


def measure(ber, blocks, level, seed, decoders=model.DECODERS):
    """One stream through one slice; errors counted in blocks 1 and later."""
    rng = np.random.default_rng(seed)
    sent = gen_cases.encode_stream(blocks + 6, rng)
    hard, rel = gen_cases.channel(sent, gen_cases.sigma_for(ber), rng)
    piece = model.Slice(decoders=decoders, level=level)
    outputs = []
    for s in range(len(sent)):
        output, _, _ = piece.step(hard[s], rel[s], s % ROWS == 0)
        if output is not None:
            outputs.append(output[1])
    decoded = np.array(outputs[ROWS:], dtype=np.uint8)
    reference = sent[ROWS:ROWS + len(decoded)]
    received = hard[ROWS:ROWS + len(decoded)]
    return {
        "ber": ber, "level": level, "bits": decoded.size,
        "pre": int(np.count_nonzero(received != reference)),
        "post": int(np.count_nonzero(decoded != reference)),
        "stats": piece.stats.as_dict(),
    }


def sweep(points, blocks, levels, seed, threads, decoders):
    jobs = [(ber, blocks, level, seed + k, decoders)
            for level in levels for k, ber in enumerate(points)]
    with ProcessPoolExecutor(max_workers=threads) as pool:
        futures = [pool.submit(measure, *job) for job in jobs]
        return [f.result() for f in futures]


def table(results):
    lines = ["%-6s %-10s %-10s %-10s %-8s %-8s %-6s %-6s" % (
        "level", "pre BER", "post BER", "post bits", "held", "cancel",
        "queue", "double")]
    for r in results:
        lines.append("%-6d %-10.3e %-10.3e %-10d %-8d %-8d %-6d %-6d" % (
            r["level"], r["pre"] / r["bits"], r["post"] / r["bits"],
            r["post"], r["stats"]["held"], r["stats"]["cancelled"],
            r["stats"]["queue_max"], r["stats"]["double_steps"]))
    return "\n".join(lines)


def threshold_of(results, target):
    """Pre-FEC BER where the residual rate crosses target.

    The crossing is interpolated on a log scale between the last point
    below target and the next one."""
    below = None
    for r in sorted(results, key=lambda r: r["pre"] / r["bits"]):
        pre = r["pre"] / r["bits"]
        post = r["post"] / r["bits"]
        if post < target:
            below = (pre, post)
            continue
        if below is None:
            return None
        if below[1] == 0:
            return below[0]
        share = (math.log(target) - math.log(below[1])) / (
            math.log(post) - math.log(below[1]))
        return below[0] + share * (pre - below[0])
    return below[0] if below else None


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Decoder threshold sweep.")
    parser.add_argument("--blocks", type=int, default=1000)
    parser.add_argument("--levels", default="3")
    parser.add_argument("--points", default="1.5e-3,2e-3,2.5e-3,3e-3,3.5e-3,"
                        "4e-3,4.5e-3,5e-3,6e-3")
    parser.add_argument("--target", type=float, default=1e-5)
    parser.add_argument("--seed", type=int, default=100)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--decoders", type=int, default=model.DECODERS)
    parser.add_argument("--workload", action="store_true",
                        help="also decode the sustained-run case")
    parser.add_argument("--step", type=float,
                        default=gen_cases.RELIABILITY_STEP)
    args = parser.parse_args()
    gen_cases.RELIABILITY_STEP = args.step

    points = [float(v) for v in args.points.split(",")]
    levels = [int(v) for v in args.levels.split(",")]
    results = sweep(points, args.blocks, levels, args.seed, args.threads,
                    args.decoders)
    print(table(results))
    print()
    for level in levels:
        subset = [r for r in results if r["level"] == level]
        limit = threshold_of(subset, args.target)
        print("level %d: threshold (post BER < %.0e) at pre BER %s" % (
            level, args.target, "%.2e" % limit if limit else "none"))

    if args.workload:
        rng = np.random.default_rng(gen_cases.WORKLOAD_SEED)
        stream = gen_cases.noisy_stream(
            gen_cases.WORKLOAD_WORDS,
            gen_cases.sigma_for(gen_cases.WORKLOAD_BER), rng)
        outcome = model.run(stream.model_words(), decoders=args.decoders)
        errors, first_block = gen_cases.residual(stream, outcome, 0)
        bits = len(outcome.words) * ROWS * model.LANES
        print("sustained run at pre BER %.1e: %d residual bits in %d"
              " (%d in the first block), queue max %d, held %d" % (
                  gen_cases.WORKLOAD_BER, errors, bits, first_block,
                  outcome.stats.queue_max, outcome.stats.held))
