#!/usr/bin/env python3
import math
import multiprocessing
import sys

import numpy as np

import neiva_model as model
import neiva_tx as tx

SNR_POINTS = [10.0, 12.0, 15.0, 18.0]
FREQUENCIES = [0.0, 4500.0, -4500.0]
POLARITIES = [1, -1]
WINDOWS = 300


def run_condition(arguments):
    snr_db, frequency, polarity, seed = arguments
    generator = np.random.default_rng(seed)
    synced = 0
    errors = 0
    bits = 0
    peaks = []
    for _ in range(WINDOWS):
        burst = tx.Burst(int(generator.integers(0, 256)), frequency, generator.uniform(0.0, 2.0 * math.pi), snr_db, polarity)
        samples_i, samples_q = tx.transmit(burst, generator)
        result = model.demodulate(samples_i, samples_q, model.Settings(sync_threshold=0))
        peaks.append(result["M"])
        if result["M"] < model.DEFAULT_SYNC_THRESHOLD or abs(result["h"] - burst.timing) > 1:
            continue
        synced += 1
        decided = [0 if value > 0 else 1 for value in result["soft"]]
        errors += sum(a != b for a, b in zip(decided, burst.data_bits))
        bits += len(decided)
    return snr_db, frequency, polarity, synced, errors, bits, min(peaks)


def run_noise(arguments):
    snr_db, seed = arguments
    generator = np.random.default_rng(seed)
    peaks = []
    for _ in range(WINDOWS):
        burst = tx.Burst(0, 0.0, 0.0, snr_db, 1, kind="noise")
        samples_i, samples_q = tx.transmit(burst, generator)
        peaks.append(model.demodulate(samples_i, samples_q, model.Settings(sync_threshold=1 << 30))["M"])
    return snr_db, max(peaks), int(np.median(peaks))


def main():
    conditions = []
    seed = 1000
    for snr_db in SNR_POINTS:
        for frequency in FREQUENCIES:
            for polarity in POLARITIES:
                conditions.append((snr_db, frequency, polarity, seed))
                seed += 1
    noise_conditions = [(snr_db, 2000 + index) for index, snr_db in enumerate(SNR_POINTS)]
    with multiprocessing.Pool(4) as pool:
        results = pool.map(run_condition, conditions)
        noise_results = pool.map(run_noise, noise_conditions)

    print("| Es/N0 dB | Doppler Hz | polarity | sync rate | bit errors / bits | BER | lowest signal M |")
    print("|---|---|---|---|---|---|---|")
    for snr_db, frequency, polarity, synced, errors, bits, lowest in results:
        rate = synced / WINDOWS
        ber = errors / bits if bits else 1.0
        print("| %.0f | %+.0f | %+d | %.2f | %d / %d | %.2e | %d |" % (snr_db, frequency, polarity, rate, errors, bits, ber, lowest))
    print("")
    print("| Es/N0 dB | noise-only M max | noise-only M median |")
    print("|---|---|---|")
    for snr_db, highest, median in noise_results:
        print("| %.0f | %d | %d |" % (snr_db, highest, median))
    print("sync threshold %d (0x%08x)" % (model.DEFAULT_SYNC_THRESHOLD, model.DEFAULT_SYNC_THRESHOLD))
    return 0


if __name__ == "__main__":
    sys.exit(main())
