# ----------------------------------------------------------------------------
# gen_sweep.py    Timing-loop sweep vectors and image levels from the model
# ----------------------------------------------------------------------------

import multiprocessing
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import iqc_align     # noqa: E402
import iqc_capture   # noqa: E402
import iqc_estimate  # noqa: E402
import iqc_model     # noqa: E402

CASE_FILE = os.path.join(ROOT, "tests", "cases", "align_sweep.txt")

# Conditions of the bounds: the closed loop of iqc_model at its defaults
TX_RMS = 4000.0
TX_BAND = 0.6
LOOP_GAIN = 0.22
IMAGE_TAPS = [0.04 + 0.03j, -0.012 + 0.006j, 0.004 - 0.003j, -0.001 + 0.002j]
LEAKAGE = 14.0 - 9.0j


def read_cases(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                fields[words[0]] = words[1:]
    settings = {key: int(fields[key][0]) for key in ("blocks", "settled", "seed")}
    cases = [(float(delay), int(phase)) for delay in fields["delays"] for phase in fields["phases"]]
    return cases, settings


def pack(pair, bits=12):
    i, q = pair
    mask = (1 << bits) - 1
    return ((q & mask) << bits) | (i & mask)


def stream_lines(samples):
    lines = []
    for _, x, xd, window in samples:
        word = 0
        for k, pair in enumerate(window):
            word |= pack(pair) << (24 * k)
        word <<= 72
        for k, pair in enumerate(xd):
            word |= pack(pair) << (24 * k)
        lines.append(f"{(word << 24) | pack(x):048x}")
    return lines


# ----------------------------------------------------------------------------
# One closed loop
# ----------------------------------------------------------------------------

def run_case(args):
    """Closed calibration loop of one delay and phase, block by block.

    Each block is captured with the set in force while the block before it
    was processed, as iqc_model.closed_loop does. Returns the stream lines of
    every block, a row for each block and the image level in dB.
    """
    index, (delay, phase), settings = args
    rng = np.random.default_rng(settings["seed"] + index)
    transmitter = iqc_model.Transmitter(IMAGE_TAPS, LEAKAGE, LOOP_GAIN * np.exp(1j * np.deg2rad(phase)),
                                        delay)
    entry = [0] * 16
    bins = [0] * 32
    history = [list(entry)]
    lines = []
    rows = []
    images = []
    for block in range(settings["blocks"]):
        in_force = history[max(0, len(history) - 2)]
        _, version = iqc_estimate.table_version(in_force[15])
        record = iqc_model.baseband(rng, TX_RMS, TX_BAND)
        tx16, lb12 = iqc_model.capture(record, in_force, transmitter, 0, rng)
        capture = iqc_capture.capture_block(tx16, lb12)
        stats = capture["stats"]
        samples = iqc_capture.stream(tx16, lb12, capture["delay"])
        aligned = iqc_align.align_block(samples, capture["quadrant"], stats["tx_absum"], stats["lb_absum"])
        lines += stream_lines(samples)
        if aligned["lock_lost"]:
            images.append(None)
        else:
            iqc_estimate.run_block(capture["words"] + aligned["words"], bins, entry, version)
            images.append(iqc_model.residual_image(entry, transmitter, TX_BAND))
        history.append(list(entry))
        rows.append((index, block, int(round(delay * 32768)), phase, capture["delay"], capture["quadrant"],
                     stats["tx_absum"], stats["lb_absum"], aligned["mu"], int(aligned["lock_lost"]),
                     len(samples)))
    # A block that lost lock leaves no set, and 0 dB then fails the bound
    settled = images[-settings["settled"]:]
    if None in settled:
        image = 0.0
    else:
        image = 10.0 * np.log10(np.mean(10.0 ** (np.array(settled) / 10.0)))
    return lines, rows, image


def main(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    cases, settings = read_cases(CASE_FILE)
    with multiprocessing.Pool(4) as pool:
        results = pool.map(run_case, [(k, case, settings) for k, case in enumerate(cases)])
    with open(os.path.join(out_dir, "sweep_stream.hex"), "w") as handle:
        for lines, _, _ in results:
            handle.write("\n".join(lines) + "\n")
    # One row a block; the image level in units of 0.01 dB closes each row
    with open(os.path.join(out_dir, "sweep_blocks.txt"), "w") as handle:
        for _, rows, image in results:
            for row in rows:
                handle.write(" ".join(str(v) for v in row) + f" {int(round(image * 100))}\n")
    print(f"{len(cases)} loops of {settings['blocks']} blocks from {os.path.relpath(CASE_FILE, ROOT)}")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "align"))
