"""Estimator test signal shared by the model and the testbench."""

import numpy as np

from cfo_model import HALF, SYMBOLS, TURN, round_half_even_256, saturate, sincos

AMPLITUDE = 90
MASK32 = 0xFFFFFFFF


def data_hash(beats, symbols, seed):
    # uint64 products wrap modulo 2^64, which keeps every result exact modulo 2^32
    index = beats.astype(np.uint64)[:, None] * np.uint64(SYMBOLS) + symbols.astype(np.uint64)[None, :]
    h = (index * np.uint64(2654435761) + np.uint64(seed)) & np.uint64(MASK32)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(2246822519)) & np.uint64(MASK32)
    h ^= h >> np.uint64(13)
    return h.astype(np.int64)


def data_symbols(h, amplitude, modulation):
    """QPSK at +-amplitude, or 16-QAM at +-amplitude/3 and +-amplitude, from the hash's low bits."""
    if modulation == "qpsk":
        return np.where(h & 1, -amplitude, amplitude), np.where(h & 2, -amplitude, amplitude)
    if modulation == "qam16":
        inner = amplitude // 3
        i_data = np.where(h & 1, -1, 1) * np.where(h & 4, inner, amplitude)
        q_data = np.where(h & 2, -1, 1) * np.where(h & 8, inner, amplitude)
        return i_data, q_data
    raise ValueError(f"unknown modulation {modulation}")


def test_symbols(offset, seed, beats, symbols=None, amplitude=AMPLITUDE, modulation="qpsk"):
    """Input I and Q (beats x symbols) of valid beats rotated by the offset word."""
    beats = np.asarray(beats, dtype=np.int64)
    symbols = np.arange(SYMBOLS, dtype=np.int64) if symbols is None else np.asarray(symbols, dtype=np.int64)
    h = data_hash(beats, symbols, seed)
    i_data, q_data = data_symbols(h, amplitude, modulation)

    polarization = symbols // HALF
    tau = beats[:, None] * HALF + (symbols % HALF)[None, :]
    psi = (offset * tau + polarization[None, :] * (1 << 22)) % TURN
    sine, cosine = sincos(psi)
    i_in = saturate(round_half_even_256(i_data * cosine - q_data * sine), 8)
    q_in = saturate(round_half_even_256(q_data * cosine + i_data * sine), 8)
    return i_in, q_in


def exact_symbols(offset, seed, beats, symbols=None, amplitude=AMPLITUDE, modulation="qpsk"):
    """The same data rotated exactly, without the table, for analysis only."""
    beats = np.asarray(beats, dtype=np.int64)
    symbols = np.arange(SYMBOLS, dtype=np.int64) if symbols is None else np.asarray(symbols, dtype=np.int64)
    h = data_hash(beats, symbols, seed)
    i_data, q_data = data_symbols(h, amplitude, modulation)

    polarization = symbols // HALF
    tau = beats[:, None] * HALF + (symbols % HALF)[None, :]
    angle = ((offset * tau + polarization[None, :] * (1 << 22)) % TURN) * (2 * np.pi / TURN)
    i_in = np.clip(np.round(i_data * np.cos(angle) - q_data * np.sin(angle)), -128, 127)
    q_in = np.clip(np.round(q_data * np.cos(angle) + i_data * np.sin(angle)), -128, 127)
    return i_in.astype(np.int64), q_in.astype(np.int64)
