diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -303,6 +303,159 @@
 
 
 # ==========================================================================
+# Counter clear
+# ==========================================================================
+
+
+class FlagBurst(Burst):
+    """A burst whose start flag has two bits inverted."""
+
+    def signal(self, rng, length):
+        flag = list(wm.FLAG_BITS)
+        flag[2] ^= 1
+        flag[5] ^= 1
+        bits = wm.TRAINING_BITS + flag + sg.random_data(rng)
+        levels = wm._levels(bits, wm.LEVEL_BEFORE)
+        return sg.gmsk_burst(levels, self.pos, self.frac, self.freq,
+                             self.phase, length, amplitude=self.amplitude,
+                             envelope=self.envelope)
+
+
+# The clear case runs on the workload's gains with lock loss on, so that
+# the burst cut after 60 symbols is discarded. Its samples are held in the
+# dense second segment, where records wait in the ring and contexts wait
+# for samples. The bench drains CLEAR_DRAINED records before the hold, and
+# keeps CLEAR_KEEP in the ring at the end for its probes of REC_SENT.
+CLEAR_CFG = dict(WORKLOAD_CFG, lock_min=20)
+CLEAR_DRAINED = 4
+CLEAR_KEEP = 12
+CLEAR_HOLD_FIRST = 900
+CLEAR_HOLD_LAST = 1600
+CLEAR_HOLD_STEP = 25
+CLEAR_MARGIN = 12
+
+# The sweep segment is noise under a threshold and flag share of zero, so
+# that nearly every sample window gives a candidate. Its candidates close
+# at issue 0 in the lock group (lock_start 0) and at issue 35 or 36 in the
+# flag group (lock_start 36), and lock_min is above any lock metric.
+SWEEP_CFG = dict(CLEAR_CFG, thresh=0, flag_share=0, lock_min=0x7FF,
+                 lock_start=0)
+SWEEP_FLAG_CFG = dict(SWEEP_CFG, lock_start=36)
+SWEEP_TAG = 0x6A0
+SWEEP_LOCK = 26
+SWEEP_FLAG = 30
+SWEEP_DROP = 14
+SWEEP_SHORT = 24
+
+# Trigger kinds of sweep.hex
+KIND_LOCK = 1
+KIND_FLAG = 2
+KIND_FLAG_LOCK = 3
+KIND_DROP = 4
+KIND_EARLY = 5
+KIND_START = 6
+
+
+def case_clear(rng):
+    """Records in the ring and contexts open at a hold, then a sweep."""
+    cut = [100.0] * 60 + [0.0] * (wm.BURST_SYMBOLS - 60)
+    placed = [Burst(150, hypothesis_freq(rng, 5), 0.3, 1.0),
+              FlagBurst(1100, hypothesis_freq(rng, 22), 0.6, 2.0),
+              Burst(2050, hypothesis_freq(rng, 13), 0.1, 3.0, envelope=cut),
+              Burst(3000, hypothesis_freq(rng, 27), 0.8, 4.0)]
+    first = render(rng, wm.SEGMENT_SAMPLES, placed, 2.0)
+    second, dense = workload_segment(rng)
+    stream = ([(0x601, s) for s in first] + [(0x602, s) for s in second])
+    bursts = ([(0, b.pos) for b in placed] + [(1, b.pos) for b in dense])
+    sweep = [(SWEEP_TAG, s)
+             for s in render(rng, wm.SEGMENT_SAMPLES, [], 12.0)]
+    sweep += [(SWEEP_TAG + 0x10 + k, 0) for k in range(SWEEP_SHORT)]
+    return stream, bursts, CLEAR_CFG, sweep
+
+
+def clear_hold(stream, cfg):
+    """Hold point in the second segment with the widest margin."""
+    best = None
+    for local in range(CLEAR_HOLD_FIRST, CLEAR_HOLD_LAST, CLEAR_HOLD_STEP):
+        held = wm.SEGMENT_SAMPLES + local
+        state = wm.held_block(stream, held, cfg)
+        ring = state["complete"] - CLEAR_DRAINED + state["waiting"]
+        if (state["waiting"] < 3 or state["complete"] < CLEAR_DRAINED + 2 or
+                state["drainable"] < CLEAR_DRAINED or
+                state["waiting"] > wm.CONTEXTS or ring > wm.RING_SLOTS):
+            continue
+        if best is None or state["margin"] > best[1]["margin"]:
+            best = (held, state)
+    if best is None or best[1]["margin"] < CLEAR_MARGIN:
+        sys.exit("clear: no hold point with a margin of %d samples" %
+                 CLEAR_MARGIN)
+    return best
+
+
+def sweep_triggers(sweep):
+    """Samples of the sweep stream that start one event each."""
+    samples = [s for _, s in sweep[:wm.SEGMENT_SAMPLES]]
+    words = wm.segment_words(samples)
+    triggers = []
+    lock = flag = drop = 0
+    for n, word in wm.emissions(samples, SWEEP_CFG):
+        if n is None:
+            continue
+        if word is None:
+            if drop < SWEEP_DROP:
+                triggers.append((n, KIND_DROP))
+                drop += 1
+        elif lock < SWEEP_LOCK:
+            status, _, last = wm.close_issue(word, words, SWEEP_TAG,
+                                             SWEEP_CFG)
+            if status != 3 or last != 0:
+                sys.exit("clear: a lock group candidate closes at issue %d "
+                         "with status %d" % (last, status))
+            triggers.append((n, KIND_LOCK))
+            lock += 1
+        elif flag < SWEEP_FLAG:
+            status, _, _ = wm.close_issue(word, words, SWEEP_TAG,
+                                          SWEEP_FLAG_CFG)
+            triggers.append((n, KIND_FLAG if status == 2 else
+                             KIND_FLAG_LOCK))
+            flag += 1
+    triggers.append((wm.SEGMENT_SAMPLES, KIND_START))
+    for k in range(1, SWEEP_SHORT):
+        triggers.append((wm.SEGMENT_SAMPLES + k, KIND_EARLY))
+    return triggers
+
+
+def write_clear(folder, stream, cfg, results, sweep):
+    held, state = clear_hold(stream, cfg)
+    counts = state["counters"]
+    names = ["SEGMENTS", "EARLY_ENDS", "CAND_QUEUED", "CAND_DROP",
+             "REC_FLAG", "REC_LOCK"]
+    records = sum(len(seg["records"]) for seg in results)
+    write_hex(os.path.join(folder, "hold.hex"),
+              [held, CLEAR_DRAINED, state["waiting"], state["complete"]] +
+              [counts[n] for n in names] + [CLEAR_KEEP], 8)
+
+    triggers = sweep_triggers(sweep)
+    corr, _, lock = wm.encode_cfg(SWEEP_CFG)
+    flag_lock = wm.encode_cfg(SWEEP_FLAG_CFG)[2]
+    write_hex(os.path.join(folder, "sweep.hex"),
+              [len(sweep), len(triggers), corr, lock, flag_lock] +
+              [n << 4 | kind for n, kind in triggers], 8)
+    write_hex(os.path.join(folder, "sweep_stim.hex"),
+              [(t << 16) | s for t, s in sweep], 7)
+    kinds = [kind for _, kind in triggers]
+    print("          hold at sample %d: %d records complete, %d contexts "
+          "waiting, margin %d samples, %d records in all" %
+          (held, state["complete"], state["waiting"], state["margin"],
+           records))
+    print("          sweep: %d lock, %d flag, %d flag then lock, %d drop, "
+          "%d segment triggers" %
+          (kinds.count(KIND_LOCK), kinds.count(KIND_FLAG),
+           kinds.count(KIND_FLAG_LOCK), kinds.count(KIND_DROP),
+           kinds.count(KIND_START) + kinds.count(KIND_EARLY)))
+
+
+# ==========================================================================
 # Output
 # ==========================================================================
 
