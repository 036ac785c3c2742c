#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_vectors.py    Stat store and solver cases from the reference model
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import iqc_estimate as est    # noqa: E402
import iqc_model              # noqa: E402

RECORD_WORDS = 139
SHORT_CASES = 40
MASK48 = (1 << 48) - 1


def record(chain, state, version, cfg, block, bins, entry):
    """One case: inputs, then the model's result and final contents."""
    bins_out = list(bins)
    entry_out = list(entry)
    result = est.run_block(block, bins_out, entry_out, version, cfg)
    header = [chain, state, version, result["code"], result["version"]]
    words = header + list(cfg) + list(block) + list(bins) + list(entry) + bins_out + entry_out
    assert len(words) == RECORD_WORDS
    return [w & MASK48 for w in words], result


# ----------------------------------------------------------------------------
# Closed loop blocks
# ----------------------------------------------------------------------------

def loop_cases(rng, cases, blocks, **options):
    """Blocks of the model's closed loop, each with the bins and entry it met."""
    captured = []

    def run_block(block, bins, entry, version, cfg=None, trace=None):
        captured.append((list(block), list(bins), list(entry), version, cfg))
        return original(block, bins, entry, version, cfg, trace)

    original = est.run_block
    est.run_block = run_block
    try:
        iqc_model.closed_loop(blocks=blocks, log=None, **options)
    finally:
        est.run_block = original
    chain = int(rng.integers(0, 2))
    state = int(rng.integers(0, 16))
    for block, bins, entry, version, cfg in captured:
        cfg = list(est.SOLVE_CFG_RESET if cfg is None else cfg)
        cases.append(record(chain, state, version, cfg, block, bins, entry))


# ----------------------------------------------------------------------------
# Table and version cases
# ----------------------------------------------------------------------------

def random_set(rng, scale):
    words = []
    for _ in range(5):
        i_part, q_part = rng.integers(-scale, scale, size=2)
        words.append(est.pack(int(i_part), int(q_part)))
    return words


def version_cases(rng, cases, block):
    bins = [0] * 32
    for version, table in ((7, 7), (6, 7), (3, 7), (0, 255), (255, 0), (7, 0x107), (6, 0x107)):
        entry = random_set(rng, 600) + random_set(rng, 600) + [0] * 5 + [(0xC0EF << 16) | table]
        cases.append(record(1, 9, version, est.SOLVE_CFG_RESET, block, list(bins), entry))
    # invalid entry: zero set, version 1 written
    entry = random_set(rng, 600) + [0] * 10 + [0x1234_0005]
    cases.append(record(0, 15, 5, est.SOLVE_CFG_RESET, block, list(bins), entry))


# ----------------------------------------------------------------------------
# Random words
# ----------------------------------------------------------------------------

def random_cases(rng, cases, count):
    """Arbitrary sums, bins and settings, to reach saturation and every
    failure path."""
    for _ in range(count):
        width = int(rng.integers(8, 48))
        block = [int(v) for v in rng.integers(-(1 << (width - 1)), 1 << (width - 1), size=30)]
        block[0] = abs(block[0])
        if rng.random() < 0.7:
            # a plausible block: R_0 dominant, G a fraction of it
            power = int(rng.integers(1 << 16, 1 << 32))
            block[0] = power
            for w in range(1, 7):
                block[w] = int(rng.integers(-power, power)) >> int(rng.integers(0, 6))
            gain = rng.uniform(0.01, 3.0) * np.exp(1j * rng.uniform(0, 2 * np.pi))
            block[23] = int(power * gain.real)
            block[24] = int(power * gain.imag)
            for w in list(range(7, 23)) + [25, 26, 27, 28]:
                block[w] = int(rng.integers(-power, power)) >> int(rng.integers(2, 12))
            block[29] = 444
        bins = [int(v) for v in rng.integers(-(1 << 46), 1 << 46, size=32)]
        if rng.random() < 0.5:
            bins = [b >> int(rng.integers(0, 30)) for b in bins]
            bins[0] = abs(bins[0])
            bins[29] = int(rng.integers(400, 4000))
        cfg = [int(rng.integers(0, 1 << 24)), int(rng.integers(0, 8)), int(rng.integers(0, 16)),
               int(rng.integers(0, 11)), int(rng.integers(0, 16)), int(rng.integers(0, 8)), 0, 0]
        version = int(rng.integers(0, 256))
        table = version if rng.random() < 0.6 else (version + 1) & 0xFF
        if rng.random() < 0.2:
            table |= 0x100
        entry = random_set(rng, 32768) + random_set(rng, 32768) + random_set(rng, 32768)[:5]
        entry.append((0xC0EF << 16) | table if rng.random() < 0.9 else int(rng.integers(0, 1 << 31)))
        chain = int(rng.integers(0, 2))
        state = int(rng.integers(0, 16))
        cases.append(record(chain, state, version, cfg, block, bins, entry))


