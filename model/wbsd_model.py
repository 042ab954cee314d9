# ==========================================================================
# wbsd_model.py  Bit-exact reference model of Winterset-BSD
# ==========================================================================
"""Bit-exact reference model of the Winterset-BSD burst detector.

Every function below that carries hardware arithmetic works on Python
integers only. Signed fields are kept as Python integers and packed into
two's complement only where a register, record or context field is formed.
"""

import math

# ==========================================================================
# Integer helpers
# ==========================================================================


def wrap(value, bits):
    """Two's complement wrap to a signed field of the given width."""
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def uwrap(value, bits):
    return value & ((1 << bits) - 1)


def sat(value, bits):
    """Saturate to a signed field of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def asr(value, shift):
    """Arithmetic shift right (floor division by a power of two)."""
    return value >> shift


def rnd(value, shift):
    """Round half up, then shift: (value + 2^(shift-1)) >>> shift."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def sfield(word, low, bits):
    return wrap(field(word, low, bits), bits)


def round_away(value):
    """Round half away from zero, so tables are odd-symmetric."""
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


# ==========================================================================
# Constants
# ==========================================================================

SEGMENT_SAMPLES = 4096
SEGMENT_ADVANCE = 3072
ACCEPT_LOW = 64
ACCEPT_HIGH = 3136
MAX_CANDIDATES = 64
SUPPRESS_SPAN = 64
PEAK_OFFSET = 128

BURST_SYMBOLS = 220
ISSUES = 228
DECISION_DELAY = 4
RECORD_WORDS = 22
FLAG_FIRST = 24
FLAG_CHECK_ISSUE = 35
ACQUISITION_SYMBOLS = 24

# Training sequence (24 bits 0101...) and start flag 0x7E, in air order.
# NRZI: a 0 bit changes the level, a 1 bit keeps it. The level of training
# symbol 0 is +1 (bit 0 is a change from a level of -1 before the burst).
TRAINING_BITS = [k % 2 for k in range(24)]
FLAG_BITS = [0, 1, 1, 1, 1, 1, 1, 0]
PREAMBLE_BITS = TRAINING_BITS + FLAG_BITS


def _levels(bits, before):
    levels = []
    level = before
    for bit in bits:
        if bit == 0:
            level = -level
        levels.append(level)
    return levels


LEVEL_BEFORE = -1
A_LEVELS = _levels(PREAMBLE_BITS, LEVEL_BEFORE)

# a_k as a 32-bit constant: bit k is 1 where a_k = +1 (bit 0 unused by the
# correlator, which takes k = 1 to 31).
A_LEVEL_WORD = sum(1 << k for k in range(32) if A_LEVELS[k] > 0)
FLAG_WORD = sum(FLAG_BITS[k] << k for k in range(8))

# Projection constants for m = 0 to 15; m + 16 uses the negated pair.
PROJ_C = [round_away(127 * math.cos(2 * math.pi * m / 32)) for m in range(16)]
PROJ_S = [round_away(127 * math.sin(2 * math.pi * m / 32)) for m in range(16)]


# Derotation table, index k is the angle 2 pi k / 64.
COS64 = [round_away(127 * math.cos(2 * math.pi * k / 64)) for k in range(64)]
SIN64 = [round_away(127 * math.sin(2 * math.pi * k / 64)) for k in range(64)]

# Initial timing offset, 2^-8 sample. Issue i samples the principal Laurent
# pulse of pseudo-symbol i - 1, whose peak lies within half a sample of
# s + 4 i once s = n - 128.
DELTA_INIT = 0
DELTA_LIMIT = 512

# ==========================================================================
# Principal Laurent pulse and matched filter
# ==========================================================================

GMSK_BT = 0.4
GMSK_SPAN = 3
MF_PHASES = 8
MF_TAPS = 8
MF_FIRST_TAP = -3
MF_SHIFT = 8


def gauss_freq_pulse(t, bt=GMSK_BT):
    """Frequency pulse of unit symbol time, centred at 0, integral 1/2."""
    k = 2 * math.pi * bt / math.sqrt(math.log(2))
    return 0.25 * (math.erf(k * (t + 0.5) / math.sqrt(2)) -
                   math.erf(k * (t - 0.5) / math.sqrt(2)))


