#!/usr/bin/env python3
# ======================================================================
# loop_gains.py : loop gain choice and stability figures
# ======================================================================

import argparse
import math
import sys
import time
from dataclasses import dataclass

import numpy as np

from ptc_model import (CLOCK_HZ, SAMPLE_RATE_HZ, SAMPLES, Fields, PtcTop,
                       unpack_samples)
from stimulus import make_stream, tone_step

# ----------------------------------------------------------------------
# Representative tone and chosen gains
# ----------------------------------------------------------------------

TONE_HZ = 40e6
TONE_AMPLITUDE = 16
DATA_RMS = 24.0
NOISE_RMS = 1.0

KP = 13
KI = 22
LMS_STEP = 12

TRACKER_LATENCY = 7
LMS_LAG = 17

RESET_CYCLES = 4
APPLY_CALL = RESET_CYCLES + 2 + 35


def rotation_table(step):
    return tuple(
        (round(1024 * math.cos(2 * math.pi * k * step / 2 ** 24)),
         round(1024 * math.sin(2 * math.pi * k * step / 2 ** 24)))
        for k in range(SAMPLES))


def tau_gain_for(step, amplitude):
    """Inverse phase step: pd is about 2048 * amplitude * phase error."""
    omega = 2 * math.pi * step / 2 ** 24
    return max(-32768, min(32767, round(-2048 / (amplitude * omega))))


def chosen_fields(tone_hz=TONE_HZ, amplitude=TONE_AMPLITUDE, delay=13, kp=KP, ki=KI,
                  lms_step=LMS_STEP, enable=1, track_en=1, lms_en=1, tau_gain=None):
    """Gains for a tone of the given amplitude. KP and KI follow the amplitude
    in powers of two from the representative 16 LSB."""
    shift = round(math.log2(amplitude / TONE_AMPLITUDE))
    step = tone_step(tone_hz)
    if tau_gain is None:
        tau_gain = tau_gain_for(step, amplitude)
    return Fields(enable=enable, track_en=track_en, lms_en=lms_en, delay=delay, step=step,
                  kp=kp + shift, ki=ki + shift, tau_gain=tau_gain, lms_step=lms_step,
                  rotations=rotation_table(step)).checked()


# ----------------------------------------------------------------------
# Linear loop analysis
# ----------------------------------------------------------------------

def tracker_gains(kp, ki, amplitude):
    """Radians of NCO correction per radian of phase error."""
    return math.pi * amplitude / 2 ** kp, math.pi * amplitude / 2 ** ki


def tracker_open_loop(z, kp_gain, ki_gain):
    return (kp_gain * (z - 1) + ki_gain * z) / (z ** (TRACKER_LATENCY - 1) * (z - 1) ** 2)


def tracker_pole_radius(kp_gain, ki_gain):
    polynomial = np.zeros(TRACKER_LATENCY + 2)
    polynomial[0:3] = (1.0, -2.0, 1.0)
    polynomial[-2] += kp_gain + ki_gain
    polynomial[-1] -= kp_gain
    return max(abs(np.roots(polynomial)))


def lms_pole_radius(mu):
    polynomial = np.zeros(LMS_LAG + 1)
    polynomial[0:2] = (1.0, -1.0)
    polynomial[-1] = mu
    return max(abs(np.roots(polynomial)))


def gain_margin(radius_of_scale):
    low, high = 1.0, 1.0
    while radius_of_scale(high) < 1.0 and high < 1e6:
        low, high = high, high * 2
    for _ in range(50):
        middle = math.sqrt(low * high)
        if radius_of_scale(middle) < 1.0:
            low = middle
        else:
            high = middle
    return low


def tracker_phase_margin(kp_gain, ki_gain):
    omega = np.linspace(1e-5, math.pi, 200000)
    gain = tracker_open_loop(np.exp(1j * omega), kp_gain, ki_gain)
    crossing = np.argmax(np.abs(gain) < 1.0)
    return math.degrees(math.pi + np.angle(gain[crossing])), omega[crossing]


def tracker_bandwidth_hz(kp_gain, ki_gain):
    omega = np.linspace(1e-5, math.pi, 200000)
    gain = tracker_open_loop(np.exp(1j * omega), kp_gain, ki_gain)
    closed = np.abs(gain / (1 + gain))
    return omega[np.argmax(closed < 1 / math.sqrt(2))] * CLOCK_HZ / (2 * math.pi)


