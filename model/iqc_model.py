# ----------------------------------------------------------------------------
# iqc_model.py    Whole block and closed calibration loop
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import iqc_align      # noqa: E402
import iqc_capture    # noqa: E402
import iqc_estimate   # noqa: E402

BLOCK = iqc_capture.BLOCK
HISTORY = 3
RECORD = 4096


# ----------------------------------------------------------------------------
# Transmitter and loopback
# ----------------------------------------------------------------------------

class Transmitter:
    """Analog side of one chain: image FIR on the DAC signal, LO leakage,
    loopback gain and delay, 12-bit loopback receiver.

    image: v_0..v_3 (complex), leakage: c in DAC LSB, gain: g (complex) from
    DAC LSB to loopback LSB, delay: integer plus fraction in samples from
    the DAC output. Loopback sample n of a block pairs with TX sample n, as
    the capture writer pairs them.
    """

    def __init__(self, image, leakage, gain, delay, noise=0.5):
        self.image = [complex(v) for v in image]
        self.leakage = complex(leakage)
        self.gain = complex(gain)
        self.delay = float(delay)
        self.noise = noise

    def output(self, dac):
        s = dac.astype(complex).copy()
        conj = np.conj(dac)
        for k, v in enumerate(self.image):
            s += v * np.roll(conj, k)
        return s + self.leakage

    def loopback(self, dac, rng):
        s = self.output(dac)
        freq = np.fft.fftfreq(len(s))
        delayed = np.fft.ifft(np.fft.fft(s) * np.exp(-2j * np.pi * freq * self.delay))
        y = self.gain * delayed
        y += rng.normal(0.0, self.noise, len(y)) + 1j * rng.normal(0.0, self.noise, len(y))
        yi = np.clip(np.round(y.real), -2048, 2047).astype(int)
        yq = np.clip(np.round(y.imag), -2048, 2047).astype(int)
        return list(zip(yi.tolist(), yq.tolist()))


def baseband(rng, rms, band, tone=None):
    """Periodic 16-bit baseband record: band-limited noise, or one tone."""
    n = np.arange(RECORD)
    if tone is not None:
        z = rms * np.sqrt(2.0) * np.exp(2j * np.pi * tone * n)
    else:
        spectrum = rng.normal(size=RECORD) + 1j * rng.normal(size=RECORD)
        freq = np.fft.fftfreq(RECORD)
        spectrum[np.abs(freq) > band / 2] = 0.0
        z = np.fft.ifft(spectrum)
        z *= rms * np.sqrt(2.0) / np.sqrt(np.mean(np.abs(z) ** 2))
    xi = np.clip(np.round(z.real), -32768, 32767).astype(int)
    xq = np.clip(np.round(z.imag), -32768, 32767).astype(int)
    return list(zip(xi.tolist(), xq.tolist()))


# ----------------------------------------------------------------------------
# Figures of merit
# ----------------------------------------------------------------------------

def residual_image(entry, transmitter, band):
    """Image rejection over the band in dB: the image filter left after the
    pre-corrector is W(f) + V(f), exactly, for a response relative to 1."""
    taps, _ = iqc_estimate.set_of_entry(entry)
    freq = np.linspace(-band / 2, band / 2, 65)
    k = np.arange(4)
    total = np.array(taps) + np.array(transmitter.image)
    response = np.exp(-2j * np.pi * np.outer(freq, k)) @ total
    return 10.0 * np.log10(max(np.mean(np.abs(response) ** 2), 1e-30))


def residual_leakage(entry, transmitter, rms16):
    """LO leakage left at the transmitter output, in dBc of the signal."""
    _, dc = iqc_estimate.set_of_entry(entry)
    d_dac = dc / 4.0
    total = d_dac + transmitter.leakage + sum(transmitter.image) * np.conj(d_dac)
    signal = rms16 * np.sqrt(2.0) / 4.0
    return 20.0 * np.log10(max(abs(total), 1e-12) / max(signal, 1e-12))


# ----------------------------------------------------------------------------
# One block through the engine
# ----------------------------------------------------------------------------

def engine_sums(tx16, lb12, lags=iqc_capture.LAGS_DEFAULT, true_delay=None):
    """Coarse search, TX statistics, alignment and correlation of a block.

    With true_delay the timing loop is bypassed and the correlator uses the
    true fraction. Returns (delay, mu, lock_lost, words) with the 30 block
    sum words.
    """
    capture = iqc_capture.capture_block(tx16, lb12, lags)
    stats = capture["stats"]
    samples = iqc_capture.stream(tx16, lb12, capture["delay"])
    if true_delay is not None:
        m = int(round((true_delay - capture["delay"]) * 2048))
        words = capture["words"] + iqc_align.correlate(samples, m)
        return capture["delay"], m << 4, False, words
    aligned = iqc_align.align_block(samples, capture["quadrant"],
                                    stats["tx_absum"], stats["lb_absum"])
    words = capture["words"] + aligned["words"]
    return capture["delay"], aligned["mu"], aligned["lock_lost"], words


