# ----------------------------------------------------------------------------
# iqc_capture.py    Pre-corrector, capture samples, coarse search, TX sums
# ----------------------------------------------------------------------------

import numpy as np

LAGS_DEFAULT = 8
MAX_LAG = 63
BLOCK = 512
COARSE_SPAN = 448
STAT_FIRST = 3
STAT_LAST = 446
STAT_COUNT = STAT_LAST - STAT_FIRST + 1


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def word48(value):
    return wrap(value, 48)


# ----------------------------------------------------------------------------
# Pre-corrector
# ----------------------------------------------------------------------------

def precorrect(samples, taps, dc):
    """Widely linear pre-corrector of one chain.

    samples: list of (i, q) 16-bit inputs in accepted order, history zero at
    the start. taps: four (i, q) tap values in units of 2^-15. dc: (i, q) in
    input LSB. Returns the list of (i, q) 14-bit DAC outputs.
    """
    history = [(0, 0)] * 3
    out = []
    for xi, xq in samples:
        window = [(xi, xq)] + history
        acc_i = (xi << 15) + (dc[0] << 15)
        acc_q = (xq << 15) + (dc[1] << 15)
        for (wi, wq), (hi, hq) in zip(taps, window):
            # w conj(x) = (wi + j wq)(hi - j hq)
            acc_i += wi * hi + wq * hq
            acc_q += wq * hi - wi * hq
        out.append((saturate((acc_i + (1 << 16)) >> 17, 14),
                    saturate((acc_q + (1 << 16)) >> 17, 14)))
        history = [(xi, xq)] + history[:2]
    return out


# ----------------------------------------------------------------------------
# Engine samples
# ----------------------------------------------------------------------------

def tx12(x16):
    return saturate((x16 + 8) >> 4, 12)


def coarse_tx(x16):
    return 2 * (x16 >> 12) + 1


def coarse_lb(y12):
    return 2 * (y12 >> 8) + 1


def engine_tx(tx16):
    """Complex 12-bit engine TX samples from a list of (i, q) 16-bit samples."""
    return [complex(tx12(i), tx12(q)) for i, q in tx16]


def to_complex(pairs):
    return [complex(i, q) for i, q in pairs]


# ----------------------------------------------------------------------------
# Coarse search
# ----------------------------------------------------------------------------