def predicted_jitter_residual(kp_gain, ki_gain, jitter_hz, delay, ntaps):
    """Output timing error over injected jitter. tau of vector u + D - 12 is
    applied to vector u, and the taps sit near sample 8 of their vector."""
    omega = 2 * math.pi * jitter_hz / CLOCK_HZ
    z = np.exp(1j * omega)
    error = 1 / (1 + tracker_open_loop(z, kp_gain, ki_gain))
    lead = SAMPLES * (delay - 12) + 8 - (15.5 - (ntaps - 1) / 2)
    return abs(1 - error * np.exp(1j * 2 * math.pi * jitter_hz / SAMPLE_RATE_HZ * lead))


# ----------------------------------------------------------------------
# Block runs
# ----------------------------------------------------------------------

@dataclass
class Run:
    stream: object
    fields: Fields
    nco: np.ndarray
    tau: np.ndarray
    integral: np.ndarray
    weight: np.ndarray
    dout_valid: np.ndarray
    dout: list


def run_block(stream, fields, ntaps=3):
    """Reset for RESET_CYCLES calls, stream from the first call after it, and
    start the resend's apply of the fields at APPLY_CALL."""
    top = PtcTop(ntaps)
    cycles = len(stream.words)
    nco = np.zeros(cycles, dtype=np.int64)
    tau = np.zeros(cycles, dtype=np.int64)
    integral = np.zeros(cycles, dtype=np.int64)
    weight = np.zeros(cycles, dtype=complex)
    dout_valid = np.zeros(cycles, dtype=np.int64)
    dout = [0] * cycles
    for cycle in range(cycles):
        if cycle == APPLY_CALL:
            top.apply(fields)
        rst_n = 0 if cycle < RESET_CYCLES else 1
        dout_valid[cycle], dout[cycle] = top.step(stream.valid[cycle], stream.words[cycle], rst_n)
        nco[cycle] = top.nco
        tau[cycle] = top.tau
        integral[cycle] = top.integral
        weight[cycle] = complex(*top.weight)
    return Run(stream, fields, nco, tau, integral, weight, dout_valid, dout)


def output_vectors(run, ntaps, settle):
    """Valid output vectors after settle calls, with the input vector each
    one came from and its ideal sample positions."""
    delay = run.fields.delay
    calls = [c for c in range(settle, len(run.dout)) if run.dout_valid[c]]
    values = np.array([unpack_samples(run.dout[c], SAMPLES) for c in calls], dtype=float)
    values = values[..., 0] + 1j * values[..., 1]
    vectors = np.array(calls) - delay - 8
    positions = SAMPLES * vectors[:, None] + np.arange(SAMPLES)[None, :] - (ntaps - 1) / 2
    return np.array(calls), vectors, values, positions


def tone_rejection_db(run, ntaps, start, stop):
    calls, _, values, positions = output_vectors(run, ntaps, start)
    keep = calls < stop
    unit = run.stream.ideal_tone(positions[keep]) / run.stream.tone_amplitude
    residual = np.mean(values[keep] * np.conj(unit))
    return 20 * math.log10(max(abs(residual), 1e-9) / run.stream.tone_amplitude)


def convergence_calls(run, ntaps, window=100, limit_db=-20.0):
    start = APPLY_CALL + run.fields.delay + 8
    for first in range(start, len(run.dout) - window, window):
        if tone_rejection_db(run, ntaps, first, first + window) < limit_db:
            return first + window - APPLY_CALL
    return None


def nco_error_rms(run, settle):
    vectors = np.arange(settle, len(run.nco) - 1)
    tone = np.angle(run.stream.ideal_tone(SAMPLES * vectors.astype(float)))
    error = np.angle(np.exp(1j * (tone - run.nco[vectors + 1] * 2 * math.pi / 2 ** 24)))
    return float(np.sqrt(np.mean((error - np.mean(error)) ** 2))), float(np.mean(error))


def output_jitter_line(run, ntaps, settle, jitter_hz):
    """Amplitude in samples of the jitter line in the output tone phase."""
    _, vectors, values, positions = output_vectors(run, ntaps, settle)
    unit = run.stream.ideal_tone(positions) / run.stream.tone_amplitude
    phase = np.angle(np.sum(values * np.conj(unit), axis=1))
    omega = 2 * math.pi * run.stream.tone_hz / SAMPLE_RATE_HZ
    timing = (phase - np.mean(phase)) / omega
    line = np.exp(-1j * 2 * math.pi * jitter_hz / CLOCK_HZ * vectors)
    return 2 * abs(np.mean(timing * line)), float(np.std(timing))


