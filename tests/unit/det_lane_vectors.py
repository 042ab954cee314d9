#!/usr/bin/env python3
# ==========================================================================
# det_lane_vectors.py  Detector lane vectors from the reference model
# ==========================================================================
"""Write issue vectors for tests/unit/det_lane_tb.sv.

Usage: det_lane_vectors.py OUTDIR

Each vector is one line of 148 hex digits: the context and window given
to the lane, then the model's results of lane_issue().

  bits 159:0    context in
  bits 415:160  window
  bits 575:416  context out
  bit  576      dec_valid
  bits 584:577  dec_j
  bit  585      dec_bit
  bits 587:586  dec_rel
  bit  588      done
  bits 590:589  status

NAME_meta.hex holds the vector count and the configuration fields,
packed from kp in bits 3:0 up to lock_start in bits 46:39.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import numpy as np  # noqa: E402

import wbsd_model as wm  # noqa: E402
import wbsd_signal as sg  # noqa: E402

BURST_POS = 300
BURST_LENGTH = 1300


def pack_cfg(cfg):
    return (cfg["kp"] | cfg["ki"] << 4 | cfg["kt"] << 8 |
            cfg["kp_acq"] << 12 | cfg["ki_acq"] << 16 |
            cfg["rel_shift"] << 20 | cfg["flag_max_err"] << 24 |
            cfg["lock_min"] << 28 | cfg["lock_start"] << 39)


def vector(ctx, win, cfg):
    new, dv, dj, db, dr, done, status = wm.lane_issue(ctx, win, cfg)
    word = (ctx | win << 160 | new << 416 | dv << 576 | dj << 577 |
            db << 585 | dr << 586 | done << 588 | status << 589)
    return word, new, done


# ==========================================================================
# Bursts through the lane
# ==========================================================================

def burst_vectors(rng, cfg, freq, frac, kind="clean"):
    levels = sg.burst_levels(sg.random_data(rng))
    if kind == "flag":
        bits = wm.TRAINING_BITS + [1, 0, 1, 0, 1, 0, 1, 0] + sg.random_data(rng)
        levels = wm._levels(bits, wm.LEVEL_BEFORE)
    envelope = None
    if kind == "fade":
        envelope = [100.0] * 60 + [0.0] * (len(levels) - 60)
    phase = rng.uniform(0, 2 * np.pi)
    signal = sg.gmsk_burst(levels, BURST_POS, frac, freq, phase,
                           BURST_LENGTH, envelope=envelope)
    samples = sg.quantize(signal)
    words = wm.segment_words(samples)
    hyp = int(round(freq / 300.0)) % 32
    cand = BURST_POS | hyp << 12
    ctx, w0 = wm.open_context(cand, cfg)
    out = []
    for i in range(wm.ISSUES):
        win = wm.window_at(words, w0 + i - 1)
        word, ctx, done = vector(ctx, win, cfg)
        out.append(word)
        if done:
            break
    return out


# ==========================================================================
# Random and corner contexts
# ==========================================================================

def random_window(gen):
    style = gen.randrange(6)
    if style == 0:
        return 0
    if style == 1:
        # Full-scale corners drive the derotation and filter sums to their
        # largest values.
        sample = gen.choice([0x8080, 0x7F7F, 0x807F, 0x7F80])
        return sum(sample << (16 * k) for k in range(16))
    if style == 2:
        return sum(gen.choice([0x8080, 0x7F7F, 0x807F, 0x7F80]) << (16 * k)
                   for k in range(16))
    return gen.getrandbits(256)


def random_pm(gen):
    style = gen.randrange(5)
    if style == 0:
        return [gen.getrandbits(14) for _ in range(4)]
    base = gen.getrandbits(14)
    if style == 1:
        # Ties and half-range differences, the edges of the modulo compare
        offsets = [gen.choice([0, 8192, 1, 8191, 8193, 16383]) for _ in range(4)]
        return [(base + o) & 0x3FFF for o in offsets]
    if style == 2:
        # Parity gap near its limit
        gap = gen.choice([2046, 2047, 2048, 2049, 2050, 4000, 8191, 8192])
        sign = gen.choice([1, -1])
        odd = (base - sign * gap) & 0x3FFF
        return [base, odd, (base - gen.randrange(64)) & 0x3FFF,
                (odd - gen.randrange(64)) & 0x3FFF]
    spread = gen.choice([16, 256, 4096])
    return [(base + gen.randrange(spread)) & 0x3FFF for _ in range(4)]


SPECIAL_ISSUES = [0, 1, 3, 4, 5, 23, 24, 25, 27, 28, 31, 35, 36, 100, 219,
                  220, 226, 227]


def random_context(gen, cfg):
    fields = {name: 0 for name in wm.CTX_FIELDS}
    fields["phi"] = gen.getrandbits(16)
    fields["omega"] = wm.wrap(gen.getrandbits(16), 16)
    if gen.randrange(4) == 0:
        fields["delta"] = gen.choice([-512, -511, -384, -257, -256, -255,
                                      -129, -128, -1, 0, 127, 128, 255,
                                      256, 383, 384, 511, 512])
    else:
        fields["delta"] = gen.randint(-512, 512)
    pm = random_pm(gen)
    for q in range(4):
        fields["pm%d" % q] = pm[q]
    fields["path"] = gen.getrandbits(16)
    fields["yp_re"] = gen.randint(-64, 63)
    fields["yp_im"] = gen.randint(-64, 63)
    fields["qp"] = gen.randrange(4)
    fields["dirp"] = gen.randrange(2)
    if gen.randrange(2):
        fields["issue"] = gen.choice(SPECIAL_ISSUES +
                                     [cfg["lock_start"] - 1, cfg["lock_start"]])
        fields["issue"] = max(0, min(wm.ISSUES - 1, fields["issue"]))
    else:
        fields["issue"] = gen.randrange(wm.ISSUES)
    if gen.randrange(3) == 0:
        fields["lock"] = max(0, min(2047, cfg["lock_min"] + gen.randint(-40, 40)))
    else:
        fields["lock"] = gen.getrandbits(11)
    fields["ferr"] = gen.choice([0, 1, cfg["flag_max_err"], 14, 15,
                                 gen.randrange(16)])
    fields["r"] = gen.randint(2, 5)
    return wm.ctx_pack(fields)


def random_cfg(gen):
    cfg = dict(wm.DEFAULT_CFG)
    for name in ("kp", "ki", "kt", "kp_acq", "ki_acq", "rel_shift",
                 "flag_max_err"):
        cfg[name] = gen.randrange(16)
    cfg["lock_min"] = gen.getrandbits(11)
    cfg["lock_start"] = gen.randrange(256)
    return cfg


def write_set(outdir, name, cfg, vectors):
    with open(os.path.join(outdir, "vec_%s.hex" % name), "w") as handle:
        for word in vectors:
            handle.write("%0148x\n" % word)
    with open(os.path.join(outdir, "vec_%s_meta.hex" % name), "w") as handle:
        handle.write("%016x\n" % len(vectors))
        handle.write("%016x\n" % pack_cfg(cfg))
    print("%-8s %5d vectors" % (name, len(vectors)))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: det_lane_vectors.py OUTDIR")
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    rng = np.random.default_rng(11)
    gen = random.Random(5)

    # Default configuration: whole bursts, then random contexts
    cfg = dict(wm.DEFAULT_CFG)
    vectors = []
    for freq, frac, kind in [(0.0, 0.0, "clean"), (1250.0, 0.25, "clean"),
                             (-2850.0, 0.5, "clean"), (4400.0, 0.75, "clean"),
                             (-600.0, 0.9, "flag"), (600.0, 0.3, "fade")]:
        vectors += burst_vectors(rng, cfg, freq, frac, kind)
    for _ in range(2000):
        ctx = random_context(gen, cfg)
        vectors.append(vector(ctx, random_window(gen), cfg)[0])
    write_set(outdir, "default", cfg, vectors)

    # Random configurations: random and corner contexts, one burst each
    for index in range(3):
        cfg = random_cfg(gen)
        vectors = burst_vectors(rng, cfg, gen.uniform(-4000, 4000),
                                gen.random())
        for _ in range(3000):
            ctx = random_context(gen, cfg)
            vectors.append(vector(ctx, random_window(gen), cfg)[0])
        write_set(outdir, "random%d" % index, cfg, vectors)

    # Largest gains and finest reliability, half of the windows zero so that
    # path metric ties and zero margins reach the compare
    cfg = dict(wm.DEFAULT_CFG)
    cfg.update(kp=0, ki=0, kt=0, kp_acq=0, ki_acq=0, rel_shift=0,
               flag_max_err=0, lock_min=600, lock_start=30)
    vectors = []
    for _ in range(3000):
        ctx = random_context(gen, cfg)
        win = 0 if gen.randrange(2) else random_window(gen)
        vectors.append(vector(ctx, win, cfg)[0])
    write_set(outdir, "corner", cfg, vectors)


if __name__ == "__main__":
    main()
