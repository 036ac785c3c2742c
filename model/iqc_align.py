# ----------------------------------------------------------------------------
# iqc_align.py    Farrow aligner, timing loop and correlator
# ----------------------------------------------------------------------------

import sys

import numpy as np

import iqc_capture

# Loop formats
MU_FRACTION = 28
MU_SHIFT = MU_FRACTION - 15
MULT_SHIFT = MU_FRACTION - 11
MU_LIMIT = 1 << MU_FRACTION
# A settle sample enters the coefficient registers at edge 3 and sees the mu
# written up to edge 2 of its own read, so it holds the updates of samples
# up to MU_WRITE_EDGE - STREAM_EDGE earlier.
STREAM_EDGE = 2
MU_WRITE_EDGE = 12
LOOP_DELAY = MU_WRITE_EDGE - STREAM_EDGE

SHIFT_LIMIT = 15
TERM_BITS = 30
INTEGRAL_BITS = 32

# ALIGN_CFG0 to 3 after reset
ALIGN_CFG_RESET = [
    0x0022_0024,
    0x0010_0016,
    0x0000_0096,
    0x0000_0000,
]


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def msb(value):
    return max(value.bit_length() - 1, 0)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def config_fields(cfg):
    return {
        "kp_base_acquire": cfg[0] & 0x3F,
        "kp_base_track": (cfg[0] >> 16) & 0x3F,
        "ki_base_acquire": cfg[1] & 0x3F,
        "ki_base_track": (cfg[1] >> 16) & 0x3F,
        "gear_samples": cfg[2] & 0x1FF,
        "manual_mu": signed(cfg[3], 16),
        "manual": (cfg[3] >> 31) & 1,
    }


def loop_shifts(tx_absum, lb_absum, cfg):
    """Shifts of the detector output, (kp, ki) for acquisition and tracking.

    The detector gain grows with the product of TX and loopback amplitude, so
    every shift is taken from the bit lengths of both absolute sums. A
    positive shift divides, a negative one multiplies.
    """
    fields = config_fields(cfg)
    level = msb(tx_absum) + msb(lb_absum)

    def clamp(base):
        return min(max(level - base, -SHIFT_LIMIT), SHIFT_LIMIT)

    acquire = (clamp(fields["kp_base_acquire"]), clamp(fields["ki_base_acquire"]))
    track = (clamp(fields["kp_base_track"]), clamp(fields["ki_base_track"]))
    return acquire, track


# ----------------------------------------------------------------------------
# Farrow interpolator
# ----------------------------------------------------------------------------

def farrow(window):
    """Cubic Lagrange coefficients at six times their value, one component.

    window: [y(-1), y(0), y(1), y(2)], each an integer. Returns (c1, c2, c3)
    with y(t) = y(0) + (c1 t + c2 t^2 + c3 t^3) / 6, t in samples.
    """
    ym1, y0, y1, y2 = window
    c1 = -2 * ym1 - 3 * y0 + 6 * y1 - y2
    c2 = 3 * ym1 - 6 * y0 + 3 * y1
    c3 = -ym1 + 3 * y0 - 3 * y1 + y2
    return c1, c2, c3


def horner(operand, m, addend, shift=11):
    """One Horner step: operand * m / 2^shift rounded, plus addend."""
    return (operand * m + (1 << (shift - 1)) + (addend << shift)) >> shift


def sixth(m):
    """4 m / 3, so that m6 / 2^14 = t / 6 for t = m / 2^11."""
    return (m * 5461 + 2048) >> 12


def early_late(window, m):
    """Six times y(t + 1/2) - y(t - 1/2), t = m / 2^11, one component."""
    c1, c2, c3 = farrow(window)
    a = horner(3 * c3, m, 2 * c2)
    return horner(a, m, c1 + ((c3 + 2) >> 2))


def on_time(window, m):
    """On-time interpolant y(t), t = m / 2^11, 12 bits in loopback LSB."""
    c1, c2, c3 = farrow(window)
    a = horner(c3, m, c2)
    b = horner(a, m, c1)
    return saturate(horner(b, sixth(m), window[1], 14), 12)


def components(window):
    return [w[0] for w in window], [w[1] for w in window]


def interpolate(window, m):
    wi, wq = components(window)
    return on_time(wi, m), on_time(wq, m)


# ----------------------------------------------------------------------------
# Early-late detector
# ----------------------------------------------------------------------------

# Phase reference
REF_SEED = 1 << 8
REF_BITS = 22
CORDIC_STAGES = 5


def sign(value):
    return -1 if value < 0 else 1


