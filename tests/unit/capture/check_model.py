#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py    Self-check of the capture model functions
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import iqc_capture as cap  # noqa: E402

failures = 0


def check(ok, what):
    global failures
    if not ok:
        failures += 1
        print(f"ERROR {what}")


# ----------------------------------------------------------------------------
# Pre-corrector against hand-worked values
# ----------------------------------------------------------------------------

zero_set = ([(0, 0)] * 4, (0, 0))

# zero set: floor(x / 4 + 1/2), clamped to 14 bits
for x, want in ((1, 0), (2, 1), (-2, 0), (-3, -1), (6, 2), (-6, -1),
                (32767, 8191), (-32768, -8192)):
    got = cap.precorrect([(x, x)], *zero_set)[0]
    check(got == (want, want), f"zero set x {x}: {got} want {want}")

# w0 = 0.5: z = x + 0.5 conj(x) = (1500, 200), output floor(z / 4 + 1/2)
got = cap.precorrect([(1000, 400)], [(16384, 0), (0, 0), (0, 0), (0, 0)], (0, 0))
check(got == [(375, 50)], f"w0 case {got}")

# w1 = 0.25j acts on conj(x(n-1)); d = (10, -3) adds d / 4
taps = [(0, 0), (0, 8192), (0, 0), (0, 0)]
got = cap.precorrect([(800, -400), (0, 0)], taps, (10, -3))
# n = 1: z = 0.25j (800 + 400j) + (10 - 3j) = (-100 + 10) + (200 - 3)j
check(got[1] == (-22, 49), f"w1 and d case {got}")

# random sets: exact rational result, then the rounding of the interface
rng = np.random.default_rng(3)
for _ in range(200):
    taps = [tuple(int(v) for v in rng.integers(-32768, 32768, 2)) for _ in range(4)]
    dc = tuple(int(v) for v in rng.integers(-4096, 4096, 2))
    xs = [tuple(int(v) for v in rng.integers(-32768, 32768, 2)) for _ in range(6)]
    out = cap.precorrect(xs, taps, dc)
    hist = [0j, 0j, 0j]
    for (xi, xq), (oi, oq) in zip(xs, out):
        x = complex(xi, xq)
        z = x * 2**15 + dc[0] * 2**15 + 1j * dc[1] * 2**15
        for (wi, wq), h in zip(taps, [x] + hist):
            z += complex(wi, wq) * h.conjugate()
        want_i = max(-8192, min(8191, int((int(z.real) + 2**16) // 2**17)))
        want_q = max(-8192, min(8191, int((int(z.imag) + 2**16) // 2**17)))
        check((oi, oq) == (want_i, want_q), f"random set {(oi, oq)} want {(want_i, want_q)}")
        hist = [x] + hist[:2]

# ----------------------------------------------------------------------------
# Engine samples and coarse levels
# ----------------------------------------------------------------------------

for x16, want in ((0, 0), (7, 0), (8, 1), (-8, 0), (-9, -1), (32759, 2047),
                  (32760, 2047), (32767, 2047), (-32768, -2048), (2047 * 16 + 7, 2047)):
    check(cap.tx12(x16) == want, f"tx12({x16}) = {cap.tx12(x16)} want {want}")

check([cap.coarse_tx(v) for v in (-32768, -1, 0, 4095, 4096, 32767)] == [-15, -1, 1, 1, 3, 15],
      "coarse_tx levels")
check([cap.coarse_lb(v) for v in (-2048, -1, 0, 255, 256, 2047)] == [-15, -1, 1, 1, 3, 15],
      "coarse_lb levels")

check([cap.quadrant(1, 1), cap.quadrant(-1, 0), cap.quadrant(-1, -1), cap.quadrant(0, -1)]
      == [0, 1, 2, 3], "quadrant numbering")

# ----------------------------------------------------------------------------
# Coarse search
# ----------------------------------------------------------------------------

# a zero block has equal metrics at every lag, so the lowest lag wins
zero = [(0, 0)] * cap.BLOCK
delay, quad, sums = cap.coarse_search(zero, zero)
check(delay == 0 and quad == 0 and len(sums) == 64, f"zero block D {delay}")

# the result does not depend on LAGS
tx, lb = cap.random_block(rng, 29, gain=(0.5, -0.8))
results = {lags: cap.coarse_search(tx, lb, lags) for lags in (4, 5, 8, 12)}
check(len({(d, q, tuple(s)) for d, q, s in results.values()}) == 1, "LAGS changes the search")
check(results[8][0] == 29, f"delay 29 found as {results[8][0]}")

# C(D) carries conj(g): gain 0.5 - 0.8j gives quadrant 0
check(results[8][1] == 0, f"gain 0.5 - 0.8j quadrant {results[8][1]}")

# ----------------------------------------------------------------------------
# TX statistics
# ----------------------------------------------------------------------------

stats = cap.tx_stats(tx, lb)
x = np.array([complex(cap.tx12(i), cap.tx12(q)) for i, q in tx])
n = np.arange(cap.STAT_FIRST, cap.STAT_LAST + 1)
for k in range(4):
    r = np.sum(x[n] * np.conj(x[n - k]))
    p = np.sum(x[n] * x[n - k])
    check(stats["R"][k] == (int(r.real), int(r.imag)), f"R_{k}")
    check(stats["P"][k] == (int(p.real), int(p.imag)), f"P_{k}")
check(stats["R"][0][1] == 0, "R_0 is real")
check(cap.tx_words(stats)[0] == stats["R"][0][0], "word 0")

if failures:
    print(f"FAIL check_model: {failures} errors")
    sys.exit(1)
print("PASS check_model")
