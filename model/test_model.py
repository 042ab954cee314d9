#!/usr/bin/env python3
# ==========================================================================
# test_model.py  Quick self-check of the reference model
# ==========================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import wbsd_model as wm
import wbsd_signal as sg

POS = 700
LENGTH = 2000

# Doppler (Hz) and fractional timing offset (samples) of each burst
OFFSETS = [
    (0.0, 0.0),
    (1250.0, 0.25),
    (-2900.0, 0.5),
    (4400.0, 0.75),
    (-4400.0, 0.9),
    (3300.0, 0.1),
    (-600.0, 0.6),
]


def check_helpers():
    assert wm.wrap(0x1ff, 9) == -1
    assert wm.wrap(0x100, 9) == -256
    assert wm.sat(300, 9) == 255
    assert wm.sat(-300, 9) == -256
    assert wm.asr(-5, 1) == -3
    assert wm.rnd(-64, 7) == 0
    assert wm.rnd(64, 7) == 1
    fields = {name: 0 for name in wm.CTX_FIELDS}
    fields["omega"] = -2048
    fields["delta"] = -300
    fields["yp_im"] = -5
    fields["done"] = 1
    assert wm.ctx_unpack(wm.ctx_pack(fields)) == fields
    assert wm.ctx_pack(fields) >> 159 == 1


def check_tables():
    assert sum(1 for t in wm.TRAINING_BITS if t) == 12
    assert wm.FLAG_WORD == 0x7E
    for m in range(16):
        assert wm.project(1000, -700, m + 16) == -wm.project(1000, -700, m)
    for row in wm.MF_COEF:
        assert len(row) == 8 and max(row) <= 127 and min(row) >= 0
    assert wm.MF_COEF[0][3] == 127


def check_burst(rng, freq, frac):
    levels = sg.burst_levels(sg.random_data(rng))
    phase = rng.uniform(0, 2 * np.pi)
    signal = sg.gmsk_burst(levels, POS, frac, freq, phase, LENGTH)
    samples = sg.quantize(signal)

    cands, dropped = wm.corr_segment(samples)
    assert dropped == 0
    words = wm.segment_words(samples)
    hits = [c for c in cands if abs(wm.decode_candidate(c)["pos"] - POS) <= 4]
    assert len(hits) == 1, (freq, frac, [wm.decode_candidate(c) for c in cands])
    cand = wm.decode_candidate(hits[0])
    assert abs(cand["pos"] - POS) <= 1, cand
    hyp = int(round(freq / 300.0)) % 32
    assert cand["hyp"] == hyp, (cand, hyp)

    # Every other candidate of the burst must close without a record.
    for other in cands:
        if other != hits[0]:
            status, record, _, _ = wm.run_burst(other, words, 0x5A5)
            assert record is None, (freq, frac, wm.decode_candidate(other))

    status, record, bits, rels = wm.run_burst(hits[0], words, 0x5A5)
    assert status == 1, (freq, frac, status)
    assert len(record) == wm.RECORD_WORDS
    assert record[0] & 0xFFF == cand["pos"]
    assert (record[0] >> 12) & 0xFFF == 0x5A5

    expected = sg.expected_bits(levels)
    errors = [j for j in range(wm.BURST_SYMBOLS) if bits[j] != expected[j]]
    assert not errors, (freq, frac, errors)
    flag = [bits[j] for j in range(24, 32)]
    assert flag == wm.FLAG_BITS
    return cand, len(cands), min(rels[32:216])


def check_segments():
    # A tag change ends a segment early only before its 4,096th sample.
    stream = ([(1, 0)] * 2000 + [(2, 0)] * wm.SEGMENT_SAMPLES +
              [(3, 0)] * wm.SEGMENT_SAMPLES)
    segments = wm.split_segments(stream)
    assert [(t, len(s), e) for t, s, e in segments] == [
        (1, 2000, True), (2, 4096, False), (3, 4096, False)]
    results, counters = wm.model_block(stream)
    assert counters["SEGMENTS"] == 3 and counters["EARLY_ENDS"] == 1
    assert counters["CAND_QUEUED"] == 0 and not results[0]["records"]