@@ -314,9 +467,9 @@
             handle.write("%0*x\n" % (digits, value))
 
 
-def write_case(name, stream, bursts, cfg):
+def write_case(name, stream, bursts, cfg, root=ROOT):
     results, counters = wm.model_block(stream, cfg)
-    folder = os.path.join(ROOT, name)
+    folder = os.path.join(root, name)
     os.makedirs(folder, exist_ok=True)
 
     writes = config_writes(cfg)
@@ -358,13 +511,17 @@
 
 
 def main():
-    names = sys.argv[1:] or ["iso", "sidelobe", "boundary", "early", "noise",
-                             "workload"]
+    args = sys.argv[1:]
+    root = ROOT
+    if args[:1] == ["--root"]:
+        root, args = args[1], args[2:]
+    names = args or ["iso", "sidelobe", "boundary", "early", "noise",
+                     "workload", "clear"]
     for name in names:
         rng = np.random.default_rng(sum(ord(c) for c in name))
         built = globals()["case_" + name](rng)
         stream, bursts, cfg = built[:3]
-        outcome = write_case(name, stream, bursts, cfg)
+        outcome = write_case(name, stream, bursts, cfg, root)
         if name == "sidelobe":
             print("          metric at 16 and 32 samples over the peak: " +
                   " ".join("%.2f" % r for r in built[3]))
