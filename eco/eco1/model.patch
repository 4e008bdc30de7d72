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
 
@@ -435,6 +464,113 @@
     print('  neighbours ', neighbour_skews)
 
 
+# ROUNDING TIES
+# With a lane's coefficients fixed, the fraction of S (bits 52 to 0) is a
+# linear function of the window modulo 2^53. A reduced basis of the windows
+# that leave the fraction alone gives small steps, and the nearest-plane
+# solution for 2^52 gives a window on the exact tie. The lattice reduction
+# comes from sympy, which only these functions need.
+
+FRACTION = 1 << 53
+
+
+def fraction_weights(c1, c2, c3):
+    """Each sample's weight in S modulo 2^53; the centre's 2^57 drops out."""
+    weights = []
+    for i in range(11):
+        window = [0] * 11
+        window[i] = 1
+        weights.append(output_sum(window, c1, c2, c3) % FRACTION)
+    return weights
+
+
+def finest_weight(weights):
+    """The sample whose weight has the fewest trailing zeros, and their count."""
+    lowest = min((w & -w).bit_length() - 1 for w in weights if w)
+    pivot = next(k for k, w in enumerate(weights) if w and (w & -w).bit_length() - 1 == lowest)
+    return pivot, lowest
+
+
+def tie_steps(weights):
+    """A reduced basis of the windows that leave the fraction of S alone."""
+    from sympy import QQ, ZZ
+    from sympy.polys.matrices import DomainMatrix
+    pivot, lowest = finest_weight(weights)
+    modulus = FRACTION >> lowest
+    inverse = pow(weights[pivot] >> lowest, -1, modulus)
+    rows = []
+    for i in range(11):
+        row = [0] * 11
+        if i == pivot:
+            row[i] = modulus
+        else:
+            row[i] = 1
+            row[pivot] = -((weights[i] >> lowest) * inverse % modulus)
+        rows.append(row)
+    matrix = DomainMatrix([[ZZ(v) for v in row] for row in rows], (11, 11), ZZ)
+    # sympy's reduction fails its own size check on some bases; another delta passes
+    for delta in (QQ(3, 4), QQ(99, 100), QQ(2, 3)):
+        try:
+            reduced = matrix.lll(delta=delta).to_Matrix().tolist()
+            break
+        except AssertionError:
+            continue
+    else:
+        raise ValueError('the lattice reduction failed')
+    return sorted(([int(v) for v in row] for row in reduced), key=lambda row: max(map(abs, row)))
+
+
+def tie_window(weights, steps):
+    """A small window whose fraction is exactly 2^52."""
+    from fractions import Fraction
+    from sympy import Matrix
+    pivot, lowest = finest_weight(weights)
+    if lowest > 52:
+        raise ValueError('no window reaches the tie')
+    modulus = FRACTION >> lowest
+    window = [0] * 11
+    window[pivot] = ((1 << 52) >> lowest) * pow(weights[pivot] >> lowest, -1, modulus) % modulus
+
+    columns = Matrix(steps).T
+    rounded = [round(Fraction(int(a.p), int(a.q))) for a in columns.solve(Matrix(window))]
+    window = [int(v) for v in Matrix(window) - columns * Matrix(rounded)]
+    improved = True
+    while improved:
+        improved = False
+        for row in steps:
+            for sign in (1, -1):
+                trial = [v - sign * r for v, r in zip(window, row)]
+                if sum(v * v for v in trial) < sum(v * v for v in window):
+                    window = trial
+                    improved = True
+    return window
+
+
+def print_ties(skews, count):
+    """The testbench table LANE_TIE: per lane a tie window, then count steps."""
+    rows = []
+    for lane, coefs in enumerate(coefficients(skews)):
+        weights = fraction_weights(*coefs)
+        basis = tie_steps(weights)
+        window = tie_window(weights, basis)
+        steps = basis[:count]
+        if output_sum(window, *coefs) % FRACTION != 1 << 52 or max(map(abs, window)) > SAMPLE_MAX:
+            raise ValueError(f'lane {lane}: the tie window misses')
+        if any(output_sum(step, *coefs) % FRACTION for step in steps):
+            raise ValueError(f'lane {lane}: a step moves the fraction')
+        rows.append((f'lane {lane} tie', window))
+        rows += [(None, step) for step in steps]
+    width = max(len(str(v)) for _, row in rows for v in row)
+    print(f"  localparam int LANE_TIE [LANES][{count + 1}][11] = '{{")
+    for n, (note, row) in enumerate(rows):
+        cells = ', '.join(f'{v:{width}d}' for v in row)
+        start = "'{'{" if n % (count + 1) == 0 else "   '{"
+        end = '}},' if n % (count + 1) == count else '},'
+        if n == len(rows) - 1:
+            end = '}}};'
+        print(f'    {start}{cells}{end}' + (f'   // {note}' if note else ''))
+
+
 # SELF-TEST
 
 def check(condition, message, failures):
@@ -528,6 +664,39 @@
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
@@ -573,8 +742,10 @@
     parser.add_argument('--taps', action='store_true', help='print effective taps and widths')
     parser.add_argument('--selftest', action='store_true', help='run internal checks')
     parser.add_argument('--accuracy', action='store_true', help='print the correction accuracy')
+    parser.add_argument('--ties', metavar='SKEWS', help='print rounding tie windows for comma-separated skews')
+    parser.add_argument('--tie-steps', type=int, default=6, help='steps printed per lane with --ties')
     arguments = parser.parse_args()
-    if not (arguments.taps or arguments.selftest or arguments.accuracy):
+    if not (arguments.taps or arguments.selftest or arguments.accuracy or arguments.ties):
         parser.print_help()
         return 2
     status = 0
@@ -582,6 +753,8 @@
         print_taps()
     if arguments.accuracy:
         print_accuracy()
+    if arguments.ties:
+        print_ties([int(v) for v in arguments.ties.split(',')], arguments.tie_steps)
     if arguments.selftest:
         status = selftest()
     return status