def coarse_passes(lags):
    return -(-64 // lags)


def quadrant(re, im):
    if re >= 0 and im >= 0:
        return 0
    if re < 0 and im >= 0:
        return 1
    if re < 0:
        return 2
    return 3


def coarse_search(tx16, lb12, lags=LAGS_DEFAULT):
    """Coarse delay search over lags 0 to 63.

    Returns (delay, quadrant, sums) where sums[lag] = (re, im) of
    C(lag) = sum over n = 0..447 of xq(n) conj(yq(n + lag)). The peak is
    scanned pass by pass in increasing lag order, so the lowest lag wins ties.
    """
    xq = [(coarse_tx(i), coarse_tx(q)) for i, q in tx16]
    yq = [(coarse_lb(i), coarse_lb(q)) for i, q in lb12]
    sums = []
    best_metric = -1
    best_lag = 0
    best_quadrant = 0
    for p in range(coarse_passes(lags)):
        for j in range(lags):
            lag = p * lags + j
            if lag > MAX_LAG:
                continue
            re = 0
            im = 0
            for n in range(COARSE_SPAN):
                xi, xqq = xq[n]
                yi, yqq = yq[n + lag]
                # x conj(y) = (xi + j xq)(yi - j yq)
                re += xi * yi + xqq * yqq
                im += xqq * yi - xi * yqq
            sums.append((re, im))
            metric = abs(re) + abs(im)
            if metric > best_metric:
                best_metric = metric
                best_lag = lag
                best_quadrant = quadrant(re, im)
    return best_lag, best_quadrant, sums


# ----------------------------------------------------------------------------
# TX statistics
# ----------------------------------------------------------------------------

def tx_stats(tx16, lb12):
    """TX sums of the coarse passes and the absolute sums of the first pass.

    Returns a dict with R and P (four (re, im) pairs each, lag 0 to 3),
    tx_absum and lb_absum.
    """
    x = [(tx12(i), tx12(q)) for i, q in tx16]
    r_sums = []
    p_sums = []
    for k in range(4):
        r_re = r_im = p_re = p_im = 0
        for n in range(STAT_FIRST, STAT_LAST + 1):
            ai, aq = x[n]
            bi, bq = x[n - k]
            ii = ai * bi
            qq = aq * bq
            iq = ai * bq
            qi = aq * bi
            r_re += ii + qq
            r_im += qi - iq
            p_re += ii - qq
            p_im += iq + qi
        r_sums.append((r_re, r_im))
        p_sums.append((p_re, p_im))
    tx_absum = sum(abs(i) + abs(q) for i, q in x[:COARSE_SPAN])
    lb_absum = sum(abs(i) + abs(q) for i, q in lb12[:COARSE_SPAN])
    return {"R": r_sums, "P": p_sums, "tx_absum": tx_absum, "lb_absum": lb_absum}


def tx_words(stats):
    """Block sum words 0 to 14 as 48-bit signed integers."""
    r_sums = stats["R"]
    words = [r_sums[0][0]]
    for k in range(1, 4):
        words += list(r_sums[k])
    for k in range(4):
        words += list(stats["P"][k])
    return [word48(w) for w in words]


# ----------------------------------------------------------------------------
# Reader stream
# ----------------------------------------------------------------------------

def stream(tx16, lb12, delay):
    """Samples of one settle or statistics pass, n = 3 to 446.

    Each entry is (n, x, xd, y): x = x12(n), xd = [x12(n-1), x12(n-2),
    x12(n-3)] and y = [y(n+D-1), y(n+D), y(n+D+1), y(n+D+2)], each an
    (i, q) pair.
    """
    x = [(tx12(i), tx12(q)) for i, q in tx16]
    out = []
    for n in range(STAT_FIRST, STAT_LAST + 1):
        xd = [x[n - 1], x[n - 2], x[n - 3]]
        y = [tuple(lb12[n + delay + k]) for k in range(-1, 3)]
        out.append((n, x[n], xd, y))
    return out


# ----------------------------------------------------------------------------
# Whole capture side of a block
# ----------------------------------------------------------------------------

def capture_block(tx16, lb12, lags=LAGS_DEFAULT):
    """Coarse search and TX statistics of one block of 512 + 512 samples."""
    delay, quad, sums = coarse_search(tx16, lb12, lags)
    stats = tx_stats(tx16, lb12)
    return {
        "delay": delay,
        "quadrant": quad,
        "coarse": sums,
        "stats": stats,
        "words": tx_words(stats),
        "tx_power": stats["R"][0][0],
    }


def random_block(rng, delay, gain=(0.7, 0.3), tx_level=6000.0, noise=4.0):
    """Test block: Gaussian TX and a delayed, scaled 12-bit loopback."""
    n_total = BLOCK + 80
    tx = rng.normal(0.0, tx_level, size=(n_total, 2))
    tx = np.clip(np.round(tx), -32768, 32767).astype(np.int64)
    z = (tx[:, 0] + 1j * tx[:, 1]) / 16.0
    g = complex(*gain)
    y = np.zeros(BLOCK, dtype=complex)
    for m in range(BLOCK):
        if m - delay >= 0:
            y[m] = g * z[m - delay]
    y += rng.normal(0.0, noise, size=BLOCK) + 1j * rng.normal(0.0, noise, size=BLOCK)
    yi = np.clip(np.round(y.real), -2048, 2047).astype(np.int64)
    yq = np.clip(np.round(y.imag), -2048, 2047).astype(np.int64)
    tx16 = [(int(a), int(b)) for a, b in tx[:BLOCK]]
    lb12 = [(int(a), int(b)) for a, b in zip(yi, yq)]
    return tx16, lb12


if __name__ == "__main__":
    rng = np.random.default_rng(1)
    for d in (0, 1, 17, 62, 63):
        tx, lb = random_block(rng, d)
        result = capture_block(tx, lb)
        print(f"delay {d:2d}  found {result['delay']:2d}  quadrant {result['quadrant']}"
              f"  R_0 {result['tx_power']}")
