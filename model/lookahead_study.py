#!/usr/bin/env python3
"""Bit errors of the 176-step look-ahead trace-back against shorter ones and a full-length trace-back.

Noisy 4-QAM frames at rates 7/8 and 8/9 are decoded once through the ACS
recursion of the model, then traced back four ways. The run fails when the
176-step decoder of the engine makes more than MARGIN_RATIO times the full
trace-back's errors plus MARGIN_BITS. The 64-step and 128-step figures are
those of the two earlier trace-back rules.
"""

import argparse
import sys
import time

import numpy as np

import erdenet_model as model
from make_cases import FrameSpec, engine_frame

MARGIN_RATIO = 1.05
MARGIN_BITS = 5

# Rate and channel sigma, chosen for a decoded bit error ratio near 1e-3
SETTINGS = (("7/8", 4.5), ("8/9", 4.5))


def study(rate, sigma, frames, cells, seed):
    errors = {"176": 0, "128": 0, "64": 0, "full": 0}
    bits = 0
    for frame in range(frames):
        spec = FrameSpec(0, cells, (rate,), metric_shift=3, sigma=sigma, erasure=0.0, seed=seed + frame)
        level, metrics, information = engine_frame(spec)
        branch = model.branch_metrics(metrics, level)
        decisions, history, _ = model.add_compare_select(branch)
        for name, lookahead in (("176", model.LOOKAHEAD_STEPS), ("128", 128), ("64", 64), ("full", None)):
            decoded = model.trace_back(decisions, history, lookahead)[:level.information_bits]
            errors[name] += int((decoded != information).sum())
        bits += level.information_bits
    return errors, bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=100, help="frames per rate")
    parser.add_argument("--cells", type=int, default=2048, help="cells per frame")
    arguments = parser.parse_args()

    failed = False
    start = time.perf_counter()
    print(f"{'rate':>5} {'sigma':>5} {'bits':>8} {'full':>7} {'176-step':>9} {'128-step':>9} {'64-step':>8}  limit")
    for index, (rate, sigma) in enumerate(SETTINGS):
        errors, bits = study(rate, sigma, arguments.frames, arguments.cells, 1000 * (index + 1))
        limit = MARGIN_RATIO * errors["full"] + MARGIN_BITS
        verdict = "ok" if errors["176"] <= limit else "FAIL"
        failed |= verdict != "ok"
        print(f"{rate:>5} {sigma:>5} {bits:>8} {errors['full']:>7} {errors['176']:>9} {errors['128']:>9} {errors['64']:>8}"
              f"  {limit:.0f} {verdict}")
    print(f"{time.perf_counter() - start:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
