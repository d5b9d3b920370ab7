#!/usr/bin/env python3
"""Checks of the model's parts against independent computations."""

import math
import sys
from fractions import Fraction

import numpy as np

import cfo_model as cm
from block import Scenario, simulate
from stimulus import AMPLITUDE, data_hash, exact_symbols, test_symbols

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def exact_round_half_even(numerator, denominator):
    value = Fraction(numerator, denominator)
    return round(value)


# Tables

def check_tables():
    expected = [round(256 * math.sin(math.pi / 2 * (i + 0.5) / 256)) for i in range(256)]
    check("quarter-wave table against its formula", list(cm.TABLE) == expected,
          f"T[0] = {cm.TABLE[0]}, T[255] = {cm.TABLE[255]}")

    u = np.arange(1024)
    sine, cosine = cm.sincos(u << 14)
    angle = 2 * math.pi * (u + 0.5) / 1024
    check("sine and cosine of every table address",
          np.array_equal(sine, np.round(256 * np.sin(angle))) and
          np.array_equal(cosine, np.round(256 * np.cos(angle))))

    hann = [round(16384 * (1 - math.cos(2 * math.pi * n / 256))) for n in range(256)]
    check("Hann table", list(cm.HANN) == hann and cm.HANN[0] == 0 and cm.HANN[128] == 32768)

    # every rounded value must be far from a half, or the rounding rule would matter
    fractions = [abs(256 * math.sin(math.pi / 2 * (i + 0.5) / 256) % 1 - 0.5) for i in range(256)]
    fractions += [abs(16384 * math.cos(2 * math.pi * e / 256) % 1 - 0.5) for e in range(128)]
    fractions += [abs(16384 * (1 - math.cos(2 * math.pi * n / 256)) % 1 - 0.5) for n in range(256)]
    fractions += [abs(16384 * math.sin(2 * math.pi * e / 256) % 1 - 0.5) for e in range(128)]
    fractions += [abs(2 ** 16 * math.atan(2.0 ** -i) / (2 * math.pi) % 1 - 0.5) for i in range(16)]
    check("no table value near a rounding tie", min(fractions) > 1e-6, f"closest {min(fractions):.2e}")


# Lane

def check_rounding():
    values = np.arange(-(1 << 17), 1 << 17)
    model = cm.round_half_even_256(values)
    reference = np.array([exact_round_half_even(int(v), 256) for v in values[::97]])
    check("round half-to-even against exact fractions", np.array_equal(model[::97], reference))


def check_lane():
    rng = np.random.default_rng(5)
    i_in = rng.integers(-128, 128, 2000)
    q_in = rng.integers(-128, 128, 2000)
    phase = rng.integers(0, cm.TURN, 2000)
    i_out, q_out = cm.derotate(i_in, q_in, phase)
    failures = 0
    for k in range(2000):
        u = int(phase[k]) >> 14
        angle = 2 * math.pi * (u + 0.5) / 1024
        s = round(256 * math.sin(angle))
        c = round(256 * math.cos(angle))
        x = exact_round_half_even(int(i_in[k]) * c + int(q_in[k]) * s, 256)
        y = exact_round_half_even(int(q_in[k]) * c - int(i_in[k]) * s, 256)
        x, y = min(max(x, -128), 127), min(max(y, -128), 127)
        failures += (x, y) != (int(i_out[k]), int(q_out[k]))
    check("lane against a scalar rotation with the same table", failures == 0, f"{failures} mismatches")


