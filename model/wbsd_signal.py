# ==========================================================================
# wbsd_signal.py  GMSK burst and noise stimulus generator
# ==========================================================================
"""Stimulus for the model tests and the bench cases.

Floating point is used here only to make test input; every sample is
quantized to 8-bit I and Q before the model sees it.
"""

import numpy as np

import wbsd_model as wm

SYMBOL_RATE = 9600.0
SPS = 4
OVERSAMPLE = 32


def _phase_pulse_table(bt=wm.GMSK_BT, span=wm.GMSK_SPAN):
    # q(t) sampled at OVERSAMPLE points a sample, t in samples from the
    # start of the frequency pulse, 0 to 1/2
    points = span * SPS * OVERSAMPLE
    t = (np.arange(points) + 0.5) / (SPS * OVERSAMPLE) - span / 2
    freq = np.array([wm.gauss_freq_pulse(u, bt) for u in t])
    q = np.cumsum(freq)
    return 0.5 * q / q[-1]


PHASE_PULSE = _phase_pulse_table()


def burst_levels(data_bits):
    """NRZI levels of one burst: preamble, then the given bits."""
    bits = wm.PREAMBLE_BITS + list(data_bits)
    return wm._levels(bits, wm.LEVEL_BEFORE)


def random_data(rng, count=wm.BURST_SYMBOLS - 32):
    return [int(b) for b in rng.integers(0, 2, count)]


def gmsk_burst(levels, pos, frac, freq_hz, phase, length,
               amplitude=100.0, envelope=None, lead=2, tail=2):
    """Complex baseband of one burst, as floats over samples 0..length-1.

    Symbol k's frequency pulse is centred at pos + frac + 4 k + 1.5. The
    burst is preceded by lead symbols and followed by tail symbols at the
    level before and after it, with a one-symbol ramp of the envelope.
    envelope, if given, holds one amplitude per symbol of the burst.
    """
    all_levels = ([wm.LEVEL_BEFORE] * lead + list(levels) +
                  [levels[-1]] * tail)
    first = -lead
    n = np.arange(length, dtype=float)
    theta = np.zeros(length)
    span = wm.GMSK_SPAN * SPS
    for k, a in enumerate(all_levels):
        centre = pos + frac + 4 * (first + k) + 1.5
        start = centre - span / 2
        u = n - start
        idx = np.clip((u * OVERSAMPLE).astype(int), 0,
                      len(PHASE_PULSE) - 1)
        q = np.where(u < 0, 0.0, np.where(u >= span, 0.5, PHASE_PULSE[idx]))
        theta += np.pi * a * q
    theta += 2 * np.pi * freq_hz / (SYMBOL_RATE * SPS) * n + phase

    # Envelope per symbol, with a ramp of one symbol at each end
    since = n - pos - frac
    if envelope is None:
        env = np.full(length, amplitude)
    else:
        symbol = np.clip((since // 4).astype(int), 0, len(envelope) - 1)
        env = np.asarray(envelope, dtype=float)[symbol]
    rise = np.clip((since + 4 * lead) / 4.0, 0.0, 1.0)
    fall = np.clip((4 * (len(levels) + tail) - since) / 4.0, 0.0, 1.0)
    return env * rise * fall * np.exp(1j * theta)


def quantize(signal):
    """8-bit I and Q samples, rounded and saturated."""
    i = np.clip(np.round(signal.real), -128, 127).astype(int)
    q = np.clip(np.round(signal.imag), -128, 127).astype(int)
    return [wm.make_sample(int(a), int(b)) for a, b in zip(i, q)]


def noise(rng, length, sigma):
    return sigma * (rng.standard_normal(length) +
                    1j * rng.standard_normal(length)) / np.sqrt(2)


def expected_bits(levels):
    """Hard bits as the lane decides them, bit j from levels j and j - 1."""
    bits = []
    previous = wm.LEVEL_BEFORE
    for a in levels:
        bits.append(1 if a == previous else 0)
        previous = a
    return bits
