# ======================================================================
# stimulus.py : jittered QAM signal with a pilot tone
# ======================================================================

from dataclasses import dataclass

import numpy as np

from ptc_model import SAMPLE_RATE_HZ, SAMPLES, pack_samples

SAMPLES_PER_SYMBOL = 2
ROLL_OFF = 0.25
PULSE_SPAN = 8
QAM_LEVELS = np.array([-3.0, -1.0, 1.0, 3.0]) / np.sqrt(5.0)


@dataclass
class Stream:
    valid: list
    words: list
    jitter: np.ndarray
    tone_hz: float
    tone_amplitude: float
    tone_phase: float
    data: "QamSource"

    def ideal_tone(self, times):
        return self.tone_amplitude * np.exp(1j * (2 * np.pi * self.tone_hz / SAMPLE_RATE_HZ * times + self.tone_phase))


def tone_step(tone_hz):
    return int(round(tone_hz / SAMPLE_RATE_HZ * 2 ** 24)) & 0xFFFFFF


def raised_cosine(u):
    denominator = 1.0 - (2.0 * ROLL_OFF * u) ** 2
    near_pole = np.abs(denominator) < 1e-9
    safe = np.where(near_pole, 1.0, denominator)
    pulse = np.sinc(u) * np.cos(np.pi * ROLL_OFF * u) / safe
    limit = np.pi / 4 * np.sinc(1.0 / (2.0 * ROLL_OFF))
    return np.where(near_pole, limit, pulse)


class QamSource:
    """Band-limited 16-QAM at two samples per symbol, read at any time."""

    def __init__(self, sample_count, rms, rng):
        self.first = -PULSE_SPAN - 2
        count = sample_count // SAMPLES_PER_SYMBOL + 2 * PULSE_SPAN + 4
        self.symbols = rng.choice(QAM_LEVELS, count) + 1j * rng.choice(QAM_LEVELS, count)
        self.scale = 1.0
        probe = self(np.arange(sample_count, dtype=float))
        self.scale = rms / np.sqrt(np.mean(probe.real ** 2 + probe.imag ** 2) / 2)

    def __call__(self, times):
        symbol_time = np.asarray(times, dtype=float) / SAMPLES_PER_SYMBOL
        nearest = np.floor(symbol_time).astype(np.int64)
        signal = np.zeros(symbol_time.shape, dtype=complex)
        for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
            index = nearest + offset
            signal += self.symbols[index - self.first] * raised_cosine(symbol_time - index)
        return self.scale * signal


def make_stream(cycles, seed=1, tone_hz=40e6, tone_amplitude=16.0, data_rms=24.0,
                noise_rms=1.0, jitter_hz=10e6, jitter_samples=0.0, offset_ppm=0.0,
                gap_fraction=0.0, junk_in_gaps=True):
    """One vector per clk cycle. Gaps drop vectors but not time, so the tone
    stays continuous across them. Sampling jitter is in samples."""
    rng = np.random.default_rng(seed)
    count = cycles * SAMPLES
    index = np.arange(count, dtype=float)

    jitter_phase = rng.uniform(0, 2 * np.pi)
    jitter = jitter_samples * np.sin(2 * np.pi * jitter_hz / SAMPLE_RATE_HZ * index + jitter_phase)
    times = index + jitter

    data = QamSource(count, data_rms, rng)
    stream = Stream(valid=[], words=[], jitter=jitter, tone_hz=tone_hz * (1.0 + offset_ppm * 1e-6),
                    tone_amplitude=tone_amplitude, tone_phase=rng.uniform(0, 2 * np.pi), data=data)
    signal = data(times) + stream.ideal_tone(times)

    signal += noise_rms * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    real = np.clip(np.rint(signal.real), -128, 127).astype(int)
    imag = np.clip(np.rint(signal.imag), -128, 127).astype(int)

    # junk comes from its own generator, so the gaps fall alike with and without it
    gaps = rng.random(cycles) < gap_fraction
    junk = np.random.default_rng(seed + 1)
    for cycle in range(cycles):
        valid = 0 if gaps[cycle] else 1
        if valid or not junk_in_gaps:
            part = slice(cycle * SAMPLES, (cycle + 1) * SAMPLES)
            word = pack_samples(zip(real[part].tolist(), imag[part].tolist()))
        else:
            word = int.from_bytes(junk.bytes(2 * SAMPLES), "little")
        stream.valid.append(valid)
        stream.words.append(word)
    return stream