def check_stimulus():
    beats = np.array([0, 1, 2047, 123456])
    h_reference = []
    for n in beats:
        for m in range(64):
            h = ((int(n) * 64 + m) * 2654435761 + 7) % 2 ** 32
            h ^= h >> 15
            h = (h * 2246822519) % 2 ** 32
            h ^= h >> 13
            h_reference.append(h)
    h_model = data_hash(beats.astype(np.int64), np.arange(64, dtype=np.int64), 7).ravel()
    check("test signal hash against scalar arithmetic", list(h_model) == h_reference)

    offset = 493448
    beats = np.arange(100)
    i_in, q_in = test_symbols(offset, 1, beats)
    positions = np.arange(64) % 32
    polarization_turn = (np.arange(64) // 32) << 22
    phases = (beats * 32 * offset) % cm.TURN
    lane = (phases[:, None] + positions[None, :] * offset + polarization_turn[None, :]) % cm.TURN
    i_out, q_out = cm.derotate(i_in, q_in, lane)
    worst = max(np.abs(np.abs(i_out) - AMPLITUDE).max(), np.abs(np.abs(q_out) - AMPLITUDE).max())
    check("test signal undone by a lane at freq = F", worst <= 2, f"worst {worst} LSB from +-{AMPLITUDE}")

    exact_i, exact_q = exact_symbols(offset, 1, beats)
    worst = max(np.abs(exact_i - i_in).max(), np.abs(exact_q - q_in).max())
    check("exactly rotated input within 2 LSB of the test signal", worst <= 2, f"worst {worst} LSB")


# Fourth power and products

def check_fourth_power():
    values = np.arange(-128, 128)
    i_out, q_out = np.meshgrid(values, values)
    p_i, p_q = cm.fourth_power(i_out.ravel(), q_out.ravel())
    z = (i_out.ravel() + 1j * q_out.ravel()).astype(complex) ** 4
    ref_i = np.clip(np.floor(z.real / 32768), -32768, 32767)
    ref_q = np.clip(np.floor(z.imag / 32768), -32768, 32767)
    check("fourth power against complex z^4 / 2^15", np.array_equal(p_i, ref_i) and np.array_equal(p_q, ref_q))


def check_products():
    rng = np.random.default_rng(9)
    p_i = rng.integers(-32768, 32768, (256, 8))
    p_q = rng.integers(-32768, 32768, (256, 8))
    d_i, d_q = cm.diff_window_sum(p_i, p_q)
    ok = True
    for t in range(8):
        s_i = sum((int(p_i[n, t]) * int(p_i[n - 1, t]) + int(p_q[n, t]) * int(p_q[n - 1, t])) >> 17
                  for n in range(1, 256))
        s_q = sum((int(p_q[n, t]) * int(p_i[n - 1, t]) - int(p_i[n, t]) * int(p_q[n - 1, t])) >> 17
                  for n in range(1, 256))
        ok &= (s_i, s_q) == (int(d_i[t]), int(d_q[t]))
    check("window sum of d, 255 products per tile", ok)

    a = cm.lag_product_sum(p_i, p_q)
    z = (p_i >> 6) + 1j * (p_q >> 6)
    ref = (z[:, 1::2] * np.conj(z[:, 0::2])).sum()
    check("lag-1 sum a against p'(2i+1) conj(p'(2i))", a == (int(ref.real), int(ref.imag)))


# Spectrum

def scalar_fft(points):
    data = [list(map(int, row)) for row in points]
    for stage in range(8):
        span = 128 >> stage
        for base in range(0, 256, 2 * span):
            for k in range(span):
                u, v = data[base + k], data[base + k + span]
                e = k << stage
                c = round(16384 * math.cos(2 * math.pi * e / 256))
                s = round(16384 * math.sin(2 * math.pi * e / 256))
                top = [(a + b) >> 1 for a, b in zip(u, v)]
                t = [(a - b) >> 1 for a, b in zip(u, v)]
                bottom = []
                for pol in range(2):
                    t_i, t_q = t[2 * pol], t[2 * pol + 1]
                    bottom.append(min(max((t_i * c + t_q * s) >> 14, -32768), 32767))
                    bottom.append(min(max((t_q * c - t_i * s) >> 14, -32768), 32767))
                data[base + k], data[base + k + span] = top, bottom
    return [data[int(f"{k:08b}"[::-1], 2)] for k in range(256)]


def check_fft():
    rng = np.random.default_rng(3)
    exact = True
    errors = []
    for trial in range(20):
        words = rng.integers(-32768, 32768, (256, 4)) if trial < 4 else rng.integers(-12000, 12000, (256, 4))
        bins = cm.spectrum(words)
        loaded = cm.window_load(words)
        exact &= bins.tolist() == scalar_fft(loaded)
        if trial < 4:
            continue
        for pol in range(2):
            x = loaded[:, 2 * pol] + 1j * loaded[:, 2 * pol + 1]
            reference = np.fft.fft(x) / 256
            model = bins[:, 2 * pol] + 1j * bins[:, 2 * pol + 1]
            errors.append(np.abs(model - reference))
    errors = np.concatenate(errors)
    rms = math.sqrt((errors ** 2).mean())
    check("FFT against a scalar radix-2 DIF", exact)
    check("FFT against numpy FFT / 256", rms < 1.5 and errors.max() < 8,
          f"RMS error {rms:.2f} LSB, worst {errors.max():.2f} LSB")

    tone = np.zeros((256, 4), dtype=np.int64)
    n = np.arange(256)
    tone[:, 0] = np.round(8000 * np.cos(2 * np.pi * 37 * n / 256))
    tone[:, 1] = np.round(8000 * np.sin(2 * np.pi * 37 * n / 256))
    power = cm.bin_power(cm.spectrum(tone), 0)
    check("FFT bin order of a tone at bin 37", int(np.argmax(power)) == 37)


def check_peak_search():
    ok = True
    rng = np.random.default_rng(4)
    for _ in range(200):
        peak = int(rng.integers(0, 256))
        power = rng.integers(0, 1000, 256)
        power[peak] = 100000
        power[(peak - 1) % 256] = int(rng.integers(0, 100000))
        power[(peak + 1) % 256] = int(rng.integers(0, 100000))
        k, q, coarse = cm.peak_search(power)
        left, right = int(power[(peak - 1) % 256]), int(power[(peak + 1) % 256])
        num = left - right
        den = left - 2 * 100000 + right
        expected = int(Fraction(256 * num, den)) if den else 0
        signed_bin = peak if peak < 128 else peak - 256
        ok &= (k, q, coarse) == (peak, expected, signed_bin * 512 + expected) and abs(q) <= 256
    tie = np.zeros(256, dtype=np.int64)
    tie[[20, 90]] = 5
    ok &= cm.peak_search(tie)[0] == 20
    flat = np.full(256, 7, dtype=np.int64)
    ok &= cm.peak_search(flat)[:2] == (0, 0)
    check("peak search, interpolation, ties and zero denominator", ok)


def check_alias():
    rng = np.random.default_rng(6)
    ok = True
    for _ in range(2000):
        coarse = int(rng.integers(-70000, 70000))
        acquisition = int(rng.integers(-2 ** 21, 2 ** 21)) // 64 * 64
        candidates = [coarse + n * cm.ALIAS for n in range(-40, 41)]
        best = min(candidates, key=lambda c: (abs(c - acquisition), c))
        ok &= cm.alias_choice(coarse, acquisition) == best
    ok &= cm.alias_choice(0, 65536) == 0 and cm.alias_choice(0, -65536) == -131072
    check("alias choice against a search, lower on a tie", ok)


# Angles

def check_cordic():
    rng = np.random.default_rng(8)
    worst = {}
    for _ in range(6000):
        bits = int(rng.integers(8, 32))
        angle = rng.uniform(-math.pi, math.pi)
        x = int(round((2 ** bits - 1) * math.cos(angle)))
        y = int(round((2 ** bits - 1) * math.sin(angle)))
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        error = abs((cm.cordic(x, y) - exact + 32768) % 65536 - 32768)
        band = "below 2^16" if bits < 16 else "2^16 and above"
        worst[band] = max(worst.get(band, 0), error)
    for x, y in [(-2 ** 31, 0), (-2 ** 31, -2 ** 31), (2 ** 31 - 1, 2 ** 31 - 1), (0, -2 ** 31)]:
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        error = abs((cm.cordic(x, y) - exact + 32768) % 65536 - 32768)
        worst["2^16 and above"] = max(worst["2^16 and above"], error)
    check("CORDIC against math.atan2, magnitude 2^16 and above", worst["2^16 and above"] < 4,
          f"worst {worst['2^16 and above']:.2f} of 2^16 per turn, {worst['below 2^16']:.1f} below 2^16")


# Loop filter

def check_loop_filter():
    ok = cm.loop_filter(cm.STAGE_ACQUIRE, 100000, 16777000, 5, 0x141) == ((16777000 + 100000) % 2 ** 24, 0)
    freq, acc = cm.loop_filter(cm.STAGE_TRACK, 100, 1000, 0, 0x141)
    ok &= (freq, acc) == (1000 + 50 + (1600 >> 8), 1600)
    freq, acc = cm.loop_filter(cm.STAGE_TRACK, -3, 1000, 0, 0x013)
    ok &= (freq, acc) == (1000 - 1, 0)
    freq, acc = cm.loop_filter(cm.STAGE_TRACK, -1, 0, -300, 0x170)
    ok &= (freq, acc) == ((-1 + ((-300 - 2) >> 8)) % 2 ** 24, -302)
    check("loop filter stages and PI arithmetic", ok)


# Block

def check_block():
    scenario = Scenario(offset=493448, frames=16)
    full, _ = simulate(scenario, all_lanes=True)
    fast, _ = simulate(scenario, all_lanes=False)
    check("all-lane and estimator-lane simulations give the same registers", full == fast)

    records, block = simulate(Scenario(offset=20000, accum=1, check=0, frames=20))
    frames = [d["frame"] for d in block.decisions]
    updates = [r["frame"] for r in records if r["status"] >> 16 != (records[r["frame"] - 1]["status"] >> 16)
               if r["frame"]]
    check("loop delay at M = 1: decisions at 4, 8, 12, updates at 5, 9, 13",
          frames[:3] == [4, 8, 12] and updates[:3] == [5, 9, 13], f"{frames} {updates}")

    valid = np.ones(8 * 2048, dtype=bool)
    valid[0] = False
    valid[2048 + 100: 2048 + 1900] = False
    records, block = simulate(Scenario(offset=20000, accum=0, mode=0, frames=6, valid=valid))
    frames = [d["frame"] for d in block.decisions]
    check("incomplete window counted and skipped", records[-1]["discards"] == 1 and frames == [4, 5], str(frames))

    records, block = simulate(Scenario(offset=20000, accum=0, check=0, mode=1, frames=10, manual_writes={3: 12345}))
    ok = records[3]["status"] >> 10 & 1 == 1 and records[4]["freq"] == 12345 and records[4]["status"] >> 16 == 0
    ok &= [d["period_start"] for d in block.decisions][:2] == [1, 4]
    check("manual word applied at the next frame start, loop update dropped", ok)


def check_acquisition_check():
    ok = cm.choose_stage(40000, 0, 5, checked=True, acquiring=True) == (cm.STAGE_ACQUIRE, 40000)
    ok &= cm.choose_stage(40000, 0, 5, checked=True, acquiring=False) == (cm.STAGE_TRACK, 5)
    ok &= cm.choose_stage(-65536, 0, 5, checked=True, acquiring=False) == (cm.STAGE_ACQUIRE, -65536)
    ok &= cm.choose_stage(-65535, 3000, 5, checked=True, acquiring=False) == (cm.STAGE_COARSE, 3000)
    ok &= cm.choose_stage(90000, 3000, 5, checked=False, acquiring=False) == (cm.STAGE_TRACK, 5)
    check("stage thresholds: 2^15 to enter, 2^16 to leave, fine alone without a check", ok)

    # Windows 1 to 8 make the first check of 2^3, so periods 1 to 7 are
    # held and update nothing, and period 8 is decided in frame 10.
    records, block = simulate(Scenario(offset=493448, accum=0, check=3, frames=24))
    starts = [d["period_start"] for d in block.decisions]
    checked = [d["frame"] for d in block.decisions if d["checked"]]
    first_update = next(r["frame"] for r in records if r["status"] >> 16)
    ok = starts[:8] == list(range(1, 9)) and all(r["freq"] == 0 for r in records[:11])
    ok &= first_update == 11 and block.decisions[7]["stage"] == cm.STAGE_ACQUIRE
    # The ACQUIRE update at 11 leaves out windows 9 and 10: the next check is
    # windows 11 to 18, taken by period 18 and decided in frame 20.
    ok &= checked[:2] == [10, 20]
    check("held periods until the first check, and a new check after an ACQUIRE update", ok,
          f"starts {starts[:9]}, checked at {checked[:3]}, first update {first_update}")

    # In TRACK at M = 0 the two windows in flight to each update count, so a
    # check of 2^3 ends every eighth frame.
    records, block = simulate(Scenario(offset=300, accum=0, check=3, frames=60))
    track = [d["frame"] for d in block.decisions if d["checked"] and d["stage"] == cm.STAGE_TRACK]
    gaps = sorted(set(b - a for a, b in zip(track, track[1:])))
    check("checks in TRACK count every complete window", bool(track) and max(gaps) <= 9, f"{track}")

    # a manual word clears the stage and starts the check again
    records, block = simulate(Scenario(offset=300, accum=0, check=2, frames=30, manual_writes={20: 0}))
    stages = [r["status"] >> 8 & 3 for r in records]
    ok = stages[19] == cm.STAGE_TRACK and stages[21] == cm.STAGE_NONE and records[21]["freq"] == 0
    check("manual word clears the stage", ok, f"stages {stages[18:26]}")


def main():
    for step in (check_tables, check_rounding, check_lane, check_stimulus, check_fourth_power,
                 check_products, check_fft, check_peak_search, check_alias, check_cordic,
                 check_loop_filter, check_block, check_acquisition_check):
        try:
            step()
        except Exception as error:
            check(step.__name__, False, f"raised {error!r}")
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