def check_false_flag(rng):
    # A burst with a corrupted start flag is closed with status 2.
    data = sg.random_data(rng)
    bits = wm.TRAINING_BITS + [1, 0, 1, 0, 1, 0, 1, 0] + data
    levels = wm._levels(bits, wm.LEVEL_BEFORE)
    signal = sg.gmsk_burst(levels, POS, 0.3, 600.0, 1.0, LENGTH)
    samples = sg.quantize(signal)
    words = wm.segment_words(samples)
    cand = POS | 2 << 12
    status, record, _, _ = wm.run_burst(cand, words, 1)
    assert status == 2 and record is None


def check_lock_loss(rng):
    # A burst that stops after symbol 60 loses lock and is closed with 3.
    levels = sg.burst_levels(sg.random_data(rng))
    envelope = [100.0] * 60 + [0.0] * (len(levels) - 60)
    signal = sg.gmsk_burst(levels, POS, 0.3, 600.0, 1.0, LENGTH,
                           envelope=envelope)
    samples = sg.quantize(signal)
    words = wm.segment_words(samples)
    cand = POS | 2 << 12
    status, record, _, _ = wm.run_burst(cand, words, 1)
    assert status == 3 and record is None


def check_hold(rng):
    # One burst in a whole segment, with the samples held back at the points
    # where its candidate is queued and where its last word is written.
    assert wm.ID_VALUE == 0x57530002
    levels = sg.burst_levels(sg.random_data(rng))
    signal = sg.gmsk_burst(levels, POS, 0.3, 600.0, 1.0, LENGTH)
    samples = sg.quantize(signal) + [0] * (wm.SEGMENT_SAMPLES - LENGTH)
    stream = [(0x5A5, s) for s in samples]
    emitted = wm.emissions(samples)
    queued = [w for _, w in emitted if w is not None]
    assert queued == wm.corr_segment(samples)[0]

    results, counters = wm.model_block(stream)
    whole = wm.held_block(stream, len(stream))
    for name in wm.COUNTER_NAMES:
        if name != "REC_SENT":
            assert whole["counters"][name] == counters[name], name
    assert whole["complete"] == counters["REC_SENT"] == 1
    assert whole["waiting"] == 0

    n, cand = [(n, w) for n, w in emitted if w is not None and
               abs(wm.decode_candidate(w)["pos"] - POS) <= 1][0]
    before = wm.held_block(stream, n)
    after = wm.held_block(stream, n + 1)
    assert (after["counters"]["CAND_QUEUED"] ==
            before["counters"]["CAND_QUEUED"] + 1)
    assert after["waiting"] >= 1 and before["margin"] == 0

    words = wm.segment_words(samples)
    status, record, last = wm.close_issue(cand, words, 0x5A5)
    assert status == 1 and record == results[0]["records"][0] and last == 227
    need = 4 * (wm.open_context(cand)[1] + last + 3)
    assert wm.held_block(stream, need - 1)["complete"] == 0
    assert wm.held_block(stream, need)["complete"] == 1
    return n, need


def main():
    rng = np.random.default_rng(7)
    check_helpers()
    check_tables()
    for freq, frac in OFFSETS:
        cand, count, rel = check_burst(rng, freq, frac)
        print("burst %7.0f Hz %.2f sample: pos %d hyp %2d metric %d, "
              "%d candidates, lowest reliability %d" %
              (freq, frac, cand["pos"], cand["hyp"], cand["metric"], count,
               rel))
    check_segments()
    check_false_flag(rng)
    check_lock_loss(rng)
    queued, closed = check_hold(rng)
    print("held samples: candidate queued by sample %d, record complete "
          "with sample %d" % (queued, closed))
    print("model checks passed")


if __name__ == "__main__":
    main()