def _integral(t, steps):
    # Midpoint sum of the frequency pulse from -span/2 to t - span/2
    h = t / steps
    return sum(gauss_freq_pulse((i + 0.5) * h - GMSK_SPAN / 2) * h
               for i in range(steps))


# The pulse is truncated to GMSK_SPAN symbols and scaled to reach 1/2.
_PULSE_AREA = _integral(GMSK_SPAN, 2000)


def phase_pulse(t):
    """q(t), 0 at t = 0 and 1/2 from t = GMSK_SPAN, t in symbols."""
    if t <= 0:
        return 0.0
    if t >= GMSK_SPAN:
        return 0.5
    return 0.5 * _integral(t, 400) / _PULSE_AREA


def laurent_c0(t):
    """Principal Laurent pulse for h = 1/2, t in symbols, centred at 0."""
    t = t + (GMSK_SPAN + 1) / 2
    if t <= 0 or t >= GMSK_SPAN + 1:
        return 0.0
    value = 1.0
    for i in range(GMSK_SPAN):
        u = t + i
        if u < GMSK_SPAN:
            value *= math.sin(math.pi * phase_pulse(u))
        else:
            value *= math.sin(math.pi * phase_pulse(2 * GMSK_SPAN - u))
    return value


def _mf_table():
    peak = laurent_c0(0.0)
    table = []
    for f in range(MF_PHASES):
        row = []
        for tap in range(MF_TAPS):
            t = MF_FIRST_TAP + tap
            x = (t - f / MF_PHASES) / 4.0
            row.append(round_away(127 * laurent_c0(x) / peak))
        table.append(row)
    return table


MF_COEF = _mf_table()

# ==========================================================================
# Configuration
# ==========================================================================

REG_ID = 0x00
REG_CTRL = 0x01
REG_CORR_CFG = 0x02
REG_LANE_CFG = 0x03
REG_LOCK_CFG = 0x04
REG_IRQ_EN = 0x05
REG_IRQ_STAT = 0x06
REG_SEGMENTS = 0x08

ID_VALUE = 0x57530002
CORR_CFG_RESET = 0x01000C18
LANE_CFG_RESET = 0x00762483
LOCK_CFG_RESET = 0x002800A0


def decode_cfg(corr_cfg=CORR_CFG_RESET, lane_cfg=LANE_CFG_RESET,
               lock_cfg=LOCK_CFG_RESET):
    return {
        "thresh": field(corr_cfg, 0, 8),
        "flag_share": field(corr_cfg, 8, 6),
        "floor_init": field(corr_cfg, 16, 16),
        "kp": field(lane_cfg, 0, 4),
        "ki": field(lane_cfg, 4, 4),
        "kt": field(lane_cfg, 8, 4),
        "kp_acq": field(lane_cfg, 12, 4),
        "ki_acq": field(lane_cfg, 16, 4),
        "rel_shift": field(lane_cfg, 20, 4),
        "flag_max_err": field(lane_cfg, 24, 4),
        "lock_min": field(lock_cfg, 0, 11),
        "lock_start": field(lock_cfg, 16, 8),
    }


def encode_cfg(cfg):
    corr = cfg["thresh"] | cfg["flag_share"] << 8 | cfg["floor_init"] << 16
    lane = (cfg["kp"] | cfg["ki"] << 4 | cfg["kt"] << 8 |
            cfg["kp_acq"] << 12 | cfg["ki_acq"] << 16 |
            cfg["rel_shift"] << 20 | cfg["flag_max_err"] << 24)
    lock = cfg["lock_min"] | cfg["lock_start"] << 16
    return corr, lane, lock


DEFAULT_CFG = decode_cfg()

# ==========================================================================
# Samples
# ==========================================================================


def sample_iq(sample):
    """Split a 16-bit sample into signed I (bits 15:8) and Q (bits 7:0)."""
    return sfield(sample, 8, 8), sfield(sample, 0, 8)


def make_sample(i, q):
    return uwrap(i, 8) << 8 | uwrap(q, 8)


# ==========================================================================
# Sync correlator
# ==========================================================================


