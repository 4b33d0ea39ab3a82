#!/usr/bin/env python3
import math
import os
import sys

import numpy as np

import neiva_model as model
import neiva_tx as tx

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
LOWEST_SNR_DB = 15.0
HIGH_SNR_DB = 20.0
SPAN_SNR_DB = 30.0
CASE_IDS = {"workload": 1, "doppler": 2, "span": 3, "nosync": 4, "saturate": 5, "mixed": 6}


# BURST LISTS
def random_burst(generator, snr_db, max_frequency, polarity=None, timing=None):
    timing = int(generator.integers(0, 256)) if timing is None else timing
    frequency = float(np.round(generator.uniform(-max_frequency, max_frequency), 1))
    phase = float(generator.uniform(0.0, 2.0 * math.pi))
    polarity = int(generator.choice([-1, 1])) if polarity is None else polarity
    return tx.Burst(timing, frequency, phase, snr_db, polarity)


def workload_bursts(generator):
    return [random_burst(generator, HIGH_SNR_DB, 3000.0, polarity=1 - 2 * (n % 2)) for n in range(24)]


def doppler_bursts(generator):
    bursts = []
    for frequency in (0.0, 4400.0, -4400.0, 4500.0, -4500.0):
        for polarity in (1, -1):
            burst = random_burst(generator, LOWEST_SNR_DB, 0.0, polarity=polarity)
            burst.frequency = frequency
            bursts.append(burst)
    return bursts


def span_bursts(generator):
    # Exact timing is checked here, so the noise is kept low enough that h* never moves by one.
    bursts = [random_burst(generator, SPAN_SNR_DB, 3000.0, timing=0)]
    tail = random_burst(generator, SPAN_SNR_DB, 3000.0, timing=100)
    tail.tail_amplitude = 180.0
    bursts.append(tail)
    for timing in (0, 255, 1, 2, 3):
        bursts.append(random_burst(generator, SPAN_SNR_DB, 3000.0, timing=timing))
    return bursts


def nosync_bursts(generator):
    bursts = []
    for n in range(12):
        if n % 2:
            bursts.append(tx.Burst(0, 0.0, 0.0, LOWEST_SNR_DB, 1, kind="noise"))
        else:
            bursts.append(random_burst(generator, HIGH_SNR_DB, 4500.0))
    return bursts


def saturate_bursts(generator):
    bursts = []
    for n in range(4):
        burst = random_burst(generator, HIGH_SNR_DB, 3000.0, polarity=1 - 2 * (n % 2))
        burst.noise = False
        burst.amplitude = 120.0
        burst.kind = "clean"
        bursts.append(burst)
    return bursts


def mixed_bursts(generator):
    bursts = []
    for _ in range(16):
        if generator.uniform() < 0.3:
            bursts.append(tx.Burst(0, 0.0, 0.0, float(generator.choice([LOWEST_SNR_DB, 15.0])), 1, kind="noise"))
        else:
            bursts.append(random_burst(generator, float(generator.choice([LOWEST_SNR_DB, 15.0, HIGH_SNR_DB])), 4500.0))
    return bursts


CASES = [
    ("workload", workload_bursts),
    ("doppler", doppler_bursts),
    ("span", span_bursts),
    ("nosync", nosync_bursts),
    ("saturate", saturate_bursts),
    ("mixed", mixed_bursts),
]


# WINDOW RECORDS
def stimulus_words(samples_i, samples_q):
    packed = (samples_i.astype(np.int64) & 0xFF) | ((samples_q.astype(np.int64) & 0xFF) << 8)
    return [int(packed[2 * b]) | (int(packed[2 * b + 1]) << 16) for b in range(1024)]


def expectation_words(result, window):
    words = [0] * 108
    if result["sync"]:
        inverted = 1 if result["polarity"] < 0 else 0
        words[0] = (result["h"] << 8) | (inverted << 2) | 1
        words[2] = result["w"] & 0xFFFFFFFF
        soft = result["soft"]
        for index in range(104):
            word = 0
            for lane in range(4):
                word |= (soft[4 * index + lane] & 0xFF) << (8 * lane)
            words[4 + index] = word
    else:
        words[0] = result["h"] << 8
    words[1] = result["M"]
    words[3] = window
    return words


