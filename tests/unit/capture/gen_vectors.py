#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py    Capture unit bench vectors from the model
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import iqc_capture as cap  # noqa: E402


def hex_word(value, bits):
    return f"{value & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def pack_pair(i, q, bits):
    mask = (1 << bits) - 1
    return ((q & mask) << bits) | (i & mask)


def tx_word(i, q):
    return pack_pair(i, q, 16)


def lb_word(i, q):
    return ((q & 0xFFF) << 16) | (i & 0xFFF)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def corner_block():
    """Full-scale TX for the rounding clamp, and a loopback that repeats."""
    tx = []
    for n in range(cap.BLOCK):
        i = [32767, -32768, 32760, 32759, -8, 7, -9, 8][n % 8]
        q = [-32768, 32767, 8, -8, 32760, -32761, 0, 4095][n % 8]
        tx.append((i, q))
    lb = [((n * 37) % 4096 - 2048, (n * 91) % 4096 - 2048) for n in range(cap.BLOCK)]
    return tx, lb


def cases():
    rng = np.random.default_rng(7)
    out = []
    out.append(("random_d17", *cap.random_block(rng, 17)))
    out.append(("random_d63", *cap.random_block(rng, 63, gain=(-0.4, 0.8))))
    out.append(("random_d0", *cap.random_block(rng, 0, gain=(-0.6, -0.5), tx_level=20000.0)))
    zero_tx = [(0, 0)] * cap.BLOCK
    zero_lb = [(0, 0)] * cap.BLOCK
    out.append(("zero", zero_tx, zero_lb))
    out.append(("corner", *corner_block()))
    out.append(("random_d40", *cap.random_block(rng, 40, gain=(0.2, -0.9), tx_level=2500.0)))
    return out


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_case(folder, index, tx16, lb12, lags):
    result = cap.capture_block(tx16, lb12, lags)
    stats = result["stats"]

    with open(os.path.join(folder, f"case{index}_mem.hex"), "w") as f:
        for i, q in tx16:
            f.write(hex_word(tx_word(i, q), 32) + "\n")
        for i, q in lb12:
            f.write(hex_word(lb_word(i, q), 32) + "\n")

    with open(os.path.join(folder, f"case{index}_exp.hex"), "w") as f:
        f.write(hex_word(result["delay"], 48) + "\n")
        f.write(hex_word(result["quadrant"], 48) + "\n")
        f.write(hex_word(stats["tx_absum"], 48) + "\n")
        f.write(hex_word(stats["lb_absum"], 48) + "\n")
        for w in result["words"]:
            f.write(hex_word(w, 48) + "\n")

    with open(os.path.join(folder, f"case{index}_lags.hex"), "w") as f:
        for re, im in result["coarse"]:
            f.write(hex_word(re, 19) + hex_word(im, 19)[-5:] + "\n")

    with open(os.path.join(folder, f"case{index}_strm.hex"), "w") as f:
        for _, x, xd, y in cap.stream(tx16, lb12, result["delay"]):
            value = 0
            for pair in reversed(y):
                value = (value << 24) | pack_pair(pair[0], pair[1], 12)
            for pair in reversed(xd):
                value = (value << 24) | pack_pair(pair[0], pair[1], 12)
            value = (value << 24) | pack_pair(x[0], x[1], 12)
            f.write(hex_word(value, 192) + "\n")
    return result


def write_engine(folder, index, tx16, lb12, result):
    """Expected results of the aligner and correlator for the same block."""
    import iqc_align

    stats = result["stats"]
    samples = cap.stream(tx16, lb12, result["delay"])
    cfg = iqc_align.ALIGN_CFG_RESET
    aligned = iqc_align.align_block(samples, result["quadrant"], stats["tx_absum"],
                                    stats["lb_absum"], cfg)
    with open(os.path.join(folder, f"case{index}_engine.hex"), "w") as f:
        for word in cfg:
            f.write(hex_word(word, 48) + "\n")
        f.write(hex_word(aligned["mu"], 48) + "\n")
        f.write(hex_word(int(aligned["lock_lost"]), 48) + "\n")
        for w in aligned["words"]:
            f.write(hex_word(w, 48) + "\n")
    return aligned


def main():
    folder = sys.argv[1]
    lags = int(sys.argv[2]) if len(sys.argv) > 2 else cap.LAGS_DEFAULT
    engine = "--engine" in sys.argv[3:]
    os.makedirs(folder, exist_ok=True)
    for index, (name, tx16, lb12) in enumerate(cases()):
        result = write_case(folder, index, tx16, lb12, lags)
        line = (f"case {index} {name:11s} LAGS {lags:2d}  D {result['delay']:2d}"
                f"  quadrant {result['quadrant']}")
        if engine:
            aligned = write_engine(folder, index, tx16, lb12, result)
            line += f"  mu {aligned['mu']:6d}  lock lost {int(aligned['lock_lost'])}"
        print(line)


if __name__ == "__main__":
    main()