@@ -383,6 +540,9 @@
         if name == "workload":
             print("          records a segment: " +
                   " ".join(str(n) for n in outcome[4]))
+        if name == "clear":
+            write_clear(os.path.join(root, name), stream, cfg, outcome[0],
+                        built[3])
 
 
 if __name__ == "__main__":
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -129,6 +129,43 @@
     assert status == 3 and record is None
 
 
+def check_hold(rng):
+    # One burst in a whole segment, with the samples held back at the points
+    # where its candidate is queued and where its last word is written.
+    assert wm.ID_VALUE == 0x57530002
+    levels = sg.burst_levels(sg.random_data(rng))
+    signal = sg.gmsk_burst(levels, POS, 0.3, 600.0, 1.0, LENGTH)
+    samples = sg.quantize(signal) + [0] * (wm.SEGMENT_SAMPLES - LENGTH)
+    stream = [(0x5A5, s) for s in samples]
+    emitted = wm.emissions(samples)
+    queued = [w for _, w in emitted if w is not None]
+    assert queued == wm.corr_segment(samples)[0]
+
+    results, counters = wm.model_block(stream)
+    whole = wm.held_block(stream, len(stream))
+    for name in wm.COUNTER_NAMES:
+        if name != "REC_SENT":
+            assert whole["counters"][name] == counters[name], name
+    assert whole["complete"] == counters["REC_SENT"] == 1
+    assert whole["waiting"] == 0
+
+    n, cand = [(n, w) for n, w in emitted if w is not None and
+               abs(wm.decode_candidate(w)["pos"] - POS) <= 1][0]
+    before = wm.held_block(stream, n)
+    after = wm.held_block(stream, n + 1)
+    assert (after["counters"]["CAND_QUEUED"] ==
+            before["counters"]["CAND_QUEUED"] + 1)
+    assert after["waiting"] >= 1 and before["margin"] == 0
+
+    words = wm.segment_words(samples)
+    status, record, last = wm.close_issue(cand, words, 0x5A5)
+    assert status == 1 and record == results[0]["records"][0] and last == 227
+    need = 4 * (wm.open_context(cand)[1] + last + 3)
+    assert wm.held_block(stream, need - 1)["complete"] == 0
+    assert wm.held_block(stream, need)["complete"] == 1
+    return n, need
+
+
 def main():
     rng = np.random.default_rng(7)
     check_helpers()
@@ -142,6 +179,9 @@
     check_segments()
     check_false_flag(rng)
     check_lock_loss(rng)
+    queued, closed = check_hold(rng)
+    print("held samples: candidate queued by sample %d, record complete "
+          "with sample %d" % (queued, closed))
     print("model checks passed")
 
 
diff -ru a/model/wbsd_model.py b/model/wbsd_model.py
--- a/model/wbsd_model.py
+++ b/model/wbsd_model.py
@@ -209,7 +209,7 @@
 REG_IRQ_STAT = 0x06
 REG_SEGMENTS = 0x08
 
-ID_VALUE = 0x57530001
+ID_VALUE = 0x57530002
 CORR_CFG_RESET = 0x01000C18
 LANE_CFG_RESET = 0x00762483
 LOCK_CFG_RESET = 0x002800A0
