import math

import numpy as np

import neiva_model as model

SAMPLE_RATE = 38400.0
SYMBOL_RATE = 9600.0
PULSE_SPAN = 4.0
WINDOW_SAMPLES = 2048
PAYLOAD_BITS = 416


def phase_kernel():
    # Phase step per sample of one symbol's pulse, indexed by the sample offset from its centre.
    offsets = np.arange(-7, 9)
    half = PULSE_SPAN / 2.0
    low = model.pulse_integral(-half)
    high = model.pulse_integral(half)

    def response(u):
        u = min(max(u, -half), half)
        return (model.pulse_integral(u) - low) / (high - low)

    steps = np.array([response(d / 4.0) - response((d - 1) / 4.0) for d in offsets])
    return offsets, steps


KERNEL_OFFSETS, KERNEL_STEPS = phase_kernel()


class Burst:
    def __init__(self, timing, frequency, phase, snr_db, polarity, kind="signal", amplitude=90.0,
                 tail_amplitude=None, noise=True):
        self.timing = timing
        self.frequency = frequency
        self.phase = phase
        self.snr_db = snr_db
        self.polarity = polarity
        self.kind = kind
        self.amplitude = amplitude
        self.tail_amplitude = tail_amplitude
        self.noise = noise
        self.data_bits = None

    def describe(self):
        if self.kind == "noise":
            return "kind=noise es_n0_db=%.1f" % self.snr_db
        text = "kind=%s h=%d f_hz=%.1f phase_deg=%.2f es_n0_db=%s polarity=%+d amplitude=%.0f" % (
            self.kind, self.timing, self.frequency, math.degrees(self.phase),
            "%.1f" % self.snr_db if self.noise else "none", self.polarity, self.amplitude)
        if self.tail_amplitude:
            text += " tail_amplitude=%.0f" % self.tail_amplitude
        return text


def symbol_levels(burst, generator):
    first = -(burst.timing // 4) - 4
    last = (WINDOW_SAMPLES - burst.timing) // 4 + 4
    levels = {}
    for k in range(first, -1):
        levels[k] = int(generator.choice([-1, 1]))
    levels[-1] = burst.polarity
    for m in range(32):
        levels[m] = burst.polarity * model.PREAMBLE_LEVELS[m]
    bits = generator.integers(0, 2, last - 31)
    burst.data_bits = [int(b) for b in bits[:PAYLOAD_BITS]]
    for k in range(32, last + 1):
        levels[k] = levels[k - 1] if bits[k - 32] else -levels[k - 1]
    return levels


def noise_sigma(burst):
    es_n0 = 10.0 ** (burst.snr_db / 10.0)
    return math.sqrt(4.0 * 90.0 ** 2 / es_n0 / 2.0)


def quantize(values):
    return np.clip(np.floor(values + 0.5), -128, 127).astype(np.int64)


def transmit(burst, generator):
    index = np.arange(WINDOW_SAMPLES)
    if burst.kind == "noise":
        signal = np.zeros(WINDOW_SAMPLES, dtype=complex)
    else:
        levels = symbol_levels(burst, generator)
        steps = np.zeros(WINDOW_SAMPLES + 32)
        for k, level in levels.items():
            centre = burst.timing + 4 * k + 4
            positions = centre + KERNEL_OFFSETS + 16
            keep = (positions >= 0) & (positions < WINDOW_SAMPLES + 32)
            np.add.at(steps, positions[keep], level * KERNEL_STEPS[keep])
        phase = (math.pi / 2.0) * np.cumsum(steps)[16:16 + WINDOW_SAMPLES]
        phase = phase + 2.0 * math.pi * burst.frequency * index / SAMPLE_RATE + burst.phase
        amplitude = np.full(WINDOW_SAMPLES, burst.amplitude)
        if burst.tail_amplitude:
            amplitude[-64:] = burst.tail_amplitude
        signal = amplitude * np.exp(1j * phase)
    if burst.noise:
        sigma = noise_sigma(burst)
        signal = signal + sigma * (generator.standard_normal(WINDOW_SAMPLES) + 1j * generator.standard_normal(WINDOW_SAMPLES))
    return quantize(signal.real), quantize(signal.imag)