def capture(record, entry, transmitter, start, rng):
    """Pre-correct a stretch of the record with the set of the entry and
    return the block's (tx16, lb12)."""
    words = iqc_estimate.set_in_force(entry)
    taps = [(iqc_estimate.half(words[w], 0), iqc_estimate.half(words[w], 1))
            for w in range(4)]
    dc = (iqc_estimate.half(words[4], 0), iqc_estimate.half(words[4], 1))
    x = record[start:] + record[:start]
    dac = iqc_capture.precorrect(x, taps, dc)
    dac = np.array([complex(i, q) for i, q in dac])
    lb = transmitter.loopback(dac, rng)
    return x[:BLOCK], lb[:BLOCK]


# ----------------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------------

def closed_loop(blocks=12, seed=3, rms=4000.0, band=0.6, image=None, leakage=None,
                gain=None, delay=17.35, cfg=None, tone=None, lag=1, turn=None,
                ideal_timing=False, tone_from=0, log=print):
    """Blocks of one chain and state, each captured with the set that was in
    force while the previous block was still being processed. turn = (block,
    angle) turns the loopback phase from that block on, and the tone replaces
    the noise from block tone_from on."""
    rng = np.random.default_rng(seed)
    if image is None:
        image = [0.04 + 0.03j, -0.012 + 0.006j, 0.004 - 0.003j, -0.001 + 0.002j]
    if leakage is None:
        leakage = 14.0 - 9.0j
    if gain is None:
        gain = 0.22 * np.exp(1j * 2.1)
    transmitter = Transmitter(image, leakage, gain, delay)
    entry = [0] * 16
    bins = [0] * 32
    history = [list(entry)]
    rows = []
    for block in range(blocks):
        if turn is not None and block == turn[0]:
            transmitter.gain *= np.exp(1j * np.deg2rad(turn[1]))
        in_force = history[max(0, len(history) - 1 - lag)]
        valid, version = iqc_estimate.table_version(in_force[15])
        record = baseband(rng, rms, band, tone if block >= tone_from else None)
        tx16, lb12 = capture(record, in_force, transmitter, 0, rng)
        delay_found, mu, lost, words = engine_sums(
            tx16, lb12, true_delay=delay if ideal_timing else None)
        if lost:
            rows.append((block, 2, version, delay_found, mu, None, None))
            history.append(list(entry))
            continue
        result = iqc_estimate.run_block(words, bins, entry, version, cfg)
        history.append(list(entry))
        irr = residual_image(entry, transmitter, band)
        lo = residual_leakage(entry, transmitter, rms)
        rows.append((block, result["code"], result["version"], delay_found, mu, irr, lo))
    if log:
        irr0 = residual_image([0] * 16, transmitter, band)
        lo0 = residual_leakage([0] * 16, transmitter, rms)
        log(f"uncorrected: image {irr0:7.2f} dB, LO leakage {lo0:7.2f} dBc")
        log(f"{'block':>5} {'result':>6} {'version':>7} {'D':>3} {'mu':>8} "
            f"{'image dB':>9} {'LO dBc':>8}")
        for block, code, version, found, mu, irr, lo in rows:
            irr_text = f"{irr:9.2f}" if irr is not None else f"{'-':>9}"
            lo_text = f"{lo:8.2f}" if lo is not None else f"{'-':>8}"
            log(f"{block:5d} {code:6d} {version:7d} {found:3d} {mu / 32768.0:8.4f} "
                f"{irr_text} {lo_text}")
    return rows, entry, bins


def qualification(log=print):
    """Result of the first block for the signals that must be refused, and of
    a CW block that follows four noise blocks into the same bins."""
    cases = []
    base = dict(blocks=1, log=None)
    cases.append(("rich signal", closed_loop(**base)[0][0][1]))
    cases.append(("CW tone", closed_loop(tone=0.11, **base)[0][0][1]))
    rows = closed_loop(blocks=6, tone=0.11, tone_from=4, log=None)[0]
    cases.append(("CW after noise", rows[4][1]))
    cases.append(("zero loopback", closed_loop(gain=0.0, **base)[0][0][1]))
    cases.append(("zero TX", closed_loop(rms=0.0, **base)[0][0][1]))
    if log:
        for name, code in cases:
            log(f"{name:14s} result {code}")
    return cases


def main():
    parser = argparse.ArgumentParser(description="closed-loop estimate of one chain")
    parser.add_argument("--blocks", type=int, default=12)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--ideal-timing", action="store_true",
                        help="use the true fraction instead of the timing loop")
    args = parser.parse_args()
    if args.ideal_timing:
        for delay in (17.0, 17.35):
            print(f"true fraction, delay {delay} samples")
            closed_loop(args.blocks, args.seed, delay=delay, ideal_timing=True)
            print()
        return
    print("reset settings, delay 17.35 samples")
    closed_loop(args.blocks, args.seed)
    print()
    print("smoothing shift 0")
    cfg = list(iqc_estimate.SOLVE_CFG_RESET)
    cfg[5] = 0
    closed_loop(args.blocks, args.seed, cfg=cfg)
    print()
    print("loopback phase turned by 90 degrees from block 6 on, bins kept")
    closed_loop(args.blocks, args.seed, turn=(6, 90.0))
    print()
    qualification()


if __name__ == "__main__":
    main()