@@ -788,3 +788,112 @@
             "records": records,
         })
     return results, counters
+
+
+# ==========================================================================
+# Samples held back and counter clear
+# ==========================================================================
+
+CONTEXTS = 20
+RING_SLOTS = 32
+COUNTER_NAMES = ["SEGMENTS", "EARLY_ENDS", "CAND_QUEUED", "CAND_DROP",
+                 "REC_SENT", "REC_FLAG", "REC_LOCK"]
+
+
+def emissions(samples, cfg=DEFAULT_CFG):
+    """Candidates of one segment with the sample whose step emits them.
+
+    Returns (n, word) in emission order, with word None for a candidate
+    dropped because 64 were queued. n is the index in the segment of the
+    sample whose step emits the peak, or None for the peaks emitted at the
+    segment end. Peaks outside the accepted positions are left out, since
+    they are neither queued nor counted.
+    """
+    state = CorrState(cfg)
+    out = []
+    for n, sample in enumerate(samples):
+        dropped = state.dropped
+        out += [(n, word) for word in corr_step(state, sample)]
+        out += [(n, None)] * (state.dropped - dropped)
+    dropped = state.dropped
+    out += [(None, word) for word in corr_finish(state)]
+    out += [(None, None)] * (state.dropped - dropped)
+    return out
+
+
+def close_issue(cand, words, tag, cfg=DEFAULT_CFG):
+    """Status and record of a candidate, and the issue that sets done."""
+    trace = []
+    status, record, _, _ = run_burst(cand, words, tag, cfg, trace)
+    return status, record, len(trace) - 1
+
+
+def held_block(stream, held, cfg=DEFAULT_CFG):
+    """Counts and open work once the first held samples of a stream are
+    taken and the rest are held back.
+
+    Every context runs as far as the written words allow. Issue i of a
+    context needs word w0 + i + 2, and a word is written with its fourth
+    sample, so a context waits at the first issue whose word is missing.
+    A segment is ended by its 4,096th sample, or by the first sample of
+    the next segment. Records leave in opening order, so a record opened
+    after a waiting context cannot be drained. margin is the number of
+    samples by which held can move either way without changing any count
+    or the set of waiting contexts.
+    """
+    counters = {name: 0 for name in COUNTER_NAMES}
+    complete = 0
+    drainable = 0
+    waiting = 0
+    blocked = False
+    edges = []
+    first = 0
+    for tag, samples, early in split_segments(stream):
+        if first >= held:
+            break
+        taken = min(len(samples), held - first)
+        ended = taken == SEGMENT_SAMPLES or first + taken < held
+        edges.append(first + 1)
+        if len(samples) == SEGMENT_SAMPLES:
+            edges.append(first + SEGMENT_SAMPLES)
+        elif early:
+            edges.append(first + len(samples) + 1)
+        counters["SEGMENTS"] += 1
+        if ended and early:
+            counters["EARLY_ENDS"] += 1
+        words = segment_words(samples)
+        written = len(words) if ended else taken // 4
+        for n, word in emissions(samples, cfg):
+            if n is None:
+                if not ended:
+                    continue
+            else:
+                edges.append(first + n + 1)
+                if n >= taken:
+                    continue
+            if word is None:
+                counters["CAND_DROP"] += 1
+                continue
+            counters["CAND_QUEUED"] += 1
+            status, _, last = close_issue(word, words, tag, cfg)
+            need = open_context(word, cfg)[1] + last + 3
+            if not ended:
+                edges.append(first + 4 * need)
+            if ended or need <= written:
+                if status == 1:
+                    complete += 1
+                    if not blocked:
+                        drainable += 1
+                elif status == 2:
+                    counters["REC_FLAG"] += 1
+                else:
+                    counters["REC_LOCK"] += 1
+            else:
+                waiting += 1
+                blocked = True
+        first += len(samples)
+    below = [held - e for e in edges if e <= held]
+    above = [e - 1 - held for e in edges if e > held]
+    margin = min(below + above) if below + above else held
+    return {"counters": counters, "complete": complete,
+            "drainable": drainable, "waiting": waiting, "margin": margin}
