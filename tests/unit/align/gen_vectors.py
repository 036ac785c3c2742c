# ----------------------------------------------------------------------------
# gen_vectors.py    Aligner and correlator vectors from the model
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import iqc_align  # noqa: E402
import iqc_capture  # noqa: E402

RESET = iqc_align.ALIGN_CFG_RESET


def config(kp_acquire=36, kp_track=34, ki_acquire=22, ki_track=16, gear=150,
           manual_mu=None):
    cfg3 = 0 if manual_mu is None else (1 << 31) | (manual_mu & 0xFFFF)
    return [(kp_track << 16) | kp_acquire, (ki_track << 16) | ki_acquire, gear, cfg3]


# delay, phase, TX rms, configuration, loopback gain
CASES = [
    (1.3, 90, 6000.0, RESET, 0.9),
    (63.7, 270, 1500.0, RESET, 0.9),
    (0.0, 180, 6000.0, RESET, 0.9),
    (62.4, 0, 1500.0, config(gear=64), 0.9),
    (10.25, 45, 6000.0, config(manual_mu=0x2000), 0.9),
    (20.5, 135, 6000.0, config(kp_acquire=44, ki_acquire=40), 0.9),
    (5.0, 0, 6000.0, RESET, 0.0),
    (33.6, 300, 24000.0, RESET, 1.6),
]


def pack(pair, bits=12):
    i, q = pair
    mask = (1 << bits) - 1
    return ((q & mask) << bits) | (i & mask)


def main(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    rng = np.random.default_rng(11)
    stream_lines = []
    param_lines = []
    expect_lines = []
    for delay, phase, tx_rms, cfg, gain in CASES:
        tx16, lb12 = iqc_align.delayed_block(rng, delay, phase, tx_rms, gain=gain,
                                             noise=1.0 if gain else 0.0)
        capture = iqc_capture.capture_block(tx16, lb12)
        stats = capture["stats"]
        samples = iqc_capture.stream(tx16, lb12, capture["delay"])
        result = iqc_align.align_block(samples, capture["quadrant"], stats["tx_absum"],
                                       stats["lb_absum"], cfg)
        for _, x, xd, window in samples:
            word = 0
            for k, pair in enumerate(window):
                word |= pack(pair) << (24 * k)
            word <<= 72
            for k, pair in enumerate(xd):
                word |= pack(pair) << (24 * k)
            word = (word << 24) | pack(x)
            stream_lines.append(f"{word:048x}")
        cfg_word = 0
        for k, value in enumerate(cfg):
            cfg_word |= (value & 0xFFFFFFFF) << (32 * k)
        params = (cfg_word << 128) | (stats["tx_absum"] << 96) | (stats["lb_absum"] << 64)
        params |= capture["quadrant"] << 56
        params |= int(result["lock_lost"]) << 48
        params |= (result["mu"] & 0xFFFF) << 32
        params |= len(samples)
        param_lines.append(f"{params:064x}")
        for word in result["words"]:
            expect_lines.append(f"{word & ((1 << 48) - 1):012x}")
        print(f"case delay {delay:5.2f} phase {phase:3d} D {capture['delay']:2d} "
              f"quadrant {capture['quadrant']} mu {result['mu']:6d} "
              f"lost {int(result['lock_lost'])}")
    for name, lines in (("stream.hex", stream_lines), ("params.hex", param_lines),
                        ("expect.hex", expect_lines)):
        with open(os.path.join(out_dir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "align"))
