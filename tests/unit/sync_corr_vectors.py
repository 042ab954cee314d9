#!/usr/bin/env python3
# ==========================================================================
# sync_corr_vectors.py  Correlator unit vectors from the reference model
# ==========================================================================
"""Writes one folder of vectors per case for tests/unit/sync_corr_tb.sv.

Files, one hex value a line:
  cfg.hex    thresh, flag_share, floor_init
  stim.hex   one cycle a line, {valid, first, slot[1:0], end, end_slot[1:0],
             data[15:0]}
  cand.hex   expected candidates in order, {slot[1:0], data[63:0]}
  done.hex   expected seg_done in order, {candidates so far[15:0], slot[3:0]}
  meta.hex   cycles, candidates, segments, dropped candidates
"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import wbsd_model as wm      # noqa: E402
import wbsd_signal as ws     # noqa: E402

# ==========================================================================
# Segment content
# ==========================================================================


def segment_samples(rng, length, bursts, sigma):
    """Noise plus bursts, each given as (position, Doppler in Hz, amplitude)."""
    signal = ws.noise(rng, length, sigma)
    for pos, freq, amplitude in bursts:
        levels = ws.burst_levels(ws.random_data(rng))
        signal = signal + ws.gmsk_burst(levels, pos, rng.uniform(0, 1), freq,
                                        rng.uniform(0, 2 * np.pi), length,
                                        amplitude=amplitude)
    return ws.quantize(signal)


def random_bursts(rng, length, count, amplitude=(60.0, 110.0)):
    bursts = []
    for _ in range(count):
        pos = int(rng.integers(-100, max(length - 300, 1)))
        bursts.append((pos, rng.uniform(-4800, 4800),
                       rng.uniform(*amplitude)))
    return bursts


# ==========================================================================
# Cases
# ==========================================================================


def case_bursts(rng):
    """Full segments with bursts, some at the acceptance limits."""
    segments = []
    for index in range(4):
        bursts = random_bursts(rng, 4096, 5)
        bursts.append((64 - index, rng.uniform(-4800, 4800), 100.0))
        bursts.append((3136 - 2 + index, rng.uniform(-4800, 4800), 100.0))
        segments.append(segment_samples(rng, 4096, bursts, 8.0))
    return wm.DEFAULT_CFG, segments


def case_early(rng):
    """Segments ended early by a tag change, some with peaks pending."""
    segments = []
    lengths = [1, 3, 2000, 5, 230, 330, 4096, 64, 1500, 3290, 700, 2]
    for length in lengths:
        bursts = []
        if length > 300:
            bursts = random_bursts(rng, length, 2)
            # a preamble that ends just before the segment does, so that its
            # peak is still pending at the end
            pos = min(length - 128 - int(rng.integers(1, 60)), 3100)
            bursts.append((pos, rng.uniform(-4800, 4800), 100.0))
        segments.append(segment_samples(rng, length, bursts, 8.0))
    return wm.DEFAULT_CFG, segments


def case_dense(rng):
    """Low threshold: a peak test passes at most samples and the queue fills."""
    cfg = dict(wm.DEFAULT_CFG)
    cfg["thresh"] = 0
    cfg["flag_share"] = 0
    cfg["floor_init"] = 0
    segments = []
    for length in [4096, 1000, 3280, 4096]:
        bursts = random_bursts(rng, length, 8)
        segments.append(segment_samples(rng, length, bursts, 30.0))
    return cfg, segments


def case_random(rng):
    """Random configuration, strong noise and varied segment lengths."""
    cfg = dict(wm.DEFAULT_CFG)
    cfg["thresh"] = int(rng.integers(0, 40))
    cfg["flag_share"] = int(rng.integers(0, 64))
    cfg["floor_init"] = int(rng.integers(0, 65536))
    segments = []
    for length in [4096, 2500, 3300, 250, 4096]:
        bursts = random_bursts(rng, length, 6, amplitude=(20.0, 127.0))
        segments.append(segment_samples(rng, length, bursts, 40.0))
    return cfg, segments


def case_flush(rng):
    """Low threshold and short segments, so that several peaks are flushed."""
    cfg = dict(wm.DEFAULT_CFG)
    cfg["thresh"] = 4
    cfg["flag_share"] = 0
    cfg["floor_init"] = 0
    segments = []
    for length in [250, 900, 193, 194, 1700, 3263, 3264, 3265, 3330, 260, 2222,
                   1, 3000, 2, 1, 2500, 3]:
        bursts = random_bursts(rng, length, 3) if length > 300 else []
        segments.append(segment_samples(rng, length, bursts, 30.0))
    return cfg, segments


CASES = {
    "bursts": case_bursts,
    "early": case_early,
    "dense": case_dense,
    "random": case_random,
    "flush": case_flush,
}

# ==========================================================================
# Stream and expected results
# ==========================================================================


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def build(name, seed, out_dir, gap_rate):
    rng = np.random.default_rng(seed)
    cfg, segments = CASES[name](rng)

    stim = []
    cands = []
    done = []
    dropped = 0
    for index, samples in enumerate(segments):
        slot = index % 4
        words, drops = wm.corr_segment(samples, cfg)
        cands += [slot << 64 | word for word in words]
        dropped += drops
        done.append(len(cands) << 4 | slot)
        full = len(samples) == wm.SEGMENT_SAMPLES
        for n, sample in enumerate(samples):
            # pauses of the sample stream, some of them long
            while rng.uniform() < gap_rate:
                stim.append(0)
                if rng.uniform() < 0.01:
                    stim += [0] * int(rng.integers(20, 200))
            first = n == 0
            end = False
            end_slot = slot
            if first and index > 0 and len(segments[index - 1]) < wm.SEGMENT_SAMPLES:
                end = True
                end_slot = (index - 1) % 4
            if full and n == len(samples) - 1:
                end = True
            stim.append(1 << 22 | first << 21 | slot << 19 | end << 18 |
                        end_slot << 16 | sample)
    # the last segment, if short, ends with an idle cycle that carries the end
    if len(segments[-1]) < wm.SEGMENT_SAMPLES:
        stim.append(1 << 18 | ((len(segments) - 1) % 4) << 16)
    stim += [0] * 64

    folder = os.path.join(out_dir, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "cfg.hex"),
              [cfg["thresh"], cfg["flag_share"], cfg["floor_init"]], 4)
    write_hex(os.path.join(folder, "stim.hex"), stim, 6)
    write_hex(os.path.join(folder, "cand.hex"), cands or [0], 17)
    write_hex(os.path.join(folder, "done.hex"), done, 5)
    write_hex(os.path.join(folder, "meta.hex"),
              [len(stim), len(cands), len(done), dropped], 8)
    print("%-7s %6d cycles %4d candidates %3d dropped %2d segments" %
          (name, len(stim), len(cands), dropped, len(done)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(HERE, "..", "..", "build",
                                                      "unit", "sync_corr"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gap-rate", type=float, default=0.15)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for offset, name in enumerate(args.cases):
        build(name, args.seed * 100 + offset, args.out, args.gap_rate)


if __name__ == "__main__":
    main()