def reference_step(x, window):
    """y(0) conj(sgn x) for the phase reference, sgn taken as +1 at zero."""
    yi, yq = window[1]
    si, sq = sign(x[0]), sign(x[1])
    return si * yi + sq * yq, si * yq - sq * yi


def reference_seed(quadrant):
    """Start of the reference in the direction (sI - j sQ) of conj(C(D))."""
    sign_i = -1 if quadrant in (1, 2) else 1
    sign_q = -1 if quadrant in (2, 3) else 1
    return sign_i * REF_SEED, -sign_q * REF_SEED


def vector(ref):
    """CORDIC directions that turn the reference onto the positive real axis.

    Returns (half, directions). half is 1 when the reference was first turned
    by 180 degrees, which is done as a ones' complement of both components.
    The angle of the reference is then half * 180 degrees plus the sum of
    d_i atan(2^-i), d_i = +1 or -1, to within atan(2^-4).
    """
    re, im = ref
    half = 1 if re < 0 else 0
    if half:
        re, im = ~re, ~im
    directions = []
    for i in range(CORDIC_STAGES):
        d = 1 if im >= 0 else -1
        directions.append(d)
        re, im = re + d * (im >> i), im - d * (re >> i)
    return half, directions


def rotate(x, half, directions):
    """TX sample turned by the reference angle, gain 1.6468.

    The half turn is a ones' complement, as in the vectoring. Every
    micro-rotation multiplies by (1 + j d 2^-i) with floored shifts.
    """
    xi, xq = x
    if half:
        xi, xq = ~xi, ~xq
    for i, d in enumerate(directions):
        xi, xq = xi - d * (xq >> i), xq + d * (xi >> i)
    return xi, xq


def detector(x, window, half, directions, m):
    ri, rq = rotate(x, half, directions)
    wi, wq = components(window)
    return ri * early_late(wi, m) + rq * early_late(wq, m)


def loop_term(error, shift):
    """error * 2^-shift, floored, saturated to TERM_BITS."""
    if shift >= 0:
        value = error >> shift
    else:
        value = error << -shift
    return saturate(value, TERM_BITS)


# ----------------------------------------------------------------------------
# Settle pass
# ----------------------------------------------------------------------------

def settle(samples, quadrant, tx_absum, lb_absum, cfg=ALIGN_CFG_RESET):
    """Closed timing loop over one settle pass.

    samples: stream entries (n, x, xd, y) of the reader. Sample k is
    interpolated with the mu that holds the updates of samples 0 to
    k - LOOP_DELAY. Returns a dict with mu (16 bits), the accumulator, the
    lock-lost flag and the mu used by each sample.
    """
    fields = config_fields(cfg)
    shifts = loop_shifts(tx_absum, lb_absum, cfg)
    gear = fields["gear_samples"]
    manual = fields["manual"]
    acc = fields["manual_mu"] << MU_SHIFT if manual else 0
    integral = 0
    lost_at = None
    errors = []
    used = []

    def update(j):
        # The integral of sample j is frozen once the mu update of sample
        # j - 3 or earlier has failed, and mu once that of j - 1 has.
        nonlocal acc, integral, lost_at
        kp, ki = shifts[0] if j < gear else shifts[1]
        e = errors[j]
        step = loop_term(e, kp) + integral + loop_term(e, ki)
        if lost_at is None or lost_at > j - 3:
            integral = signed(integral + loop_term(e, ki), INTEGRAL_BITS)
        if lost_at is None:
            new = acc + step
            if -MU_LIMIT <= new < MU_LIMIT:
                acc = new
            else:
                lost_at = j

    # Sample k is turned by the reference of samples 0 to k - 2, so that the
    # vectoring can start before sample k - 1 has been added.
    ref = reference_seed(quadrant)
    last = ref
    for k, (_, x, _, window) in enumerate(samples):
        if not manual and k >= LOOP_DELAY:
            update(k - LOOP_DELAY)
        m = acc >> MULT_SHIFT
        used.append(m)
        half, directions = vector(last)
        errors.append(detector(x, window, half, directions, m))
        step = reference_step(x, window)
        last = ref
        ref = tuple(signed(ref[c] + step[c], REF_BITS) for c in range(2))

    if not manual:
        for j in range(max(len(samples) - LOOP_DELAY, 0), len(samples)):
            update(j)
    lock_lost = lost_at is not None

    return {
        "mu": acc >> MU_SHIFT,
        "acc": acc,
        "lock_lost": lock_lost,
        "mu_used": used,
        "errors": errors,
        "shifts": shifts,
    }


# ----------------------------------------------------------------------------
# Correlator
# ----------------------------------------------------------------------------