class CorrState:
    """Correlator state of one segment."""

    def __init__(self, cfg):
        self.cfg = cfg
        self.n = 0
        self.x = [(0, 0)] * 4
        # d[n - 4 (31 - k)] for k = 1..31 is d_hist[k - 1] after the push
        self.d_hist = [(0, 0)] * (4 * 30 + 1)
        self.acc = cfg["floor_init"] * 64
        self.pending = [None] * 16
        self.queued = 0
        self.dropped = 0
        self.last_metric = (0, 0)


def project(re, im, m):
    """(re C_m + im S_m) >>> 7, computed for m mod 16 and negated above 15."""
    p = asr(re * PROJ_C[m % 16] + im * PROJ_S[m % 16], 7)
    return -p if m >= 16 else p


def _related(c):
    return [(c - 1) % 16, c, (c + 1) % 16]


def _candidate_word(peak):
    pos, hyp, metric, quad, floor = peak[1:]
    return (uwrap(pos, 12) | hyp << 12 | uwrap(metric, 16) << 17 |
            uwrap(quad, 16) << 33 | floor << 49)


def _emit(state, peak, out):
    s = peak[0] - PEAK_OFFSET
    if s < ACCEPT_LOW or s >= ACCEPT_HIGH:
        return
    if state.queued >= MAX_CANDIDATES:
        state.dropped += 1
        return
    state.queued += 1
    out.append(_candidate_word(peak))


def corr_step(state, sample):
    """Process one sample; return the candidate words emitted in this cycle.

    The step runs in this order: emission of the pending peak that is 64
    samples old, differential product, correlation, projections, peak test,
    thinning, floor update.
    """
    cfg = state.cfg
    n = state.n
    out = []

    # Emission of the peak that is 64 samples old
    for c in range(16):
        peak = state.pending[c]
        if peak is not None and peak[0] + SUPPRESS_SPAN == n:
            _emit(state, peak, out)
            state.pending[c] = None

    # Differential product, 10-bit parts
    i0, q0 = sample_iq(sample)
    i4, q4 = state.x[0]
    state.x = state.x[1:] + [(i0, q0)]
    d_re = asr(i0 * i4 + q0 * q4, 7)
    d_im = asr(q0 * i4 - i0 * q4, 7)
    state.d_hist = state.d_hist[1:] + [(d_re, d_im)]

    # Correlation, M = sum (-j a_k) d[n - 4 (31 - k)]
    m_re = 0
    m_im = 0
    f_re = 0
    f_im = 0
    for k in range(1, 32):
        dr, di = state.d_hist[4 * (k - 1)]
        a = A_LEVELS[k]
        m_re += a * di
        m_im -= a * dr
        if k >= FLAG_FIRST:
            f_re += a * di
            f_im -= a * dr

    # Projections, best hypothesis (ties to the lowest m)
    best_m = 0
    metric = None
    for m in range(32):
        p = project(m_re, m_im, m)
        if metric is None or p > metric:
            best_m = m
            metric = p
    flag = project(f_re, f_im, best_m)
    quad = project(m_im, -m_re, best_m)
    floor = state.acc >> 6

    # Peak test
    qualified = (metric * 8 > floor * cfg["thresh"] and
                 flag * 64 >= metric * cfg["flag_share"])

    # Thinning by class
    if qualified:
        c = best_m % 16
        related = _related(c)
        keep = True
        for rc in related:
            peak = state.pending[rc]
            if peak is not None and peak[3] >= metric:
                keep = False
        if keep:
            for rc in related:
                state.pending[rc] = None
            state.pending[c] = (n, n - PEAK_OFFSET, best_m, metric, quad,
                                min(floor, (1 << 15) - 1))

    # Floor update
    state.last_metric = (metric, best_m)
    state.acc = state.acc - (state.acc >> 6) + max(metric, 0)
    state.n = n + 1
    return out


def corr_finish(state):
    """Emit every pending peak at the segment end, oldest first."""
    out = []
    peaks = [p for p in state.pending if p is not None]
    for peak in sorted(peaks, key=lambda p: p[0]):
        _emit(state, peak, out)
    state.pending = [None] * 16
    return out


def corr_segment(samples, cfg=DEFAULT_CFG):
    """Candidate words of one segment in emission order, and the drop count."""
    state = CorrState(cfg)
    cands = []
    for sample in samples:
        cands += corr_step(state, sample)
    cands += corr_finish(state)
    return cands, state.dropped


