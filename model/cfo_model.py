"""Bit-exact reference model of the Alpheratz-CFO data path and estimator."""

import math

import numpy as np

LANES = 8
SYMBOLS = 8 * LANES
HALF = SYMBOLS // 2
FRAME = 2048
WINDOW = 256
TURN = 1 << 24

K_C = round(2 ** 12 * 8 / LANES)
K_F = round(2 ** 12 * 16 / LANES)
ALIAS = round(2 ** 20 / LANES)

STAGE_NONE, STAGE_ACQUIRE, STAGE_COARSE, STAGE_TRACK = 0, 1, 2, 3
# acquisition thresholds from stage NONE or ACQUIRE, and from COARSE or TRACK
ACQUIRE_ENTER = 1 << 15
ACQUIRE_LEAVE = 1 << 16
# half an LSB for each of the 8 x 255 floored products in a window's d
DIFFERENTIAL_BIAS = 1020


# Fixed-point arithmetic

def wrap(value, bits):
    """Two's complement wrap of an integer or int64 array."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def round_half_even_256(value):
    floor = value >> 8
    rest = value & 255
    up = (rest > 128) | ((rest == 128) & ((floor & 1) == 1))
    return floor + up.astype(np.int64)


# Tables

def sine_table(phase_bits=10, amplitude=256):
    entries = 1 << (phase_bits - 2)
    return np.array([round(amplitude * math.sin(math.pi / 2 * (i + 0.5) / entries))
                     for i in range(entries)], dtype=np.int64)


TABLE = sine_table()
HANN = np.array([round(32768 * 0.5 * (1 - math.cos(2 * math.pi * n / 256)))
                 for n in range(256)], dtype=np.int64)
TWIDDLE_C = np.array([round(16384 * math.cos(2 * math.pi * e / 256)) for e in range(128)],
                     dtype=np.int64)
TWIDDLE_S = np.array([round(16384 * math.sin(2 * math.pi * e / 256)) for e in range(128)],
                     dtype=np.int64)
ATAN = [round(2 ** 16 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
BITREV = np.array([int(f"{n:08b}"[::-1], 2) for n in range(256)], dtype=np.int64)


# Lane arithmetic

def sincos(phase, table=TABLE, phase_bits=10):
    """Sine and cosine of a 24-bit phase from the quarter-wave table."""
    entries = len(table)
    u = (np.asarray(phase, dtype=np.int64) % TURN) >> (24 - phase_bits)
    quadrant = u >> (phase_bits - 2)
    index = u & (entries - 1)
    direct = table[index]
    mirror = table[entries - 1 - index]
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [direct, mirror, -direct], -mirror)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [mirror, -direct, -mirror], direct)
    return sine, cosine


def derotate(i_in, q_in, lane_phase, table=TABLE, phase_bits=10):
    """One lane: (I + jQ) * exp(-j*angle), rounded half-to-even and saturated."""
    sine, cosine = sincos(lane_phase, table, phase_bits)
    x = i_in * cosine + q_in * sine
    y = q_in * cosine - i_in * sine
    return saturate(round_half_even_256(x), 8), saturate(round_half_even_256(y), 8)


def lane_phases(phase, freq, positions):
    """Lane phase of symbol positions within a polarization, for per-beat phases."""
    return (np.asarray(phase, dtype=np.int64)[:, None] + np.asarray(positions)[None, :] * freq) % TURN


def estimator_position(tile):
    """Position within its polarization of the symbol that a tile raises."""
    est_last = 1 if tile % 2 == 0 else 0
    return (tile % 4) * LANES + (LANES - 1 if est_last else 0)


ESTIMATOR_SYMBOLS = np.array([(tile // 4) * HALF + estimator_position(tile) for tile in range(8)])


# Fourth power and products in the tile

def fourth_power(i_out, q_out):
    a = i_out * i_out - q_out * q_out
    b = 2 * i_out * q_out
    p_i = saturate((a * a - b * b) >> 15, 16)
    p_q = saturate((2 * a * b) >> 15, 16)
    return p_i, p_q


def diff_window_sum(p_i, p_q):
    """Sum of d over one window of beats (axis 0), one column per tile."""
    d_i = (p_i[1:] * p_i[:-1] + p_q[1:] * p_q[:-1]) >> 17
    d_q = (p_q[1:] * p_i[:-1] - p_i[1:] * p_q[:-1]) >> 17
    return wrap(d_i.sum(axis=0), 24), wrap(d_q.sum(axis=0), 24)


def differential_window(tile_i, tile_q):
    """The top's window sum of d over the tiles, with the floor's mean loss added back."""
    return (int(wrap(int(np.sum(tile_i)) + DIFFERENTIAL_BIAS, 32)),
            int(wrap(int(np.sum(tile_q)) + DIFFERENTIAL_BIAS, 32)))


def check_add(check_sum, a_window):
    """Acquisition check sum after one more window of a."""
    return tuple(int(wrap(s + (w >> 6), 32)) for s, w in zip(check_sum, a_window))


# Window sums in the top

def capture_words(p_i, p_q):
    """Capture SRAM words per window beat as columns X_I, X_Q, Y_I, Y_Q."""
    x_i = p_i[:, 0:4].sum(axis=1) >> 2
    x_q = p_q[:, 0:4].sum(axis=1) >> 2
    y_i = p_i[:, 4:8].sum(axis=1) >> 2
    y_q = p_q[:, 4:8].sum(axis=1) >> 2
    return np.stack([x_i, x_q, y_i, y_q], axis=1)


def lag_product_sum(p_i, p_q):
    r_i = p_i >> 6
    r_q = p_q >> 6
    odd_i, even_i = r_i[:, 1::2], r_i[:, 0::2]
    odd_q, even_q = r_q[:, 1::2], r_q[:, 0::2]
    a_i = (odd_i * even_i + odd_q * even_q).sum()
    a_q = (odd_q * even_i - odd_i * even_q).sum()
    return int(wrap(a_i, 32)), int(wrap(a_q, 32))


# Spectrum

def window_load(words):
    return (words * HANN[:, None]) >> 15


def fft_dif(points):
    """In-place DIF FFT of the 256 x 4 point array, output in bit-reversed order."""
    data = points.copy()
    index = np.arange(256)
    for stage in range(8):
        span = 128 >> stage
        upper = index[(index & span) == 0]
        lower = upper + span
        exponent = (upper & (span - 1)) << stage
        cos_e = TWIDDLE_C[exponent][:, None]
        sin_e = TWIDDLE_S[exponent][:, None]
        u = data[upper]
        v = data[lower]
        top = (u + v) >> 1
        t = (u - v) >> 1
        t_i = t[:, 0::2]
        t_q = t[:, 1::2]
        bottom = np.empty_like(t)
        bottom[:, 0::2] = saturate((t_i * cos_e + t_q * sin_e) >> 14, 16)
        bottom[:, 1::2] = saturate((t_q * cos_e - t_i * sin_e) >> 14, 16)
        data[upper] = top
        data[lower] = bottom
    return data


def spectrum(words):
    """Bins of one captured window, in bin order (row k is bin k)."""
    points = fft_dif(window_load(words))
    bins = np.empty_like(points)
    bins[BITREV] = points
    return bins


def bin_power(bins, m):
    return (bins * bins).sum(axis=1) >> (m + 1)


def accumulate_power(power, new, first):
    if first:
        return new.copy()
    return np.minimum(power + new, (1 << 32) - 1)


def peak_search(power):
    """Peak bin, interpolation q and the coarse estimate before the alias choice."""
    peak = int(np.argmax(power))
    left = int(power[(peak - 1) % 256])
    centre = int(power[peak])
    right = int(power[(peak + 1) % 256])
    num = left - right
    den = left - 2 * centre + right
    if den == 0:
        q = 0
    else:
        q = abs(256 * num) // abs(den)
        if (num < 0) != (den < 0):
            q = -q
    signed_bin = peak if peak < 128 else peak - 256
    coarse = ((signed_bin * 512 + q) * K_C) >> 12
    return peak, q, coarse


def alias_choice(coarse, acquisition):
    """Alias coarse + n*ALIAS nearest the acquisition estimate, the lower one on a tie."""
    n = -((coarse - acquisition + ALIAS // 2) // ALIAS)
    return coarse + n * ALIAS


# Angles

def cordic(x, y):
    """Vectoring CORDIC angle of (x, y), 16-bit, 2^16 to a turn."""
    theta = 0
    if x < 0:
        x, y = -x, -y
        theta = 1 << 15
    for i in range(16):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            theta += ATAN[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            theta -= ATAN[i]
    return int(wrap(theta, 16))


def acquisition_estimate(a_sum):
    return cordic(a_sum[0], a_sum[1]) * 64


def fine_estimate(d_sum):
    return (cordic(d_sum[0], d_sum[1]) * K_F) >> 12


# Loop filter

def gains_fields(gains):
    return gains & 3, (gains >> 4) & 7, (gains >> 8) & 1


def choose_stage(acquisition, coarse_alias, fine, checked=True, acquiring=True):
    """Stage and error of a period that is not held. Without a check only the fine estimate counts."""
    if not checked:
        return STAGE_TRACK, fine
    limit = ACQUIRE_ENTER if acquiring else ACQUIRE_LEAVE
    if abs(acquisition) >= limit:
        return STAGE_ACQUIRE, acquisition
    if abs(coarse_alias) >= 1 << 11:
        return STAGE_COARSE, coarse_alias
    return STAGE_TRACK, fine


def loop_filter(stage, error, freq, acc, gains):
    """New (freq, acc) after one period; freq is unsigned 24-bit."""
    if stage != STAGE_TRACK:
        return (freq + error) % TURN, 0
    kp, ki, ki_en = gains_fields(gains)
    if ki_en:
        acc = int(wrap(acc + ((error << 8) >> ki), 32))
    else:
        acc = 0
    return (freq + (error >> kp) + (acc >> 8)) % TURN, acc


def signed24(word):
    return int(wrap(word, 24))