def products(y, x):
    """y x and y conj(x) from the same four real products."""
    yi, yq = y
    xi, xq = x
    ii = yi * xi
    qq = yq * xq
    iq = yi * xq
    qi = yq * xi
    return (ii - qq, iq + qi), (ii + qq, qi - iq)


def correlate(samples, m):
    """Sum words 15 to 29 from statistics passes A and B with mu held.

    m is the held mu in the multiplier format (units of 2^-11 sample).
    """
    p = [[0, 0] for _ in range(4)]
    g = [0, 0]
    dc_x = [0, 0]
    dc_y = [0, 0]
    count = 0
    for _, x, xd, window in samples:
        y = interpolate(window, m)
        for k, xk in enumerate([x] + list(xd)):
            image, _ = products(y, xk)
            p[k][0] += image[0]
            p[k][1] += image[1]
        _, gain = products(y, x)
        g[0] += gain[0]
        g[1] += gain[1]
        dc_x[0] += x[0]
        dc_x[1] += x[1]
        dc_y[0] += y[0]
        dc_y[1] += y[1]
        count += 1
    words = []
    for k in range(4):
        words += p[k]
    words += g + dc_x + dc_y + [count]
    return [signed(w, 48) for w in words]


# ----------------------------------------------------------------------------
# Whole alignment of a block
# ----------------------------------------------------------------------------

def align_block(samples, quadrant, tx_absum, lb_absum, cfg=ALIGN_CFG_RESET):
    """Settle pass, then both statistics passes with mu held.

    Returns a dict with mu, lock_lost and words (sum words 15 to 29).
    """
    loop = settle(samples, quadrant, tx_absum, lb_absum, cfg)
    m = loop["acc"] >> MULT_SHIFT
    return {
        "mu": loop["mu"],
        "lock_lost": loop["lock_lost"],
        "words": correlate(samples, m),
        "loop": loop,
    }


def align_capture(tx16, lb12, capture, cfg=ALIGN_CFG_RESET):
    """align_block on the stream of a block, from the result of capture_block."""
    stats = capture["stats"]
    samples = iqc_capture.stream(tx16, lb12, capture["delay"])
    return align_block(samples, capture["quadrant"], stats["tx_absum"],
                       stats["lb_absum"], cfg)


# ----------------------------------------------------------------------------
# Test signals
# ----------------------------------------------------------------------------

def delayed_block(rng, delay, phase_deg, tx_rms, gain=0.9, band=0.6,
                  noise=1.0, image=0.02, dc=(3.0, -2.0)):
    """Band-limited TX block and its loopback, delayed by a real delay.

    The TX record is periodic, so the fractional delay is exact in the
    frequency domain. Returns (tx16, lb12) as lists of (i, q) pairs.
    """
    size = 4096
    spectrum = rng.normal(size=size) + 1j * rng.normal(size=size)
    freq = np.fft.fftfreq(size)
    spectrum[np.abs(freq) > band / 2] = 0.0
    z = np.fft.ifft(spectrum)
    z *= tx_rms / np.sqrt(np.mean(np.abs(z) ** 2) / 2)
    s = z + image * np.conj(z) + complex(*dc) * 16.0
    shifted = np.fft.ifft(np.fft.fft(s) * np.exp(-2j * np.pi * freq * delay))
    g = gain * np.exp(1j * np.deg2rad(phase_deg))
    y = g * shifted / 16.0
    y = y + rng.normal(0.0, noise, size) + 1j * rng.normal(0.0, noise, size)
    tx16 = [(int(np.clip(np.round(v.real), -32768, 32767)),
             int(np.clip(np.round(v.imag), -32768, 32767))) for v in z[:512]]
    lb12 = [(int(np.clip(np.round(v.real), -2048, 2047)),
             int(np.clip(np.round(v.imag), -2048, 2047))) for v in y[:512]]
    return tx16, lb12


def convergence(seed=5, cfg=ALIGN_CFG_RESET, band=0.6):
    """Settle results over delays, phases and two TX levels 12 dB apart."""
    rng = np.random.default_rng(seed)
    rows = []
    for level_db, tx_rms in ((0, 6000.0), (-12, 1500.0)):
        for delay in (0.0, 0.3, 1.0, 1.6, 62.0, 62.4, 63.0, 63.7):
            for phase in BOUND_PHASES:
                tx16, lb12 = delayed_block(rng, delay, phase, tx_rms, band=band)
                capture = iqc_capture.capture_block(tx16, lb12)
                result = align_capture(tx16, lb12, capture, cfg)
                target = delay - capture["delay"]
                mu = result["mu"] / 2.0 ** 15
                rows.append((level_db, delay, phase, capture["delay"], target, mu,
                             result["lock_lost"], result["loop"]["mu_used"]))
    return rows