def decode_candidate(word):
    return {
        "pos": field(word, 0, 12),
        "hyp": field(word, 12, 5),
        "metric": sfield(word, 17, 16),
        "quad": sfield(word, 33, 16),
        "floor": field(word, 49, 15),
    }


# ==========================================================================
# Context layout
# ==========================================================================

CTX_FIELDS = {
    "phi": (0, 16),
    "omega": (16, 16),
    "delta": (32, 12),
    "pm0": (44, 14),
    "pm1": (58, 14),
    "pm2": (72, 14),
    "pm3": (86, 14),
    "path": (100, 16),
    "yp_re": (116, 7),
    "yp_im": (123, 7),
    "qp": (130, 2),
    "dirp": (132, 1),
    "issue": (133, 8),
    "lock": (141, 11),
    "ferr": (152, 4),
    "r": (156, 3),
    "done": (159, 1),
}
SIGNED_FIELDS = ("omega", "delta", "yp_re", "yp_im")


def ctx_unpack(ctx):
    fields = {}
    for name, (low, bits) in CTX_FIELDS.items():
        if name in SIGNED_FIELDS:
            fields[name] = sfield(ctx, low, bits)
        else:
            fields[name] = field(ctx, low, bits)
    return fields


def ctx_pack(fields):
    ctx = 0
    for name, (low, bits) in CTX_FIELDS.items():
        ctx |= uwrap(fields[name], bits) << low
    return ctx


def open_context(cand, cfg=DEFAULT_CFG):
    """Initial context and first window word w0 of a candidate word."""
    s = field(cand, 0, 12)
    hyp = field(cand, 12, 5)
    w0 = (s - 2) >> 2
    fields = {name: 0 for name in CTX_FIELDS}
    fields["omega"] = wrap(hyp << 11, 16)
    fields["delta"] = DELTA_INIT
    fields["r"] = s - 4 * w0
    return ctx_pack(fields), w0


# ==========================================================================
# Detector lane, one issue
# ==========================================================================

GAP_MAX = 2048


def _rot(re, im, q):
    """Multiply by e^(-j pi q / 2)."""
    q &= 3
    if q == 0:
        return re, im
    if q == 1:
        return im, -re
    if q == 2:
        return -re, -im
    return -im, re


def _pm_greater(a, b):
    """a > b for 14-bit path metrics compared modulo 2^14."""
    return wrap(a - b, 14) > 0


