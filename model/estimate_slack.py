#!/usr/bin/env python3
"""Slack of each estimate before its bracket decision, with outputs running."""

import argparse
import random
import sys
from multiprocessing import Pool

import dfe_model
import gen_cases


def slack_of(job):
    seg_length, first, extra = job
    count = gen_cases.legal_count(seg_length, first) + extra
    case = gen_cases.Case("slack", "", seg_length=seg_length, groups=[40, 40, 40],
                          sequences=[(1, first, count), (17, first, count)], seed=3)
    rng = random.Random(1)
    limit = gen_cases.legal_count
    gen_cases.legal_count = lambda seg_length, first: count
    table, known = gen_cases.make_table(case, rng)
    gen_cases.legal_count = limit
    codes, seg_flags, group_flags, _ = gen_cases.make_stream(case, rng, known)
    samples = gen_cases.apply_channel(case, codes, rng)
    stream = list(zip(samples, seg_flags, group_flags, [9] * len(samples)))
    _, status, model = dfe_model.run(stream, seg_length, gen_cases.FB_TAPS, 11, table)

    # split the margins at the first output, 24 segments after the start
    before, running = [], []
    for effect, start in model.record_history:
        deadline = start + 8 * seg_length - 1
        (running if deadline >= 24 * seg_length else before).append(deadline - effect)
    return seg_length, first, count, status["trained"], min(before), min(running)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lengths", default="12-1024", help="first-last segment length")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--count-extra", type=int, default=0, help="symbols over the legal count, a bad input")
    args = parser.parse_args()
    low, high = (int(value) for value in args.lengths.split("-"))
    jobs = [(length, first, args.count_extra) for length in range(low, high + 1)
            for first in sorted({0, length // 3, length - 1})]
    print("estimate slack: %d runs of three groups, largest legal counts" % len(jobs))
    results = []
    with Pool(args.jobs) as pool:
        for number, result in enumerate(pool.imap(slack_of, jobs), 1):
            results.append(result)
            if number % 300 == 0:
                print("  %d of %d runs" % (number, len(jobs)))
    failed = [result for result in results if result[3] != 6]
    for result in failed:
        print("  seg_length %d, first %d: %d sequences trained, 6 expected" % (result[0], result[1], result[3]))
    before = min(result[4] for result in results)
    running = min(result[5] for result in results)
    worst = [result for result in results if result[5] == running]
    print("least slack before the first output: %d slots" % before)
    print("least slack with outputs running: %d slots, at %s" % (
        running, ", ".join("%d/%d" % (result[0], result[1]) for result in worst[:8])))
    if failed or running < 0 or before < 0:
        print("ESTIMATE SLACK FAIL")
        sys.exit(1)
    print("ESTIMATE SLACK PASS")


if __name__ == "__main__":
    main()
