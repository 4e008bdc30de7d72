--- a/model/tsc_model.py
+++ b/model/tsc_model.py
@@ -24,6 +24,7 @@
 LATENCY = 16
 PASS_DELAY = 2
 STEP_RESET = 12
+CLIP_LEVEL = 32752
 
 
 def sat16(value):
@@ -310,6 +311,34 @@
     return records
 
 
+def full_scale(sample):
+    return sample >= CLIP_LEVEL or sample <= -CLIP_LEVEL
+
+
+def out_clip(outputs, clears=(), resets=()):
+    """OUT_CLIP after each edge E0 + i, from the outputs of run_top.
+
+    A valid full-scale output after edge t sets its bit at edge t + 2.
+    clears: (edge, mask) entries, a write of mask performed at that edge; a
+        set at the same edge wins. A read performed at edge u returns the
+        entry of edge u - 1.
+    resets: edges at which the core acts in reset, where the flags are 0.
+    """
+    lanes = len(outputs[0][1])
+    written = {}
+    for edge, mask in clears:
+        written[edge] = written.get(edge, 0) | (mask & ((1 << lanes) - 1))
+    flags = 0
+    history = []
+    for edge in range(len(outputs)):
+        hits = 0
+        if edge >= 2 and outputs[edge - 2][0]:
+            hits = sum(1 << k for k, y in enumerate(outputs[edge - 2][1]) if full_scale(y))
+        flags = 0 if edge in resets else (flags & ~written.get(edge, 0)) | hits
+        history.append(flags)
+    return history
+
+
 def passthrough(inputs):
     """dac_in (valid, data) sampled at edge E0 + i -> dac_out after edge E0 + i.
 
@@ -528,6 +557,39 @@
     differs = all(a != b for a, b in zip(result['outputs'][2 * PERIOD:], plain['outputs'][2 * PERIOD:]))
     check(same and differs, 'an override in period 1 first applies to out_reg period 2', failures)
 
+    # full-scale flags at zero skew, each lane at +2047, -2048, +2046 and -2047 in
+    # turn, with a clear at a set edge and one after each burst
+    codes = (SAMPLE_MAX, SAMPLE_MIN, SAMPLE_MAX - 1, SAMPLE_MIN + 1)
+    every = (1 << lanes) - 1
+    inputs = []
+    clears = []
+    rounds = []
+    for r in range(4):
+        row = [codes[(k + r) % 4] for k in range(lanes)]
+        inputs += [(1, row)] * 5 + [(0, [SAMPLE_MIN] * lanes)] * 59
+        clears += [(64 * r + 20, every), (64 * r + 60, every)]
+        rounds.append((row, sum(1 << k for k, c in enumerate(row) if c != SAMPLE_MAX - 1)))
+    outputs = run_top(inputs, lanes)['outputs']
+    flags = out_clip(outputs, clears)
+    good = all(outputs[64 * r + 18] == (1, [16 * c for c in row]) for r, (row, _) in enumerate(rounds))
+    good &= all(outputs[64 * r + 16] == (0, [16 * c for c in row]) for r, (row, _) in enumerate(rounds))
+    check(good, 'outputs 16 x at zero skew: +32752, -32768, +32736, -32752', failures)
+    good = all(flags[64 * r + 18] == 0 and flags[64 * r + 19] == mask and flags[64 * r + 20] == mask
+               and flags[64 * r + 59] == mask and flags[64 * r + 60] == 0
+               for r, (_, mask) in enumerate(rounds))
+    check(good, 'OUT_CLIP: +2046 and outputs with ddc_valid low set nothing, a set wins over a clear', failures)
+
+    # +-1900 is short of full scale at zero skew and saturates under the skews
+    # that period 1 uses
+    row = [1900 if k % 2 == 0 else -1900 for k in range(lanes)]
+    result = run_top([(1, row)] * 300, lanes, [(0, k, 6000 if k % 2 == 0 else -6000) for k in range(lanes)])
+    outputs = result['outputs']
+    flags = out_clip(outputs, resets=range(280, 290))
+    saturated = outputs[256][1][:2] == [32767, -32768] and outputs[255][1][:2] == [30400, -30400]
+    check(saturated and flags[257] == 0 and flags[258] == every,
+          'OUT_CLIP: a saturated output at non-zero skew sets its flag two edges later', failures)
+    check(flags[280] == 0 and flags[289] == 0 and flags[290] == every, 'OUT_CLIP is 0 in core reset', failures)
+
     # lanes parameter
     inputs = skewed_tones(700, 8, [0] * 8, [(1500, 0.7, 0.1)])
     result = run_top(inputs, 8, [(0, k, 500 * k - 1500) for k in range(8)])