def lane_issue(ctx, window, cfg=DEFAULT_CFG):
    """One issue of one context.

    Returns (new_ctx, dec_valid, dec_j, dec_bit, dec_rel, done, status).
    """
    st = ctx_unpack(ctx)
    issue = st["issue"]
    phi = st["phi"]
    omega = st["omega"]
    delta = st["delta"]

    # 1. Window align
    d_int = asr(delta, 8)
    f = field(delta, 5, 3)
    c = st["r"] + d_int
    taps = []
    for tap in range(MF_TAPS):
        t = MF_FIRST_TAP + tap
        index = 4 + c + t
        taps.append(sample_iq(field(window, 16 * index, 16)))

    # 2. Derotation by -(phi + t (omega >>> 2)), table index rounded
    step = asr(omega, 2)
    xd = []
    for tap in range(MF_TAPS):
        t = MF_FIRST_TAP + tap
        angle = uwrap(phi + t * step, 16)
        k = uwrap(angle + 512, 16) >> 10
        cos_v = COS64[k]
        sin_v = SIN64[k]
        i, q = taps[tap]
        re = i * cos_v + q * sin_v
        im = q * cos_v - i * sin_v
        xd.append((sat(rnd(re, 7), 9), sat(rnd(im, 7), 9)))

    # 3. Matched filter
    acc_re = 0
    acc_im = 0
    for tap in range(MF_TAPS):
        h = MF_COEF[f][tap]
        acc_re += h * xd[tap][0]
        acc_im += h * xd[tap][1]
    y_re = sat(rnd(acc_re, MF_SHIFT), 10)
    y_im = sat(rnd(acc_im, MF_SHIFT), 10)

    # 4. Branch metrics
    bm = [_rot(y_re, y_im, q)[0] for q in range(4)]

    # 5. Add-compare-select, state q from q - 1 (dir 1) or q + 1 (dir 0)
    pm = [st["pm0"], st["pm1"], st["pm2"], st["pm3"]]
    path = [field(st["path"], 4 * q, 4) for q in range(4)]
    pm_new = [0] * 4
    path_new = [0] * 4
    for q in range(4):
        up = (q - 1) % 4
        down = (q + 1) % 4
        if _pm_greater(pm[down], pm[up]):
            pred = down
            direction = 0
        else:
            pred = up
            direction = 1
        pm_new[q] = uwrap(pm[pred] + bm[q], 14)
        path_new[q] = uwrap(path[pred] << 1 | direction, 4)

    # Parity gap limit. The even and odd states never meet in the ACS, so
    # the class off the signal's parity falls behind without bound; pull
    # it up to GAP_MAX below the other class to keep the modulo compare of
    # the best state valid.
    even = 0 if not _pm_greater(pm_new[2], pm_new[0]) else 2
    odd = 1 if not _pm_greater(pm_new[3], pm_new[1]) else 3
    gap = wrap(pm_new[even] - pm_new[odd], 14)
    if gap > GAP_MAX:
        lift = gap - GAP_MAX
        pm_new[1] = uwrap(pm_new[1] + lift, 14)
        pm_new[3] = uwrap(pm_new[3] + lift, 14)
    elif gap < -GAP_MAX:
        lift = -gap - GAP_MAX
        pm_new[0] = uwrap(pm_new[0] + lift, 14)
        pm_new[2] = uwrap(pm_new[2] + lift, 14)

    # Best state, ties to the even class
    best = odd if _pm_greater(pm_new[odd], pm_new[even]) else even

    # 6. Decision of symbol j = i - 4
    dec_valid = issue >= DECISION_DELAY
    dec_dir = field(path_new[best], 3, 1)
    dec_bit = 1 if dec_dir == st["dirp"] else 0
    margin = uwrap(pm_new[best] - pm_new[best ^ 2], 14)
    dec_rel = min(margin >> cfg["rel_shift"], 3)
    dec_j = uwrap(issue - DECISION_DELAY, 8)

    dirp = st["dirp"]
    ferr = st["ferr"]
    if dec_valid:
        dirp = dec_dir
        if FLAG_FIRST <= issue - DECISION_DELAY < FLAG_FIRST + 8:
            if dec_bit != FLAG_BITS[issue - DECISION_DELAY - FLAG_FIRST]:
                ferr = ferr + 1

    # 7. Loops
    e_re, e_im = _rot(y_re, y_im, best)
    phase_err = e_im
    yp_re = st["yp_re"] * 8
    yp_im = st["yp_im"] * 8
    timing_err = (_rot(y_re, y_im, st["qp"])[0] -
                  _rot(yp_re, yp_im, best)[0])

    if issue < ACQUISITION_SYMBOLS:
        kp = cfg["kp_acq"]
        ki = cfg["ki_acq"]
    else:
        kp = cfg["kp"]
        ki = cfg["ki"]
    omega_new = wrap(omega + asr(phase_err * 64, ki), 16)
    delta_step = sat(asr(timing_err, cfg["kt"]), 8)
    delta_new = max(-DELTA_LIMIT, min(DELTA_LIMIT, delta + delta_step))

    # A change of the whole-sample offset moves the phase reference by one
    # sample, so the NCO moves with it.
    shift = asr(delta_new, 8) - d_int
    phi_new = uwrap(phi + omega_new + asr(phase_err * 64, kp) +
                    shift * asr(omega_new, 2), 16)

    # Lock metric, four times the mean in-phase amplitude over 8 symbols
    lock_new = usat(st["lock"] - (st["lock"] >> 3) + (max(e_re, 0) >> 1), 11)

    # 8. Completion
    done = 0
    status = 0
    if issue == FLAG_CHECK_ISSUE and ferr > cfg["flag_max_err"]:
        done = 1
        status = 2
    elif (cfg["lock_start"] <= issue < BURST_SYMBOLS and
          lock_new < cfg["lock_min"]):
        done = 1
        status = 3
    elif issue == ISSUES - 1:
        done = 1
        status = 1

    new = dict(st)
    new["phi"] = phi_new
    new["omega"] = omega_new
    new["delta"] = delta_new
    new["pm0"], new["pm1"], new["pm2"], new["pm3"] = pm_new
    new["path"] = sum(path_new[q] << (4 * q) for q in range(4))
    new["yp_re"] = sat(asr(y_re, 3), 7)
    new["yp_im"] = sat(asr(y_im, 3), 7)
    new["qp"] = best
    new["dirp"] = dirp
    new["issue"] = uwrap(issue + 1, 8)
    new["lock"] = lock_new
    new["ferr"] = min(ferr, 15)
    new["done"] = done
    return (ctx_pack(new), int(dec_valid), dec_j, dec_bit, dec_rel, done,
            status)