# ----------------------------------------------------------------------------
# Synthetic blocks
# ----------------------------------------------------------------------------

def synthetic_block(rng):
    """Block sums of a random coloured TX signal and its ideal loopback."""
    n = np.arange(450)
    taps = rng.normal(size=3) + 1j * rng.normal(size=3)
    white = rng.normal(size=452) + 1j * rng.normal(size=452)
    x = np.convolve(white, taps, mode="valid")[:450]
    x *= rng.uniform(30.0, 1500.0) / np.sqrt(np.mean(np.abs(x) ** 2))
    x += complex(*rng.normal(0.0, 40.0, size=2))
    x = np.round(x.real) + 1j * np.round(x.imag)
    v = (rng.normal(size=4) + 1j * rng.normal(size=4)) * 0.02
    c = complex(*rng.normal(0.0, 20.0, size=2))
    g = rng.uniform(0.05, 2.0) * np.exp(1j * rng.uniform(0, 2 * np.pi))
    s = x + c
    for k in range(4):
        s += v[k] * np.conj(np.roll(x, k))
    y = g * s + rng.normal(0.0, 1.0, size=450) + 1j * rng.normal(0.0, 1.0, size=450)
    y = np.round(y.real) + 1j * np.round(y.imag)
    span = n[3:447]
    words = [int(np.sum(np.abs(x[span]) ** 2))]
    for k in range(1, 4):
        r = np.sum(x[span] * np.conj(x[span - k]))
        words += [int(r.real), int(r.imag)]
    for k in range(4):
        p = np.sum(x[span] * x[span - k])
        words += [int(p.real), int(p.imag)]
    for k in range(4):
        p = np.sum(y[span] * x[span - k])
        words += [int(p.real), int(p.imag)]
    for value in (np.sum(y[span] * np.conj(x[span])), np.sum(x[span]), np.sum(y[span])):
        words += [int(value.real), int(value.imag)]
    return words + [444]


def synthetic_cases(rng, cases, count):
    for _ in range(count):
        block = synthetic_block(rng)
        bins = [0] * 32
        if rng.random() < 0.7:
            earlier = synthetic_block(rng)
            scale = int(rng.integers(1, 12))
            bins = [w * scale for w in earlier] + [int(v) for v in rng.integers(-1000, 1000, size=2)]
        cfg = [int(rng.integers(0, 1 << 16)), int(rng.integers(2, 8)), int(rng.integers(6, 16)),
               int(rng.integers(0, 8)), int(rng.integers(0, 13)), int(rng.integers(0, 4)), 0, 0]
        version = int(rng.integers(0, 256))
        entry = random_set(rng, 3000) + random_set(rng, 3000) + [0] * 5
        entry.append((0xC0EF << 16) | (version + int(rng.integers(0, 2))) & 0xFF)
        cases.append(record(int(rng.integers(0, 2)), int(rng.integers(0, 16)), version, cfg,
                            block, bins, entry))


def main():
    out_dir = sys.argv[1]
    random_count = int(sys.argv[2]) if len(sys.argv) > 2 else 200
    rng = np.random.default_rng(11)
    cases = []
    loop_cases(rng, cases, 10)
    loop_cases(rng, cases, 4, delay=40.6, gain=0.5j, seed=8)
    loop_cases(rng, cases, 3, tone=0.11, seed=4)
    loop_cases(rng, cases, 2, gain=0.0, seed=5)
    loop_cases(rng, cases, 2, rms=0.0, seed=6)
    version_cases(rng, cases, [est.wrap(w, 48) for w in cases[3][0][13:43]])
    synthetic_cases(rng, cases, random_count)
    random_cases(rng, cases, random_count)
    # the short set runs on the event-driven simulator with the PDK cells
    for name, chosen in (("solve_cases", cases), ("solve_short", cases[:SHORT_CASES])):
        with open(os.path.join(out_dir, name + ".hex"), "w") as handle:
            for words, _ in chosen:
                for w in words:
                    handle.write(f"{w:012x}\n")
        with open(os.path.join(out_dir, name + ".count"), "w") as handle:
            handle.write(f"{len(chosen)}\n")
    codes = {}
    for _, result in cases:
        codes[result["code"]] = codes.get(result["code"], 0) + 1
    summary = ", ".join(f"result {code}: {n}" for code, n in sorted(codes.items()))
    print(f"{len(cases)} cases ({summary})")


if __name__ == "__main__":
    main()
