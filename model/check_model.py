#!/usr/bin/env python3
import argparse
import os
import sys

import neiva_model as model
import neiva_vectors as vectors


def window_mismatches(case_root, name, windows):
    # Each window is run again from the stimulus file, so a changed stimulus or expectation shows here.
    mismatches = []
    with open(os.path.join(case_root, name, "expect.hex")) as handle:
        expected = [int(text, 16) for text in handle.read().split()]
    if len(expected) != 108 * len(windows):
        return ["%s: expect.hex holds %d words, %d windows need %d" % (name, len(expected), len(windows), 108 * len(windows))]
    for index in range(len(windows)):
        samples_i, samples_q = model.read_window_from(os.path.join(case_root, name), index)
        words = vectors.expectation_words(model.demodulate(samples_i, samples_q), index)
        for offset, (got, want) in enumerate(zip(words, expected[108 * index:108 * (index + 1)])):
            if got != want:
                mismatches.append("%s window %d word %d: model %08x, file %08x" % (name, index, offset, got, want))
                break
    return mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=vectors.CASE_ROOT)
    arguments = parser.parse_args()

    failures = []
    cases = vectors.generate_all()
    for name, windows in cases:
        for file_name, text in vectors.case_files(windows).items():
            path = os.path.join(arguments.cases, name, file_name)
            if not os.path.exists(path):
                failures.append("%s: missing" % path)
                continue
            with open(path) as handle:
                if handle.read() != text:
                    failures.append("%s: differs from the generator output" % path)
        failures += vectors.case_problems(name, windows)
        if os.path.exists(os.path.join(arguments.cases, name, "expect.hex")):
            failures += window_mismatches(arguments.cases, name, windows)

    # corrupted expectation must be caught
    name, windows = cases[0]
    corrupted = list(windows[0]["expectation"])
    corrupted[4] ^= 0x80
    samples_i, samples_q = windows[0]["samples"]
    if vectors.expectation_words(model.demodulate(samples_i, samples_q), 0) == corrupted:
        failures.append("a corrupted expectation was not detected")

    for failure in failures:
        print("FAIL " + failure)
    windows_total = sum(len(windows) for _, windows in cases)
    print("%s: %d cases, %d windows, %d failures" % ("FAIL" if failures else "PASS", len(cases), windows_total, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