# ----------------------------------------------------------------------------
# Bound over loopback phase and delay
# ----------------------------------------------------------------------------

BOUND_PHASES = (0, 45, 90, 135, 180, 225, 270, 315)
BOUND_DELAYS = (0.0, 0.3, 1.0, 1.5, 62.0, 62.5, 63.0, 63.4)
BOUND_BLOCKS = 12
BOUND_SETTLED = 4
BOUND_ERROR = 0.15
BOUND_IMAGE_DB = -38.0


def bound_table(blocks=BOUND_BLOCKS, seed=7):
    """Closed calibration loop at every phase and delay of the bound, each
    run with its own seed.

    Returns rows (delay, phase, worst |D + mu - delay| over the blocks,
    mean image power of the last BOUND_SETTLED blocks in dB, blocks that
    lost lock).
    """
    # iqc_model imports this module, so it is imported at run time
    import iqc_model
    rows = []
    for delay in BOUND_DELAYS:
        for phase in BOUND_PHASES:
            gain = 0.22 * np.exp(1j * np.deg2rad(phase))
            result, _, _ = iqc_model.closed_loop(blocks, seed + len(rows), gain=gain,
                                                 delay=delay, log=None)
            errors = [abs(found + mu / 2.0 ** 15 - delay)
                      for _, code, _, found, mu, _, _ in result if code != 2]
            lost = sum(1 for row in result if row[1] == 2)
            settled = [row[5] for row in result[-BOUND_SETTLED:]]
            image = None
            if None not in settled:
                image = 10.0 * np.log10(np.mean(10.0 ** (np.array(settled) / 10.0)))
            rows.append((delay, phase, max(errors), image, lost))
    return rows


def bound_main():
    rows = bound_table()
    for title, column, unit in (("Worst |D + mu - delay|", 2, "sample"),
                                (f"Image over the last {BOUND_SETTLED} blocks", 3, "dB")):
        print(f"{title} ({unit}), phase in degrees across")
        print(f"{'delay':>6} " + " ".join(f"{p:>6d}" for p in BOUND_PHASES))
        for delay in BOUND_DELAYS:
            values = [row[column] for row in rows if row[0] == delay]
            text = " ".join(f"{v:6.3f}" if column == 2 else
                            (f"{v:6.1f}" if v is not None else f"{'-':>6}") for v in values)
            print(f"{delay:6.1f} {text}")
        print()
    worst_error = max(row[2] for row in rows)
    images = [row[3] for row in rows]
    lost = sum(row[4] for row in rows)
    failed = (worst_error > BOUND_ERROR or lost > 0 or None in images
              or max(images) > BOUND_IMAGE_DB)
    worst_image = max((i for i in images if i is not None), default=float("nan"))
    print(f"{len(rows)} runs of {BOUND_BLOCKS} blocks: worst error {worst_error:.3f} sample "
          f"(bound {BOUND_ERROR}), worst image {worst_image:.1f} dB "
          f"(bound {BOUND_IMAGE_DB}), lock lost {lost}")
    print("BOUND FAIL" if failed else "BOUND PASS")
    return 1 if failed else 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "bound":
        sys.exit(bound_main())
    band = float(sys.argv[1]) if len(sys.argv) > 1 else 0.6
    print(f"TX band {band} of the sample rate")
    rows = convergence(band=band)
    print(f"{'level dB':>8} {'delay':>6} {'D':>3} {'target':>7} {'mu min':>7} "
          f"{'mu max':>7} {'worst':>7} {'lost':>5}")
    worst = 0.0
    lost = 0
    for level in (0, -12):
        delays = sorted({row[1] for row in rows})
        for delay in delays:
            group = [row for row in rows if row[0] == level and row[1] == delay]
            mus = [row[5] for row in group]
            errors = [abs(row[5] - row[4]) for row in group]
            group_lost = sum(int(row[6]) for row in group)
            found = sorted({row[3] for row in group})
            print(f"{level:8d} {delay:6.1f} {'/'.join(map(str, found)):>3} "
                  f"{group[0][4]:7.3f} {min(mus):7.3f} {max(mus):7.3f} "
                  f"{max(errors):7.3f} {group_lost:5d}")
            worst = max(worst, max(errors))
            lost += group_lost
    bias = sum(row[5] - row[4] for row in rows) / len(rows)
    print(f"{len(rows)} blocks, phases 0 to 315 in steps of 45, worst error {worst:.3f} sample, "
          f"mean error {bias:.3f} sample, lock lost {lost}")


if __name__ == "__main__":
    main()