def data_error_db(run, ntaps, settle):
    _, _, values, positions = output_vectors(run, ntaps, settle)
    ideal = run.stream.data(positions)
    error = values - ideal
    return 10 * math.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(ideal) ** 2))


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the chosen loop gains on the full-size model.")
    parser.add_argument("--kp", type=int, default=KP)
    parser.add_argument("--ki", type=int, default=KI)
    parser.add_argument("--lms-step", type=int, default=LMS_STEP)
    parser.add_argument("--ntaps", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=4000)
    args = parser.parse_args()
    started = time.time()
    ntaps = args.ntaps
    cycles = args.cycles
    failures = []

    def judge(name, value, good, text):
        verdict = "ok" if good else "FAIL"
        if not good:
            failures.append(name)
        print("  %-44s %12s   %s" % (name, text % value, verdict))

    kp_gain, ki_gain = tracker_gains(args.kp, args.ki, TONE_AMPLITUDE)
    mu = 2.0 ** (5 - args.lms_step)
    step = tone_step(TONE_HZ)
    print("Representative tone %.0f MHz, amplitude %d LSB, data %.0f LSB rms, noise %.0f LSB rms"
          % (TONE_HZ / 1e6, TONE_AMPLITUDE, DATA_RMS, NOISE_RMS))
    print("KP %d  KI %d  LMS_STEP %d  STEP %d  TAU_GAIN %d"
          % (args.kp, args.ki, args.lms_step, step, tau_gain_for(step, TONE_AMPLITUDE)))

    # linear analysis
    print("\nLinear analysis")
    radius = tracker_pole_radius(kp_gain, ki_gain)
    judge("tracker largest pole radius", radius, radius < 1.0, "%.6f")
    margin = gain_margin(lambda g: tracker_pole_radius(g * kp_gain, g * ki_gain))
    judge("tracker gain margin (x)", margin, margin >= 4.0, "%.1f")
    phase_margin, _ = tracker_phase_margin(kp_gain, ki_gain)
    judge("tracker phase margin (deg)", phase_margin, phase_margin >= 45.0, "%.1f")
    print("  %-44s %12.3f" % ("tracker closed-loop bandwidth (MHz)", tracker_bandwidth_hz(kp_gain, ki_gain) / 1e6))
    radius = lms_pole_radius(mu)
    judge("LMS largest pole radius", radius, radius < 1.0, "%.6f")
    margin = gain_margin(lambda g: lms_pole_radius(g * mu))
    judge("LMS gain margin (x)", margin, margin >= 4.0, "%.1f")

    # DR-4: lock and convergence across the band
    print("\nTone rejection with data, D = 13 (DR-4)")
    print("  %-10s %8s %10s %12s %12s %12s" % ("tone MHz", "STEP", "TAU_GAIN", "NCO err rad", "settle calls", "reject dB"))
    for index, tone_hz in enumerate((10e6, 30e6, 40e6, 50e6, 150e6)):
        fields = chosen_fields(tone_hz, kp=args.kp, ki=args.ki, lms_step=args.lms_step)
        stream = make_stream(cycles, seed=10 + index, tone_hz=tone_hz, tone_amplitude=TONE_AMPLITUDE,
                             data_rms=DATA_RMS, noise_rms=NOISE_RMS)
        run = run_block(stream, fields, ntaps)
        error, _ = nco_error_rms(run, cycles // 2)
        settle = convergence_calls(run, ntaps)
        rejection = tone_rejection_db(run, ntaps, cycles // 2, cycles)
        print("  %-10.0f %8d %10d %12.4f %12s %12.1f"
              % (tone_hz / 1e6, fields.step, fields.tau_gain, error, settle, rejection))
        if error > 0.15 or settle is None or rejection > -25.0:
            failures.append("DR-4 at %.0f MHz" % (tone_hz / 1e6))

    # DR-3: jitter through the tracker, tone alone so that its line stands clear
    jitter_hz = 10e6
    jitter = 0.2
    settle = cycles // 2
    for tone_hz, amplitude in ((TONE_HZ, 120), (1e9, TONE_AMPLITUDE)):
        print("\nSinusoidal jitter %.0f MHz, %.2f samples peak, tone alone at %.0f MHz and %d LSB, LMS off (DR-3)"
              % (jitter_hz / 1e6, jitter, tone_hz / 1e6, amplitude))
        lines = {}
        for name, tau_gain, offset in (("uncorrected", 0, 0.0), ("corrected", None, 0.0),
                                       ("corrected, +100 ppm", None, 100.0)):
            fields = chosen_fields(tone_hz, amplitude, kp=args.kp, ki=args.ki, lms_step=args.lms_step,
                                   lms_en=0, tau_gain=tau_gain)
            stream = make_stream(cycles, seed=20, tone_hz=tone_hz, tone_amplitude=amplitude, data_rms=0.0,
                                 noise_rms=NOISE_RMS, jitter_hz=jitter_hz, jitter_samples=jitter,
                                 offset_ppm=offset)
            run = run_block(stream, fields, ntaps)
            line, spread = output_jitter_line(run, ntaps, settle, jitter_hz)
            lines[name] = line / jitter
            tau = run.tau[settle:] / 1024
            print("  %-22s line %.4f, timing spread %.3f rms, tau mean %+.4f rms %.3f, saturated %.1f%%"
                  % (name, line, spread, tau.mean(), tau.std(), 100 * np.mean(np.abs(run.tau[settle:]) >= 511)))
        shift = round(math.log2(amplitude / TONE_AMPLITUDE))
        predicted = predicted_jitter_residual(*tracker_gains(args.kp + shift, args.ki + shift, amplitude),
                                              jitter_hz, 13, ntaps)
        judge("uncorrected line over injected", lines["uncorrected"], abs(lines["uncorrected"] - 1) < 0.1, "%.3f")
        print("  %-44s %12.3f" % ("predicted residual over injected", predicted))
        judge("residual line over injected", lines["corrected"], lines["corrected"] < 0.31, "%.3f")
        judge("residual line over injected, +100 ppm", lines["corrected, +100 ppm"],
              lines["corrected, +100 ppm"] < 0.31, "%.3f")
        judge("standing tau offset at +100 ppm (samples)", abs(tau.mean()), abs(tau.mean()) < 0.02, "%.4f")

    # tau noise with data at the representative tone
    print("\nSame jitter with data at the representative tone, LMS on")
    for name, tau_gain in (("TAU_GAIN 0", 0), ("TAU_GAIN chosen", None)):
        fields = chosen_fields(TONE_HZ, kp=args.kp, ki=args.ki, lms_step=args.lms_step, tau_gain=tau_gain)
        stream = make_stream(cycles, seed=30, tone_hz=TONE_HZ, tone_amplitude=TONE_AMPLITUDE,
                             data_rms=DATA_RMS, noise_rms=NOISE_RMS, jitter_hz=jitter_hz,
                             jitter_samples=jitter)
        run = run_block(stream, fields, ntaps)
        tau = run.tau[settle:] / 1024
        print("  %-22s data error %.1f dB, tau rms %.3f samples, saturated %.1f%%, reject %.1f dB"
              % (name, data_error_db(run, ntaps, settle), tau.std(),
                 100 * np.mean(np.abs(run.tau[settle:]) >= 511), tone_rejection_db(run, ntaps, settle, cycles)))

    # DR-5: gaps and D = 127 right after reset
    print("\nGaps in din_valid (25%) and D = 127 from the first cycle after reset (DR-5)")
    fields = chosen_fields(TONE_HZ, delay=127, kp=args.kp, ki=args.ki, lms_step=args.lms_step)
    runs = []
    for junk in (True, False):
        stream = make_stream(cycles, seed=40, tone_hz=TONE_HZ, tone_amplitude=TONE_AMPLITUDE,
                             data_rms=DATA_RMS, noise_rms=NOISE_RMS, gap_fraction=0.25, junk_in_gaps=junk)
        runs.append(run_block(stream, fields, ntaps))
    junk_run, zero_run = runs
    same = (np.array_equal(junk_run.weight, zero_run.weight)
            and np.array_equal(junk_run.integral, zero_run.integral)
            and np.array_equal(junk_run.nco, zero_run.nco)
            and np.array_equal(junk_run.dout_valid, zero_run.dout_valid)
            and junk_run.dout == zero_run.dout)
    judge("junk in gaps changes w, I, A or dout", int(not same), same, "%d")
    error, _ = nco_error_rms(junk_run, cycles // 2)
    judge("NCO error with gaps (rad rms)", error, error < 0.1, "%.4f")
    rejection = tone_rejection_db(junk_run, ntaps, cycles // 2, cycles)
    judge("tone rejection with gaps (dB)", rejection, rejection < -25.0, "%.1f")
    settle = convergence_calls(junk_run, ntaps)
    judge("calls from apply to -20 dB with gaps", settle if settle else -1, settle is not None, "%d")
    print("  %-44s %12d" % ("valid vectors of %d" % cycles, sum(junk_run.stream.valid)))

    print("\n%.1f s" % (time.time() - started))
    if failures:
        print("LOOP GAINS FAIL: " + ", ".join(failures))
        return 1
    print("LOOP GAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