def build_case(name, builder):
    generator = np.random.default_rng(CASE_IDS[name] * 7919)
    bursts = builder(generator)
    windows = []
    for index, burst in enumerate(bursts):
        samples_i, samples_q = tx.transmit(burst, generator)
        result = model.demodulate(samples_i, samples_q)
        descriptor = (CASE_IDS[name] << 40) | (index << 32) | int(generator.integers(0, 1 << 32))
        windows.append({
            "burst": burst,
            "samples": (samples_i, samples_q),
            "result": result,
            "descriptor": descriptor,
            "stimulus": stimulus_words(samples_i, samples_q),
            "expectation": expectation_words(result, index),
        })
    return windows


def case_files(windows):
    stimulus = []
    descriptors = []
    expectations = []
    information = []
    for index, window in enumerate(windows):
        stimulus += ["%08x" % word for word in window["stimulus"]]
        descriptors.append("%012x" % window["descriptor"])
        expectations += ["%08x" % word for word in window["expectation"]]
        result = window["result"]
        outcome = "sync h*=%d M=%d w=%d" % (result["h"], result["M"], result["w"]) if result["sync"] else "nosync M=%d" % result["M"]
        information.append("window %d: %s -> %s" % (index, window["burst"].describe(), outcome))
    return {
        "stim.hex": "\n".join(stimulus) + "\n",
        "desc.hex": "\n".join(descriptors) + "\n",
        "expect.hex": "\n".join(expectations) + "\n",
        "info.txt": "\n".join(information) + "\n",
    }


# CASE CHECKS
def decoded_errors(window):
    decided = [0 if value > 0 else 1 for value in window["result"]["soft"]]
    return sum(a != b for a, b in zip(decided, window["burst"].data_bits))


def case_problems(name, windows):
    problems = []
    for index, window in enumerate(windows):
        burst = window["burst"]
        result = window["result"]
        label = "%s window %d" % (name, index)
        if burst.kind == "noise":
            if result["sync"]:
                problems.append("%s: noise-only window has sync (M=%d)" % (label, result["M"]))
            continue
        if name != "mixed" and not result["sync"]:
            problems.append("%s: no sync (M=%d)" % (label, result["M"]))
            continue
        if not result["sync"]:
            continue
        allowed = 0 if name in ("span", "saturate") else 1
        if abs(result["h"] - burst.timing) > allowed:
            problems.append("%s: timing %d, sent %d" % (label, result["h"], burst.timing))
        if (not burst.noise or burst.snr_db >= 15.0 or name == "doppler") and decoded_errors(window):
            problems.append("%s: %d data bit errors" % (label, decoded_errors(window)))
        if name == "saturate":
            for bit, value in zip(burst.data_bits, result["soft"]):
                if (value > 0) != (bit == 0) or value == -128:
                    problems.append("%s: soft bit %d has the wrong sign for data %d" % (label, value, bit))
                    break
            if max(abs(value) for value in result["soft"]) != 127:
                problems.append("%s: no soft bit reaches 127" % label)
            if max(result["reliabilities"].values()) <= 127:
                problems.append("%s: no reliability above 127" % label)
    return problems


def generate_all():
    return [(name, build_case(name, builder)) for name, builder in CASES]


def main():
    problems = []
    for name, windows in generate_all():
        directory = os.path.join(CASE_ROOT, name)
        os.makedirs(directory, exist_ok=True)
        for file_name, text in case_files(windows).items():
            with open(os.path.join(directory, file_name), "w") as handle:
                handle.write(text)
        synced = sum(1 for window in windows if window["result"]["sync"])
        errors = sum(decoded_errors(window) for window in windows if window["result"]["sync"])
        print("%-9s %2d windows, %2d with sync, %d data bit errors in synced windows" % (name, len(windows), synced, errors))
        problems += case_problems(name, windows)
    for problem in problems:
        print("FAIL " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
