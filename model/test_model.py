#!/usr/bin/env python3
"""Mangaba-DFE reference model checks."""

import sys

import dfe_model
import gen_cases


def check(name, condition):
    print("%-60s %s" % (name, "pass" if condition else "FAIL"))
    if not condition:
        check.failed += 1


check.failed = 0


def stream_of(samples, seg_length, group_at=None):
    stream = []
    for index, sample in enumerate(samples):
        seg_sync = 1 if index % seg_length == 0 else 0
        group = 1 if group_at is not None and index == group_at else 0
        stream.append((sample, seg_sync, group, 9))
    return stream


def test_unity():
    # check that the start taps pass every sample through
    seg_length = 16
    samples = [((7 * index) % 1024) - 512 for index in range(24 * seg_length + 300)]
    outputs, status, _ = dfe_model.run(stream_of(samples, seg_length), seg_length)
    check("output count is input count minus the fill", len(outputs) == 300)
    check("start taps give soft = sample", all(outputs[n][0] == samples[n] for n in range(300)))
    check("slicer thresholds", all(outputs[n][1] == min(max((samples[n] >> 5) + 4, 0), 7) for n in range(300)))
    check("segment flags follow the input", all(outputs[n][2] == (1 if n % seg_length == 0 else 0) for n in range(300)))


def test_spacing():
    # check that an early symbol is dropped and flagged
    stream = [(index, 0, 0, 9) for index in range(10)]
    stream[3] = (3, 0, 0, 4)
    accepted, spacing_error = dfe_model.accept(stream)
    check("early symbol dropped", [item[0] for item in accepted] == [0, 1, 2, 3, 5, 6, 7, 8, 9])
    check("spacing error set", spacing_error == 1)


def test_brackets():
    # check that brackets close on the next estimate in a generated case
    case = [c for c in gen_cases.CASE_LIST if c.name == "short_preecho"][0]
    holder = {}
    original = dfe_model.run

    def keep(*args, **kwargs):
        result = original(*args, **kwargs)
        holder["model"] = result[2]
        return result

    dfe_model.run = keep
    folder = gen_cases.CASES
    gen_cases.CASES = "/tmp/mangaba_model_check"
    try:
        gen_cases.generate(case)
    finally:
        dfe_model.run = original
        gen_cases.CASES = folder
    check("brackets closed on the next estimate", holder["model"].closed_brackets > 0)


def test_illegal_count():
    # check that the generator refuses a count above the table limits
    case = gen_cases.Case("illegal", "", seg_length=64, groups=[48], sequences=[(1, 0, 300)])
    try:
        gen_cases.make_table(case, gen_cases.random.Random(1))
        refused = False
    except SystemExit as stop:
        print("  refused: %s" % stop)
        refused = True
    check("count above the limit is refused", refused)


def test_late_estimate():
    # check that an estimate after its bracket's decision stops the generator
    case = gen_cases.Case("late", "", seg_length=64, groups=[48], sequences=[(1, 0, 300), (17, 0, 300)])
    limit = gen_cases.legal_count
    folder = gen_cases.CASES
    gen_cases.legal_count = lambda seg_length, first: 16383
    gen_cases.CASES = "/tmp/mangaba_model_check"
    try:
        gen_cases.generate(case)
        refused = False
    except SystemExit as stop:
        print("  refused: %s" % stop)
        refused = True
    finally:
        gen_cases.legal_count = limit
        gen_cases.CASES = folder
    check("late estimate is refused", refused)


def test_limits():
    # check that the largest legal count still finishes before its bracket is decided
    worst = None
    for seg_length in (12, 32, 64, 101, 832, 1024):
        for first in sorted({0, seg_length // 3, seg_length - 1}):
            count = gen_cases.legal_count(seg_length, first)
            case = gen_cases.Case("limit", "", seg_length=seg_length, groups=[27],
                                  sequences=[(1, first, count), (17, first, count)], seed=3)
            rng = gen_cases.random.Random(1)
            table, known = gen_cases.make_table(case, rng)
            codes, seg_flags, group_flags, _ = gen_cases.make_stream(case, rng, known)
            samples = gen_cases.apply_channel(case, codes, rng)
            stream = list(zip(samples, seg_flags, group_flags, [9] * len(samples)))
            _, status, model = dfe_model.run(stream, seg_length, 96, 11, table)
            margins = [start + 8 * seg_length - 1 - effect for effect, start in model.record_history]
            print("  seg_length %4d, first %4d, count %4d: trained %d, margin %s"
                  % (seg_length, first, count, status["trained"], margins))
            if status["trained"] != 2:
                margins = [-1]
            worst = min(margins) if worst is None else min(worst, min(margins))
    check("largest legal counts end in time (worst margin %d slots)" % worst, worst >= 0)

    # check the same with outputs running, from the second group on
    worst = None
    for seg_length in (13, 37, 41, 48, 100, 832):
        for first in sorted({0, seg_length // 3, seg_length - 1}):
            count = gen_cases.legal_count(seg_length, first)
            case = gen_cases.Case("limit", "", seg_length=seg_length, groups=[40, 40, 40],
                                  sequences=[(1, first, count), (17, first, count)], seed=3)
            rng = gen_cases.random.Random(1)
            table, known = gen_cases.make_table(case, rng)
            codes, seg_flags, group_flags, _ = gen_cases.make_stream(case, rng, known)
            samples = gen_cases.apply_channel(case, codes, rng)
            stream = list(zip(samples, seg_flags, group_flags, [9] * len(samples)))
            _, status, model = dfe_model.run(stream, seg_length, 96, 11, table)
            margins = [start + 8 * seg_length - 1 - effect for effect, start in model.record_history
                       if start + 8 * seg_length - 1 >= 24 * seg_length]
            print("  seg_length %4d, first %4d, count %4d, outputs running: trained %d, margin %s"
                  % (seg_length, first, count, status["trained"], margins))
            if status["trained"] != 6 or not margins:
                margins = [-1]
            worst = min(margins) if worst is None else min(worst, min(margins))
    check("with outputs running too (worst margin %d slots)" % worst, worst >= 0)


def main():
    test_unity()
    test_limits()
    test_spacing()
    test_illegal_count()
    test_late_estimate()
    test_brackets()
    if check.failed:
        print("MODEL CHECK FAIL (%d)" % check.failed)
        sys.exit(1)
    print("MODEL CHECK PASS")


if __name__ == "__main__":
    main()