# ==========================================================================
# One burst through the lane
# ==========================================================================


def segment_words(samples):
    """Pack samples into 64-bit words, sample p in bits 16p+15:16p."""
    words = []
    for w in range((len(samples) + 3) // 4):
        word = 0
        for p in range(4):
            index = 4 * w + p
            if index < len(samples):
                word |= samples[index] << (16 * p)
        words.append(word)
    return words


def window_at(words, first):
    """Four words from word index first; outside the segment reads zero."""
    win = 0
    for k in range(4):
        w = first + k
        if 0 <= w < len(words):
            win |= words[w] << (64 * k)
    return win


def run_burst(cand, words, tag, cfg=DEFAULT_CFG, trace=None):
    """Run one candidate to completion.

    Returns (status, record words or None, hard bits, reliabilities).
    """
    ctx, w0 = open_context(cand, cfg)
    bits = [0] * (ISSUES - DECISION_DELAY)
    rels = [0] * (ISSUES - DECISION_DELAY)
    status = 0
    for i in range(ISSUES):
        win = window_at(words, w0 + i - 1)
        ctx, dv, dj, db, dr, done, status = lane_issue(ctx, win, cfg)
        if trace is not None:
            trace.append(ctx)
        if dv:
            bits[dj] = db
            rels[dj] = dr
        if done:
            break
    if status != 1:
        return status, None, bits, rels
    st = ctx_unpack(ctx)
    header = (field(cand, 0, 12) | uwrap(tag, 12) << 12 |
              field(uwrap(st["omega"], 16), 8, 8) << 24)
    record = [header]
    for w in range(7):
        record.append(sum(bits[32 * w + b] << b for b in range(32)))
    for w in range(14):
        record.append(sum(rels[16 * w + b] << (2 * b) for b in range(16)))
    return status, record, bits, rels


# ==========================================================================
# Block
# ==========================================================================


def split_segments(stream):
    """Split (tag, sample) pairs into segments as the writer does.

    Returns a list of (tag, samples, early) where early marks a segment
    ended by a tag change before its 4,096th sample.
    """
    segments = []
    current = None
    for tag, sample in stream:
        if current is not None and len(current[1]) < SEGMENT_SAMPLES:
            if tag != current[0]:
                segments.append((current[0], current[1], True))
                current = None
        elif current is not None:
            segments.append((current[0], current[1], False))
            current = None
        if current is None:
            current = (tag, [])
        current[1].append(sample)
    if current is not None:
        segments.append((current[0], current[1], False))
    return segments


def model_block(stream, cfg=DEFAULT_CFG):
    """Expected result words of a sample stream, per segment, and counters.

    The record stream does not depend on scheduling: every burst is worked
    from its own samples and candidate, records leave in opening order, and
    slots and candidates are opened in segment and queue order. A stream
    must end with a complete segment, because an unfinished one is never
    closed by the block.
    """
    counters = {
        "SEGMENTS": 0,
        "EARLY_ENDS": 0,
        "CAND_QUEUED": 0,
        "CAND_DROP": 0,
        "REC_SENT": 0,
        "REC_FLAG": 0,
        "REC_LOCK": 0,
    }
    results = []
    for tag, samples, early in split_segments(stream):
        counters["SEGMENTS"] += 1
        if early:
            counters["EARLY_ENDS"] += 1
        cands, dropped = corr_segment(samples, cfg)
        counters["CAND_QUEUED"] += len(cands)
        counters["CAND_DROP"] += dropped
        words = segment_words(samples)
        records = []
        outcomes = []
        for cand in cands:
            status, record, _, _ = run_burst(cand, words, tag, cfg)
            outcomes.append((cand, status))
            if status == 1:
                counters["REC_SENT"] += 1
                records.append(record)
            elif status == 2:
                counters["REC_FLAG"] += 1
            else:
                counters["REC_LOCK"] += 1
        results.append({
            "tag": tag,
            "samples": len(samples),
            "early": early,
            "candidates": outcomes,
            "records": records,
        })
    return results, counters


# ==========================================================================
# Samples held back and counter clear
# ==========================================================================

CONTEXTS = 20
RING_SLOTS = 32
COUNTER_NAMES = ["SEGMENTS", "EARLY_ENDS", "CAND_QUEUED", "CAND_DROP",
                 "REC_SENT", "REC_FLAG", "REC_LOCK"]


def emissions(samples, cfg=DEFAULT_CFG):
    """Candidates of one segment with the sample whose step emits them.

    Returns (n, word) in emission order, with word None for a candidate
    dropped because 64 were queued. n is the index in the segment of the
    sample whose step emits the peak, or None for the peaks emitted at the
    segment end. Peaks outside the accepted positions are left out, since
    they are neither queued nor counted.
    """
    state = CorrState(cfg)
    out = []
    for n, sample in enumerate(samples):
        dropped = state.dropped
        out += [(n, word) for word in corr_step(state, sample)]
        out += [(n, None)] * (state.dropped - dropped)
    dropped = state.dropped
    out += [(None, word) for word in corr_finish(state)]
    out += [(None, None)] * (state.dropped - dropped)
    return out


def close_issue(cand, words, tag, cfg=DEFAULT_CFG):
    """Status and record of a candidate, and the issue that sets done."""
    trace = []
    status, record, _, _ = run_burst(cand, words, tag, cfg, trace)
    return status, record, len(trace) - 1


def held_block(stream, held, cfg=DEFAULT_CFG):
    """Counts and open work once the first held samples of a stream are
    taken and the rest are held back.

    Every context runs as far as the written words allow. Issue i of a
    context needs word w0 + i + 2, and a word is written with its fourth
    sample, so a context waits at the first issue whose word is missing.
    A segment is ended by its 4,096th sample, or by the first sample of
    the next segment. Records leave in opening order, so a record opened
    after a waiting context cannot be drained. margin is the number of
    samples by which held can move either way without changing any count
    or the set of waiting contexts.
    """
    counters = {name: 0 for name in COUNTER_NAMES}
    complete = 0
    drainable = 0
    waiting = 0
    blocked = False
    edges = []
    first = 0
    for tag, samples, early in split_segments(stream):
        if first >= held:
            break
        taken = min(len(samples), held - first)
        ended = taken == SEGMENT_SAMPLES or first + taken < held
        edges.append(first + 1)
        if len(samples) == SEGMENT_SAMPLES:
            edges.append(first + SEGMENT_SAMPLES)
        elif early:
            edges.append(first + len(samples) + 1)
        counters["SEGMENTS"] += 1
        if ended and early:
            counters["EARLY_ENDS"] += 1
        words = segment_words(samples)
        written = len(words) if ended else taken // 4
        for n, word in emissions(samples, cfg):
            if n is None:
                if not ended:
                    continue
            else:
                edges.append(first + n + 1)
                if n >= taken:
                    continue
            if word is None:
                counters["CAND_DROP"] += 1
                continue
            counters["CAND_QUEUED"] += 1
            status, _, last = close_issue(word, words, tag, cfg)
            need = open_context(word, cfg)[1] + last + 3
            if not ended:
                edges.append(first + 4 * need)
            if ended or need <= written:
                if status == 1:
                    complete += 1
                    if not blocked:
                        drainable += 1
                elif status == 2:
                    counters["REC_FLAG"] += 1
                else:
                    counters["REC_LOCK"] += 1
            else:
                waiting += 1
                blocked = True
        first += len(samples)
    below = [held - e for e in edges if e <= held]
    above = [e - 1 - held for e in edges if e > held]
    margin = min(below + above) if below + above else held
    return {"counters": counters, "complete": complete,
            "drainable": drainable, "waiting": waiting, "margin": margin}
